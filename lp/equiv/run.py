#!/usr/bin/env python3
# Sequential equivalence of the clock-gated units
#
# The units are checked RTL against RTL with a model checker (SymbiYosys), because the
# equivalence checker of the flow compares a netlist with its RTL and does no such check.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CELL_MODEL = os.path.join(HERE, "sg13g2_slgcp_1.sv")
SRAMS = ["psch_sram_64x64", "psch_sram_512x64"]
CLOCKS = ["clk", "core_clk", "ctrl_clk"]

# Engine of each unit, and the modules that it cuts besides the SRAMs and the other units. PDR
# did not finish the bin store and the peak search within the limit and took up to half of it
# on the first stage, so these three use k-induction.
UNITS = {
    "psch_first_stage": {"engine": "induction"},
    "psch_registers": {"engine": "pdr"},
    "psch_sample_input": {"engine": "pdr"},
    "psch_engine": {"engine": "pdr"},
    "psch_segment_store": {"engine": "pdr"},
    "psch_lanes": {"engine": "pdr", "black_boxes": ["psch_lane"]},
    "psch_energy": {"engine": "pdr"},
    "psch_report": {"engine": "pdr"},
    "psch_bin_store": {"engine": "induction"},
    "psch_peak_search": {"engine": "induction"},
    "psch_axil_bridge": {"engine": "pdr"},
    "psch": {"engine": "pdr"},
}

# sby engine line, options and solver processes of each engine
ENGINES = {
    "pdr": ("abc pdr", "aigsmt z3", 1),
    "induction": ("smtbmc z3", "depth {depth}", 2),
    "bmc": ("smtbmc z3", "depth {depth}", 1),
}
INDUCTION_DEPTH = 4

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


class CheckError(Exception):
    def __init__(self, result, detail):
        super().__init__(detail)
        self.result = result
        self.detail = detail


class Budget:
    # Hand out solver processes, so that induction's two count twice against the limit.
    def __init__(self, size):
        self.free = size
        self.size = size
        self.condition = threading.Condition()

    def take(self, count):
        count = min(count, self.size)
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count
        return count

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


def fill(template, **values):
    with open(os.path.join(HERE, template)) as handle:
        return handle.read().format(**values)


def run_logged(command, folder, log, timeout, output=None):
    # Run in a process group of its own, so that a time-out ends the solvers too. Standard
    # output goes to a file of its own where output is given.
    with open(os.path.join(folder, log), "w") as handle, open(os.path.join(folder, output or log), "a") as printed:
        process = subprocess.Popen(command, cwd=folder, stdout=printed if output else handle,
                                   stderr=handle if output else subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def prepare_cell(out):
    # Multiclock runs rewrite the gate's latch and AND into a flop that loads GATE | SCE at the
    # rising CLK edge (peepopt -formalclk, which clk2fflogic runs). That gives the same GCLK.
    # Do it once here and name the flop, so that both sides can start it from the same value.
    folder = os.path.join(out, "cell")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cell.ys"), "w") as handle:
        handle.write(fill("cell.ys", model=CELL_MODEL))
    if run_logged(["yosys", "-q", "-l", "cell.log", "cell.ys"], folder, "cell.out", 120) != 0:
        raise CheckError("crash", f"clock gate model did not read, see {folder}/cell.log")
    with open(os.path.join(folder, "cell_raw.json")) as handle:
        design = json.load(handle)
    module = design["modules"]["sg13g2_slgcp_1"]
    types = [body["type"] for body in module["cells"].values()]
    flops = [body for body in module["cells"].values() if body["type"] == "$dff"]
    if len(flops) != 1 or any(kind.startswith("$dlatch") for kind in types):
        raise CheckError("crash", f"the clock gate model was not rewritten into one flop ({', '.join(types)})")
    state = flops[0]["connections"]["Q"]
    for name, net in list(module["netnames"].items()):
        if net["bits"] == state:
            del module["netnames"][name]
    module["netnames"]["enable_held"] = {"hide_name": 0, "bits": state, "attributes": {}}
    path = os.path.join(folder, "cell.json")
    with open(path, "w") as handle:
        json.dump(design, handle)
    return path


def side_sources(golden, candidate):
    # the candidate side is release 1.1 with the revision's module files over it
    files = {name: os.path.join(golden, name) for name in os.listdir(golden) if name.endswith(".sv")}
    if candidate:
        for name in os.listdir(candidate):
            if name.endswith(".sv"):
                files[name] = os.path.join(candidate, name)
    library = [files.pop(f"{name}.sv") for name in SRAMS if f"{name}.sv" in files]
    package = files.pop("psch_pkg.sv")
    return library, [package] + [files[name] for name in sorted(files)]


def prepare_side(unit, side, folder, args, cut=None, instances=(), abstracted=()):
    library, sources = side_sources(args.golden, args.candidate if side == "gate" else None)
    if cut is None:
        cut = [name for name in UNITS if name != unit] + UNITS[unit].get("black_boxes", [])
    # Flatten single instances (path, module) of a cut module: read the module on its own under
    # another name and give the instance that type.
    flat_instances = retype = ""
    for path, module in instances:
        flat_instances += (f"read_slang --no-implicit-memories {' '.join(sources)} --top {module}\n"
                           f"rename {module} {module}_flat\n")
        retype += f"chtype -set {module}_flat {unit}/{re.sub(r'[][]', '?', path)}\n"
    # Abstract signals: cut each from its driver and make it an input of the side.
    abstract = "".join(f"expose -input {unit}/w:{re.sub(r'[][]', '?', name)}\n" for name in abstracted)
    script = fill("side.ys", unit=unit, side=side, cell=args.cell, flat_instances=flat_instances, retype=retype,
                  abstract=abstract,
                  library="\n".join(f"read_verilog -sv -lib {path}" for path in library),
                  blackboxes=" ".join(f"--blackboxed-module {name}" for name in cut),
                  sources=" ".join(sources),
                  evert="expose -evert " + " ".join(f"t:{name}" for name in cut + SRAMS))
    with open(os.path.join(folder, f"{side}.ys"), "w") as handle:
        handle.write(script)
    code = run_logged(["yosys", "-q", "-l", f"{side}.log", f"{side}.ys"], folder, f"{side}.out", 600,
                      output=f"{side}_ast.txt")
    if code != 0:
        raise CheckError("crash", f"the {side} side did not read, see {os.path.join(folder, side + '.log')}")
    with open(os.path.join(folder, f"{side}_cut.json")) as handle:
        check_cut_pins(json.load(handle), unit, side)
    with open(os.path.join(folder, f"{side}_ports.json")) as handle:
        ports = load_module(json.load(handle), unit)["ports"]
    with open(os.path.join(folder, f"{side}.json")) as handle:
        module = load_module(json.load(handle), side)
    return describe_side(module, ports, array_layouts(os.path.join(folder, f"{side}_ast.txt"), unit))


def check_cut_pins(design, unit, side):
    # Every input of a black box must be driven, and each scan_en pin and clock-gate test
    # enable by the unit's own scan_en, because holding scan_en low cannot tell the port from
    # a constant.
    modules = design["modules"]
    module = modules[unit]
    driver = {}
    for body in module["cells"].values():
        if body["type"] in ("$buf", "$pos"):
            driver.update(zip(body["connections"]["Y"], body["connections"]["A"]))

    def source(bits):
        found = []
        for bit in bits:
            while bit in driver:
                bit = driver[bit]
            found.append(bit)
        return found

    scan_en = module["ports"].get("scan_en", {}).get("bits")
    for name, net in module["netnames"].items():
        if name.endswith(".u_cell.SCE") and source(net["bits"]) != scan_en:
            raise CheckError("interface", f"{side} side: test enable of {name[:-11]} is not the unit's scan_en")
    for cell, body in module["cells"].items():
        boxed = modules.get(body["type"])
        if boxed is None:
            continue
        for pin, port in boxed["ports"].items():
            if port["direction"] != "input":
                continue
            bits = body["connections"].get(pin)
            if bits is None or any(bit in ("x", "z") for bit in bits):
                raise CheckError("interface", f"{side} side: input {pin} of {cell} is not driven")
            if pin == "scan_en" and scan_en is not None and source(bits) != scan_en:
                raise CheckError("interface", f"{side} side: scan_en of {cell} is not the unit's scan_en")


def load_module(design, name):
    modules = design["modules"]
    if name not in modules:
        raise CheckError("crash", f"module {name} missing from the prepared design")
    module = modules[name]
    for cell, body in module["cells"].items():
        if not body["type"].startswith("$"):
            raise CheckError("crash", f"instance {cell} of {body['type']} left in {name}")
    return module


def array_layouts(path, unit):
    # Find the unpacked arrays among the unit's own variables. Slang lays [0:N-1] out with
    # element 0 in the top bits, unlike a packed [N-1:0], so a register that changed from one
    # to the other is matched element by element.
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start, end = lines.index("{"), len(lines) - lines[::-1].index("}")
        root = json.loads("\n".join(lines[start:end]))
    except ValueError as error:
        raise CheckError("crash", f"no syntax tree in {path}: {error}")
    layouts = {}
    for node in root.get("members", []):
        if node.get("kind") == "Instance" and node.get("name") == unit:
            for member in node["body"].get("members", []):
                match = re.fullmatch(r"[^$]*\$\[(-?\d+):(-?\d+)\]", member.get("type", ""))
                if member.get("kind") == "Variable" and match:
                    left, right = int(match.group(1)), int(match.group(2))
                    layouts[member["name"]] = (abs(left - right) + 1, left < right)
    return layouts


def describe_side(module, ports, layouts):
    # sort the ports into inputs, compared outputs and register bits
    stored = set()
    for body in module["cells"].values():
        if "Q" in body["connections"]:
            stored.update(bit for bit in body["connections"]["Q"] if isinstance(bit, int))
    side = {"inputs": {}, "outputs": {}, "registers": {}, "abstracted": {}}
    for name, port in module["ports"].items():
        bits = port["bits"]
        if name in ports:
            side["inputs" if port["direction"] == "input" else "outputs"][name] = len(bits)
        elif port["direction"] == "input":
            side["abstracted"][name] = len(bits)
            continue

        # place each bit as in a packed [N-1:0] array of the same elements
        place = list(range(len(bits)))
        count, ascending = layouts.get(name, (1, False))
        if ascending and len(bits) % count == 0:
            size = len(bits) // count
            place = [(count - 1 - index // size) * size + index % size for index in place]
        held = {place[index]: index for index, bit in enumerate(bits) if bit in stored}
        if held:
            side["registers"][name] = (len(bits), held)
    return side


class Rtlil:
    def __init__(self):
        self.wires = []
        self.cells = []
        self.count = 0

    def wire(self, name, width, port=None):
        self.wires.append(f"  wire width {width} {port + ' ' if port else ''}\\{name}")
        return f"\\{name}"

    def cell(self, kind, name, parameters, connections):
        self.count += 1
        lines = [f"  cell {kind} {name or '$miter$' + str(self.count)}"]
        lines += [f"    parameter \\{key} {value}" for key, value in parameters.items()]
        lines += [f"    connect \\{key} {value}" for key, value in connections.items()]
        self.cells.append("\n".join(lines + ["  end"]))

    def equal(self, left, right, width, name):
        same = self.wire(name, 1)
        self.cell("$eq", None, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
                  {"A": left, "B": right, "Y": same})
        return same

    def text(self):
        return "\n".join(["module \\miter"] + self.wires + self.cells + ["end", ""])


def select_bits(wire, width, bits):
    if bits == list(range(width)):
        return wire
    return "{ " + " ".join(f"{wire} [{bit}]" for bit in reversed(bits)) + " }"


def build_miter(gold, gate, folder, free=()):
    miter = Rtlil()
    notes = []
    connections = {"gold": {}, "gate": {}}

    # share every input, and tie scan_en low on both sides
    inputs = 0
    for name in sorted(set(gold["inputs"]) | set(gate["inputs"])):
        widths = {"gold": gold["inputs"].get(name), "gate": gate["inputs"].get(name)}
        if name == "scan_en":
            for side, width in widths.items():
                if width is not None:
                    connections[side][name] = f"{width}'" + "0" * width
            continue
        if None in widths.values() or widths["gold"] != widths["gate"]:
            raise CheckError("interface", f"input {name} differs (gold {widths['gold']}, gate {widths['gate']} bits)")
        inputs += 1
        wire = miter.wire(name, widths["gold"], f"input {inputs}")
        connections["gold"][name] = wire
        connections["gate"][name] = wire

    # Drive each abstracted signal of a side from a free input of its own. Only assumptions
    # relate it to the side's logic.
    for side, ports in (("gold", gold), ("gate", gate)):
        for name, width in sorted(ports["abstracted"].items()):
            inputs += 1
            connections[side][name] = miter.wire(f"{side}_{name}", width, f"input {inputs}")
            notes.append(f"{name} abstracted on the {side} side")

    # bring every output and register of both sides out
    for side, ports in (("gold", gold), ("gate", gate)):
        for name in sorted(set(ports["outputs"]) | set(ports["registers"])):
            width = ports["outputs"].get(name) or ports["registers"][name][0]
            connections[side][name] = miter.wire(f"{side}_{name}", width)

    # compare every output in every step
    compared = 0
    for name in sorted(set(gold["outputs"]) | set(gate["outputs"])):
        widths = (gold["outputs"].get(name), gate["outputs"].get(name))
        if widths[0] is None and widths[1] == 1 and name.endswith(".scan_en"):
            # A black box that gained a scan_en pin must see it low, as its own check assumed.
            low = miter.wire(f"same_{name}", 1)
            miter.cell("$logic_not", None, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                       {"A": connections["gate"][name], "Y": low})
            miter.cell("$assert", f"\\scan_low.{name}", {}, {"A": low, "EN": "1'1"})
            compared += 1
            continue
        if None in widths or widths[0] != widths[1]:
            raise CheckError("interface", f"output {name} differs (gold {widths[0]}, gate {widths[1]} bits)")
        same = miter.equal(connections["gold"][name], connections["gate"][name], widths[0], f"same_{name}")
        miter.cell("$assert", f"\\match.{name}", {}, {"A": same, "EN": "1'1"})
        compared += 1

    # Start both sides from the same register values, and compare the registers in every step
    # too. The outputs alone are not inductive while the clock may stall.
    first = miter.wire("initial", 1)
    miter.cell("$initstate", None, {}, {"Y": first})
    matched = 0
    unchecked = 0
    gates = {"gold": 0, "gate": 0}
    for name in sorted(set(gold["registers"]) | set(gate["registers"])):
        if name not in gold["registers"] or name not in gate["registers"]:
            side = "gold" if name in gold["registers"] else "gate"
            if name.endswith(".u_cell.enable_held"):
                gates[side] += 1
            else:
                notes.append(f"register {name} on the {side} side only")
            continue
        (width, gold_bits), (other, gate_bits) = gold["registers"][name], gate["registers"][name]
        places = sorted(set(gold_bits) & set(gate_bits))
        if width != other or not places:
            notes.append(f"register {name} differs in width (gold {width}, gate {other} bits)")
            continue
        left = select_bits(connections["gold"][name], width, [gold_bits[place] for place in places])
        right = select_bits(connections["gate"][name], width, [gate_bits[place] for place in places])

        # A register that may differ (free, where * matches any text) starts equal but is not
        # compared.
        unchecked_register = any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in free)
        same = miter.equal(left, right, len(places), f"{'start_reg' if unchecked_register else 'same_reg'}_{name}")
        miter.cell("$assume", f"\\start.{name}", {}, {"A": same, "EN": first})
        if unchecked_register:
            unchecked += 1
            continue
        miter.cell("$assert", f"\\register.{name}", {}, {"A": same, "EN": "1'1"})
        matched += 1
    notes += [f"{count} clock gates on the {side} side only" for side, count in gates.items() if count]
    if unchecked:
        notes.append(f"{unchecked} registers start equal and are not compared")

    for side in ("gold", "gate"):
        miter.cell(f"\\{side}", f"\\{side}", {}, dict(sorted(connections[side].items())))
    with open(os.path.join(folder, "miter.il"), "w") as handle:
        handle.write(miter.text())
    with open(os.path.join(folder, "miter.txt"), "w") as handle:
        handle.write(f"{inputs} inputs, {compared} compared outputs, {matched} registers matched\n")
        handle.write("".join(note + "\n" for note in notes))
    return compared, matched, notes


def run_sby(folder, job, mode, engine, depth, timeout):
    command, option, _ = ENGINES[engine]
    with open(os.path.join(folder, f"{job}.sby"), "w") as handle:
        handle.write(fill("unit.sby", mode=mode, timeout=timeout, options=option.format(depth=depth),
                          engine=command, folder=folder))
    shutil.rmtree(os.path.join(folder, job), ignore_errors=True)
    start = time.time()
    code = run_logged(["sby", "-f", f"{job}.sby"], folder, f"{job}.out", timeout + 60)
    seconds = time.time() - start
    if code is None:
        return "TIMEOUT", seconds
    path = os.path.join(folder, job, "status")
    if not os.path.isfile(path):
        return "ERROR", seconds
    with open(path) as handle:
        words = handle.read().split()
    return (words[0] if words else "ERROR"), seconds


def bmc_reached(folder):
    # steps that the BMC run finished before it stopped
    reached = 0
    path = os.path.join(folder, "bmc", "logfile.txt")
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                match = re.search(r"Checking assertions in step (\d+)", line)
                if match:
                    reached = int(match.group(1))
    return reached


def read_vcd(path):
    # values of the miter's signals at each time, by hierarchical name below the miter
    codes = {}
    scope = []
    times = {}
    values = {}
    now = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope:
                name = ".".join(scope[1:] + [words[4]]).replace("<", "[").replace(">", "]")
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if now is not None:
                    times[now] = dict(values)
                now = int(words[0][1:])
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    if now is not None:
        times[now] = dict(values)
    return times


def describe_compare(name):
    # name the register, lemma or output that a same_ wire compares
    for prefix, kind in (("same_reg_", "register "), ("same_lemma_", "lemma ")):
        if name.startswith(prefix):
            return kind + name[len(prefix):]
    return "output " + name[5:]


def explain_trace(job_folder):
    # length of the counterexample, its first difference and the clock edges up to it
    traces = sorted(os.path.join(root, name) for root, _, names in os.walk(job_folder)
                    for name in names if name == "trace.yw")
    if not traces:
        raise CheckError("error", "the check failed but wrote no trace")
    with open(traces[0]) as handle:
        length = len(json.load(handle)["steps"])
    vcd = traces[0][:-3] + ".vcd"
    if not os.path.isfile(vcd):
        raise CheckError("error", f"the check failed but wrote no waveform beside {traces[0]}")
    times = read_vcd(vcd)
    steps = [times.get(10 * step) or times[max(key for key in times if key <= 10 * step)] for step in range(length)]
    for step, values in enumerate(steps):
        differing = sorted(describe_compare(name) for name, value in values.items()
                           if name.startswith("same_") and value == "0")
        if differing:
            break
    else:
        return length, [], None, {}, vcd
    edges = {clock: sum(1 for number in range(1, step + 1)
                        if steps[number - 1].get(clock) == "0" and steps[number].get(clock) == "1")
             for clock in CLOCKS if clock in steps[0]}
    return length, differing, step, edges, vcd


def check_unit(unit, args):
    folder = os.path.join(args.out, unit)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    engine = args.engine or UNITS[unit]["engine"]
    row = {"unit": unit, "engine": engine, "result": "ERROR", "seconds": 0.0, "depth": "-", "detail": ""}
    slots = args.budget.take(ENGINES[engine][2])
    try:
        # read both sides
        for path in (os.path.join(args.golden, f"{unit}.sv"), os.path.join(args.candidate, f"{unit}.sv")):
            if not os.path.isfile(path):
                raise CheckError("missing", f"missing file {path}")
        for name in UNITS[unit].get("black_boxes", []):
            if os.path.isfile(os.path.join(args.candidate, f"{name}.sv")):
                raise CheckError("interface", f"{name} is cut as a black box, but the revision changes it")
        say(f"lp-equiv: {unit}: reading both sides")
        gold = prepare_side(unit, "gold", folder, args)
        gate = prepare_side(unit, "gate", folder, args)
        compared, matched, notes = build_miter(gold, gate, folder)
        say(f"lp-equiv: {unit}: {compared} outputs compared, {matched} registers matched"
            + "".join(f"\nlp-equiv: {unit}: note: {note}" for note in notes))

        # prove
        say(f"lp-equiv: {unit}: proving with {ENGINES[engine][0]}")
        status, seconds = run_sby(folder, "prove", "prove", engine, INDUCTION_DEPTH, args.timeout)
        row.update(result=status, seconds=seconds)
        if engine == "induction" and status == "PASS":
            row["depth"] = f"k={INDUCTION_DEPTH}"

        # bound an undecided proof
        job = "prove"
        if status not in ("PASS", "FAIL") and args.bmc_depth:
            say(f"lp-equiv: {unit}: {status} after {seconds:.0f} s, running BMC to {args.bmc_depth} steps")
            bmc_status, _ = run_sby(folder, "bmc", "bmc", "bmc", args.bmc_depth, args.timeout)
            reached = args.bmc_depth if bmc_status == "PASS" else bmc_reached(folder)
            row["depth"] = f"{reached}/{args.bmc_depth}"
            if bmc_status == "FAIL":
                status, job = "FAIL", "bmc"
                row["result"] = "FAIL"

        # explain a counterexample
        if status == "FAIL":
            length, differing, step, edges, vcd = explain_trace(os.path.join(folder, job))
            row["steps"] = length
            if differing:
                cycles = ", ".join(f"{count} rising edge{'' if count == 1 else 's'} of {clock}"
                                   for clock, count in edges.items())
                row["detail"] = (f"counterexample of {length} steps: {', '.join(differing)} differ in step {step}"
                                 f" after {cycles}, {os.path.relpath(vcd, args.out)}")
            else:
                row["detail"] = f"counterexample of {length} steps, no difference found in {vcd}"
    except CheckError as error:
        row.update(result=error.result.upper(), detail=error.detail)
    except Exception as error:
        row.update(result="CRASH", detail=f"{type(error).__name__}: {error}")
    finally:
        args.budget.give(slots)
    say(f"lp-equiv: {unit}: {row['result']} in {row['seconds']:.0f} s" + (f", {row['detail']}" if row["detail"] else ""))
    return row


def write_summary(rows, path):
    header = f"{'unit':<20} {'engine':<10} {'result':<9} {'seconds':>8} {'depth':>7}  detail"
    lines = [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{row['unit']:<20} {row['engine']:<10} {row['result']:<9} {row['seconds']:>8.1f} "
                     f"{row['depth']:>7}  {row['detail']}".rstrip())
    passed = sum(1 for row in rows if row["result"] == "PASS")
    lines.append(f"{passed} of {len(rows)} units proved equivalent")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(path)[0] + ".json", "w") as handle:
        json.dump(rows, handle, indent=1)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Prove each clock-gated unit equal to release 1.1")
    parser.add_argument("--golden", required=True, help="release 1.1's RTL folder")
    parser.add_argument("--candidate", default=os.path.join(ROOT, "lp", "rtl"), help="the revision's module files")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--units", nargs="*", default=list(UNITS), help="units to check")
    parser.add_argument("--engine", choices=["pdr", "induction"], help="engine for every unit in place of its own")
    parser.add_argument("--jobs", type=int, default=4, help="units and solver processes at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--bmc-depth", type=int, default=40, help="steps of the BMC run of an undecided unit, 0 for none")
    args = parser.parse_args()
    args.golden = os.path.abspath(args.golden)
    args.candidate = os.path.abspath(args.candidate)
    args.out = os.path.abspath(args.out)
    args.budget = Budget(args.jobs)

    # Yosys's ABC hangs with a long TMPDIR
    os.environ["TMPDIR"] = "/tmp"

    unknown = [unit for unit in args.units if unit not in UNITS]
    if unknown:
        print(f"lp-equiv: unknown units {' '.join(unknown)}", flush=True)
        return 1
    for tool in ("yosys", "sby", "yosys-abc", "yosys-smtbmc", "z3"):
        if shutil.which(tool) is None:
            print(f"lp-equiv: {tool} not found", flush=True)
            return 1
    for folder in (args.golden, args.candidate):
        if not os.path.isdir(folder):
            print(f"lp-equiv: missing folder {folder}", flush=True)
            return 1
    os.makedirs(args.out, exist_ok=True)
    try:
        args.cell = prepare_cell(args.out)
    except CheckError as error:
        print(f"lp-equiv: {error.detail}", flush=True)
        return 1

    # check the units, at most args.jobs at a time
    say(f"lp-equiv: {len(args.units)} units, {args.jobs} solver processes at a time, {args.timeout} s for each proof")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda unit: check_unit(unit, args), args.units))

    lines = write_summary(rows, os.path.join(args.out, "summary.txt"))
    print("\n".join(lines), flush=True)
    return 0 if rows and all(row["result"] == "PASS" for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
