#!/usr/bin/env python3
# Sequential equivalence of mutants against release 1.5
#
# Each mutant of lp/equiv/mutants.tsv is applied to a copy of its unit and proved equal to the
# release 1.5 unit with the miter of the unit equivalence (run.py). A row expects one of two
# outcomes: equivalent (the proof passes) or differs (the proof fails with a counterexample at a
# port of the unit). An undecided proof, a time-out or a crash never matches either.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import time

import run

HERE = os.path.dirname(os.path.abspath(__file__))
FIELDS = ["mutant", "location", "unit", "original", "mutated", "engine", "flattened", "abstracted", "free", "lemmas",
          "expect", "test"]


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            values = line.rstrip("\n").split("\t")
            if len(values) != len(FIELDS):
                raise SystemExit(f"{path}:{number}: {len(values)} fields, expected {len(FIELDS)}")
            row = dict(zip(FIELDS, values))
            if row["expect"] not in ("equivalent", "differs"):
                raise SystemExit(f"{path}:{number}: expect must be equivalent or differs")
            if row["engine"] not in run.ENGINES:
                raise SystemExit(f"{path}:{number}: unknown engine {row['engine']}")
            for key in ("flattened", "abstracted", "free"):
                row[key] = [] if row[key] == "-" else row[key].split(",")
            rows.append(row)
    return rows


def apply_mutant(row, source, folder):
    # copy the mutated file and replace the text where it occurs exactly once, on its line
    name, line = row["location"].rsplit(":", 1)
    with open(os.path.join(source, name)) as handle:
        text = handle.read()
    lines = text.splitlines()
    if int(line) > len(lines) or row["original"] not in lines[int(line) - 1]:
        raise run.CheckError("missing", f"{name}:{line} does not hold '{row['original']}'")
    if text.count(row["original"]) != 1:
        raise run.CheckError("missing", f"'{row['original']}' occurs {text.count(row['original'])} times in {name}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text.replace(row["original"], row["mutated"]))


def add_lemmas(folder, path):
    # Read the lemma module, connect each input gold_X or gate_X to the miter's wire of that
    # side whose name gives X with every other character than a letter, digit or _ made _, and
    # assert each output in every step, or assume it where its name begins with assume_. The
    # lemmas are proved with the rest.
    module = os.path.splitext(os.path.basename(path))[0]
    with open(os.path.join(folder, "lemma.ys"), "w") as handle:
        handle.write(f"read_slang {path} --top {module}\nproc\nopt_clean\nwrite_json lemma.json\nwrite_rtlil lemma.il\n")
    if run.run_logged(["yosys", "-q", "-l", "lemma.log", "lemma.ys"], folder, "lemma.out", 120) != 0:
        raise run.CheckError("crash", f"the lemmas did not read, see {folder}/lemma.log")
    with open(os.path.join(folder, "lemma.json")) as handle:
        ports = json.load(handle)["modules"][module]["ports"]
    with open(os.path.join(folder, "miter.il")) as handle:
        text = handle.read()
    wires = {match.group(2): int(match.group(1)) for match in re.finditer(r"^  wire width (\d+) (?:input \d+ )?\\(\S+)$", text, re.M)}
    lines = [f"  cell \\{module} \\lemmas"]
    outputs = []
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "output":
            if width != 1:
                raise run.CheckError("interface", f"lemma output {name} has {width} bits, expected 1")
            outputs.append(name)
            lines.append(f"    connect \\{name} \\same_lemma_{name}")
            continue
        side, _, rest = name.partition("_")
        found = [wire for wire in wires if wire.startswith(side + "_") and side in ("gold", "gate")
                 and re.sub(r"\W", "_", wire[len(side) + 1:]) == rest]
        if len(found) != 1 or wires[found[0]] != width:
            raise run.CheckError("interface", f"lemma input {name} matches {len(found)} miter wires of its width")
        lines.append(f"    connect \\{name} \\{found[0]}")
    if not outputs:
        raise run.CheckError("interface", f"{path} has no lemma output")
    lines.append("  end")
    for name in outputs:
        kind = "$assume" if name.startswith("assume_") else "$assert"
        lines.insert(0, f"  wire width 1 \\same_lemma_{name}")
        lines += [f"  cell {kind} $lemma${name}", f"    connect \\A \\same_lemma_{name}", "    connect \\EN 1'1", "  end"]
    with open(os.path.join(folder, "lemma.il")) as handle:
        library = handle.read()
    at = text.rindex("end")
    with open(os.path.join(folder, "miter.il"), "w") as handle:
        handle.write(library + "\n" + text[:at] + "\n".join(lines) + "\n" + text[at:])
    assumed = sum(1 for name in outputs if name.startswith("assume_"))
    return len(outputs) - assumed, assumed


def check_mutant(row, args):
    mutant = row["mutant"]
    folder = os.path.join(args.out, f"mutant_{mutant}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    result = {"mutant": mutant, "unit": row["unit"], "engine": row["engine"], "expect": row["expect"],
              "result": "ERROR", "seconds": 0.0, "depth": "-", "detail": ""}
    slots = args.budget.take(run.ENGINES[row["engine"]][2])
    try:
        # apply the mutant to a copy of its file
        apply_mutant(row, args.rtl, os.path.join(folder, "rtl"))
        side_args = argparse.Namespace(golden=args.rtl, candidate=os.path.join(folder, "rtl"), cell=args.cell)

        # Cut the SRAMs and the other changed units, except the modules that the row flattens.
        # An entry INSTANCE=MODULE flattens that instance alone and cuts the module's others.
        modules = [entry for entry in row["flattened"] if "=" not in entry]
        instances = [tuple(entry.split("=")) for entry in row["flattened"] if "=" in entry]
        cut = [name for name in run.UNITS if name != row["unit"] and name not in modules]
        cut += [name for name in run.UNITS.get(row["unit"], {}).get("black_boxes", []) if name not in modules]
        run.say(f"lp-mutant-proofs: mutant {mutant} in {row['unit']}: reading both sides")
        gold = run.prepare_side(row["unit"], "gold", folder, side_args, cut, instances, row["abstracted"])
        gate = run.prepare_side(row["unit"], "gate", folder, side_args, cut, instances, row["abstracted"])
        compared, matched, notes = run.build_miter(gold, gate, folder, row["free"])
        if row["lemmas"] != "-":
            asserted, assumed = add_lemmas(folder, os.path.join(HERE, "lemmas", row["lemmas"]))
            notes.append(f"{row['lemmas']}: {asserted} lemmas asserted, {assumed} assumed")
        run.say(f"lp-mutant-proofs: mutant {mutant}: {compared} outputs compared, {matched} registers compared"
                + "".join(f"\nlp-mutant-proofs: mutant {mutant}: note: {note}" for note in notes))

        # prove
        run.say(f"lp-mutant-proofs: mutant {mutant}: proving with {run.ENGINES[row['engine']][0]}")
        status, seconds = run.run_sby(folder, "prove", "prove", row["engine"], args.depth, args.timeout)
        result.update(result=status, seconds=seconds)
        if row["engine"] == "induction" and status == "PASS":
            result["depth"] = f"k={args.depth}"

        # bound an undecided proof
        job = "prove"
        if status not in ("PASS", "FAIL") and args.bmc_depth:
            run.say(f"lp-mutant-proofs: mutant {mutant}: {status} after {seconds:.0f} s, running BMC to {args.bmc_depth} steps")
            bmc_status, _ = run.run_sby(folder, "bmc", "bmc", "bmc", args.bmc_depth, args.timeout)
            reached = args.bmc_depth if bmc_status == "PASS" else run.bmc_reached(folder)
            result["depth"] = f"{reached}/{args.bmc_depth}"
            if bmc_status == "FAIL":
                status, job = "FAIL", "bmc"
                result["result"] = "FAIL"

        # explain a counterexample
        ports = []
        if status == "FAIL":
            length, differing, step, edges, vcd = run.explain_trace(os.path.join(folder, job))
            ports = [name for name in differing if name.startswith("output ")]
            cycles = ", ".join(f"{count} rising edge{'' if count == 1 else 's'} of {clock}" for clock, count in edges.items())
            result["detail"] = (f"counterexample of {length} steps: {', '.join(differing) or 'no difference'}"
                                f" in step {step} after {cycles or 'no clock edge'}, {os.path.relpath(vcd, args.out)}")
    except run.CheckError as error:
        result.update(result=error.result.upper(), detail=error.detail)
        ports = []
    except Exception as error:
        result.update(result="CRASH", detail=f"{type(error).__name__}: {error}")
        ports = []
    finally:
        args.budget.give(slots)

    # Judge the outcome. A row that differs must fail at a port, not at a register alone.
    if row["expect"] == "equivalent":
        result["verdict"] = "as expected" if result["result"] == "PASS" else "unexpected"
    else:
        result["verdict"] = "as expected" if result["result"] == "FAIL" and ports else "unexpected"
    run.say(f"lp-mutant-proofs: mutant {mutant}: {result['result']} in {result['seconds']:.0f} s, "
            f"{result['verdict']} ({row['expect']})" + (f", {result['detail']}" if result["detail"] else ""))
    return result


def write_summary(results, path):
    header = f"{'mutant':<7} {'unit':<20} {'engine':<10} {'expect':<11} {'result':<8} {'seconds':>8} {'depth':>7}  detail"
    lines = [header, "-" * len(header)]
    for result in results:
        lines.append(f"{result['mutant']:<7} {result['unit']:<20} {result['engine']:<10} {result['expect']:<11} "
                     f"{result['result']:<8} {result['seconds']:>8.1f} {result['depth']:>7}  {result['detail']}".rstrip())
    matched = sum(1 for result in results if result["verdict"] == "as expected")
    lines.append(f"{matched} of {len(results)} mutants as expected")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(path)[0] + ".json", "w") as handle:
        json.dump(results, handle, indent=1)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Prove mutants of release 1.5 equal to its units, or find where they differ")
    parser.add_argument("--rtl", required=True, help="release 1.5's RTL folder")
    parser.add_argument("--table", default=os.path.join(HERE, "mutants.tsv"))
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--mutants", nargs="*", help="mutants to check, every row by default")
    parser.add_argument("--jobs", type=int, default=4, help="solver processes at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--depth", type=int, default=run.INDUCTION_DEPTH, help="induction depth")
    parser.add_argument("--bmc-depth", type=int, default=40, help="steps of the BMC run of an undecided proof, 0 for none")
    args = parser.parse_args()
    args.rtl = os.path.abspath(args.rtl)
    args.out = os.path.abspath(args.out)
    args.budget = run.Budget(args.jobs)
    os.environ["TMPDIR"] = "/tmp"

    # check the tools, the sources and the table
    for tool in ("yosys", "sby", "yosys-abc", "yosys-smtbmc", "z3"):
        if shutil.which(tool) is None:
            print(f"lp-mutant-proofs: {tool} not found", flush=True)
            return 1
    if not os.path.isfile(os.path.join(args.rtl, "psch.sv")):
        print(f"lp-mutant-proofs: no release 1.5 sources in {args.rtl}", flush=True)
        return 1
    rows = read_table(args.table)
    if args.mutants:
        unknown = set(args.mutants) - {row["mutant"] for row in rows}
        if unknown:
            print(f"lp-mutant-proofs: mutants {' '.join(sorted(unknown))} not in {args.table}", flush=True)
            return 1
        rows = [row for row in rows if row["mutant"] in args.mutants]
    if not rows:
        print(f"lp-mutant-proofs: no mutant to check in {args.table}", flush=True)
        return 1
    os.makedirs(args.out, exist_ok=True)
    try:
        args.cell = run.prepare_cell(args.out)
    except run.CheckError as error:
        print(f"lp-mutant-proofs: {error.detail}", flush=True)
        return 1

    # check the mutants, at most args.jobs solver processes at a time
    start = time.time()
    run.say(f"lp-mutant-proofs: {len(rows)} mutants, {args.jobs} solver processes at a time, {args.timeout} s for each proof")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: check_mutant(row, args), rows))
    lines = write_summary(results, os.path.join(args.out, "summary.txt"))
    print("\n".join(lines), flush=True)
    print(f"lp-mutant-proofs: {time.time() - start:.0f} s", flush=True)
    return 0 if all(result["verdict"] == "as expected" for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
