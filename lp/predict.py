#!/usr/bin/env python3
# Power after clock gating, predicted from release 1.1
#
# Each gated flop, and each clock-tree repeater whose sinks are all gated flops, keeps its
# internal and switching power times its group's load rate over the rate its clock runs at now
# (1, or the enable rate of a gate it already sits behind), and keeps its leakage. Every new gate
# (one for each 64 flops) adds what the typical Liberty of sg13g2_slgcp_1 gives at those rates.
# The hold multiplexer in front of each gated flop is removed with all its power.

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import load_rates  # noqa: E402
import power_table  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = "sg13g2_sdfrbpq_1"
FLOPS_PER_GATE = 64
CORE_MHZ = 117.5
CLOCK_SLEW_NS = 0.1
HOLD_DEPTH = 3
TARGET_MW = 42.0


class InputError(Exception):
    pass


def note(message):
    print(f"predict: {message}", file=sys.stderr, flush=True)


# Inputs

def read_rates(path, key_column, rate_column):
    rows = load_rates.read_table(path, ["unit", key_column, "cycles", rate_column])
    rates = {}
    for row in rows:
        try:
            rate = float(row[rate_column])
            cycles = int(row["cycles"])
        except ValueError:
            raise InputError(f"{path}: unparsable rate in the row of {row[key_column]}")
        if not 0.0 <= rate <= 1.0 or cycles <= 0:
            raise InputError(f"{path}: {row[key_column]} has rate {rate} over {cycles} cycles")
        rates[row[key_column]] = rate
    return rates


def match_flops(groups, netlist):
    # match a register path exactly, or followed by an index or a deeper name
    flops = [name for name, cell in netlist.cells.items() if power_table.FLOP.match(cell)]
    by_register = defaultdict(list)
    for name in flops:
        by_register[power_table.register_of(name)].append(name)
    members = {}
    owner = {}
    for group in groups:
        found = []
        for path in group["paths"]:
            hits = [name for register, names in by_register.items()
                    if register == path or register.startswith(path + "[") or register.startswith(path + ".")
                    for name in names]
            if not hits:
                raise InputError(f"group {group['group']}: no flop of {path} in the netlist")
            found += hits
        for name in found:
            if name in owner:
                raise InputError(f"{name} is in groups {owner[name]} and {group['group']}")
            owner[name] = group["group"]
        if len(found) != int(group["flops"]):
            raise InputError(f"group {group['group']} lists {group['flops']} flops, the netlist has {len(found)}")
        members[group["group"]] = found
    return members, owner


# Liberty of the gate

def liberty_cell(path, cell):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not found:
        raise InputError(f"{path}: no cell {cell}")
    return block(text, found.end() - 1)


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise InputError("unbalanced braces in the Liberty")


def groups_in(text, kind, name=None):
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?" + (re.escape(name) if name else r"[^\")]*") + r"\"?\s*\)\s*\{")
    return [block(text, found.end() - 1) for found in pattern.finditer(text)]


def numbers(text, key):
    found = re.search(r"\b" + key + r"\s*\(([^)]*)\)", text)
    if not found:
        raise InputError(f"no {key} in a Liberty table")
    return [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(1))]


def lookup(table, slew, load=None):
    index_1 = numbers(table, "index_1")[0]
    values = numbers(table, "values")
    if load is None:
        return interpolate(index_1, values[0], slew)
    index_2 = numbers(table, "index_2")[0]
    column = [interpolate(index_2, row, load) for row in values]
    return interpolate(index_1, column, slew)


def interpolate(axis, values, point):
    if point <= axis[0]:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1]:
            part = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + part * (values[low + 1] - values[low])
    return values[-1]


def pin_energy(cell_text, pin, slew, load=None):
    # take the energy of one rise and one fall in pJ from the pin's first internal_power group
    pins = groups_in(cell_text, "pin", pin)
    if not pins:
        raise InputError(f"no pin {pin} in the Liberty of the gate")
    powers = groups_in(pins[0], "internal_power")
    if not powers:
        raise InputError(f"no internal power on pin {pin}")
    return sum(lookup(groups_in(powers[0], kind)[0], slew, load) for kind in ("rise_power", "fall_power"))


class GateCost:
    def __init__(self, path):
        gate = liberty_cell(path, GATE_CELL)
        flop = liberty_cell(path, FLOP_CELL)
        clock_pin = groups_in(flop, "pin", "CLK")[0]
        self.flop_clock_pf = float(re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", clock_pin).group(1))
        self.load_pf = FLOPS_PER_GATE * self.flop_clock_pf
        self.clock_pj = pin_energy(gate, "CLK", CLOCK_SLEW_NS)
        self.output_pj = pin_energy(gate, "GCLK", CLOCK_SLEW_NS, self.load_pf)
        self.enable_pj = pin_energy(gate, "GATE", CLOCK_SLEW_NS)
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", gate)
        self.leakage_w = float(leakage.group(1)) * 1e-12 if leakage else 0.0

    def watts(self, clock_mhz, clock_rate, load_rate):
        # toggle the clock pin whenever its clock runs, the output and the enable with the loads
        cycles = clock_mhz * 1e6
        clock = self.clock_pj * 1e-12 * cycles * clock_rate
        output = self.output_pj * 1e-12 * cycles * load_rate
        enable = self.enable_pj * 1e-12 * cycles * min(load_rate, 1.0 - load_rate)
        return clock + output + enable + self.leakage_w


# Model

def hold_cells(design, flop):
    # follow D back to the first cell that reads Q (or a repeater of Q), each cell feeding only the next
    netlist, library = design.netlist, design.library
    q = netlist.pins[flop]["Q"][0]
    echoes = {q}
    for load, pin in netlist.loads.get(q, []):
        if design.kind.get(load) == "logic" and library.is_repeater(netlist.cells[load]):
            echoes.update(netlist.output_nets(load))

    def search(net, depth):
        driver = netlist.driver.get(net)
        if driver is None or depth > HOLD_DEPTH:
            return None
        cell = driver[0]
        if design.kind.get(cell) != "logic" or len(netlist.loads.get(net, [])) != 1:
            return None
        inputs = [input_net for _, input_net in netlist.input_nets(cell)]
        if any(input_net in echoes for input_net in inputs):
            return [cell]
        for input_net in inputs:
            path = search(input_net, depth + 1)
            if path:
                return [cell] + path
        return None

    return search(netlist.pins[flop]["D"][0], 1) or []


def predict(design, groups, members, owner, rates, gate_rates, chosen, cost):
    rows = design.rows
    clock = design.clock
    gate_rate = {}
    for gate in clock.gates:
        name = gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate
        if name in gate_rates:
            gate_rate[gate] = gate_rates[name]

    def clock_rate(sink):
        gate = clock.gate_above.get(sink)
        if gate is None:
            return 1.0
        if gate not in gate_rate:
            raise InputError(f"{sink} sits behind {gate}, whose enable rate was not given")
        return gate_rate[gate]

    def scale(group_name, sink):
        running = clock_rate(sink)
        return min(1.0, rates[group_name] / running) if running > 0 else 0.0

    result = {}
    for group in groups:
        name = group["group"]
        if name not in chosen:
            continue
        flops = members[name]
        now = sum(rows[flop][1] + rows[flop][2] for flop in flops)
        after = sum((rows[flop][1] + rows[flop][2]) * scale(name, flop) for flop in flops)
        holds = {cell for flop in flops for cell in hold_cells(design, flop)}
        hold_w = sum(rows[cell][4] for cell in holds)
        gates = math.ceil(len(flops) / FLOPS_PER_GATE)
        mhz = CORE_MHZ / 2 if load_rates.clock_of(group["unit"]) == "ctrl_clk" else CORE_MHZ
        running = sum(clock_rate(flop) for flop in flops) / len(flops)
        gate_w = gates * cost.watts(mhz, running, rates[name])
        result[name] = {"group": group, "flops": len(flops), "rate": rates[name], "running": running,
                        "flop_now": now, "flop_after": after, "tree_now": 0.0, "tree_after": 0.0,
                        "hold": hold_w, "hold_cells": len(holds), "gates": gates, "gate": gate_w}

    # move the repeaters whose sinks are all chosen flops, shared by the groups of the sinks
    moved = 0
    for repeater, sinks in clock.sinks_upto.items():
        if not sinks or any(owner.get(sink) not in result for sink in sinks):
            continue
        moved += 1
        power = rows[repeater][1] + rows[repeater][2]
        for sink in sinks:
            name = owner[sink]
            result[name]["tree_now"] += power / len(sinks)
            result[name]["tree_after"] += power / len(sinks) * scale(name, sink)
    for entry in result.values():
        entry["saving"] = (entry["flop_now"] - entry["flop_after"] + entry["tree_now"] - entry["tree_after"]
                           + entry["hold"] - entry["gate"])
    return result, moved


def report(result, label):
    header = ["group", "unit", "flops", "load rate", "clock rate", "flops now", "flops after", "tree now",
              "tree after", "hold muxes", "gates", "gate cost", "saving"]
    body = []
    for entry in result.values():
        body.append([entry["group"]["group"], entry["group"]["unit"], str(entry["flops"]), f"{entry['rate']:.4f}",
                     f"{entry['running']:.3f}"]
                    + [f"{entry[key] * 1e3:.3f}" for key in ("flop_now", "flop_after", "tree_now", "tree_after", "hold")]
                    + [str(entry["gates"]), f"{entry['gate'] * 1e3:.3f}", f"{entry['saving'] * 1e3:.3f}"])
    sums = {key: sum(entry[key] for entry in result.values())
            for key in ("flop_now", "flop_after", "tree_now", "tree_after", "hold", "gate", "saving")}
    body.append(["total", "", str(sum(entry["flops"] for entry in result.values())), "", ""]
                + [f"{sums[key] * 1e3:.3f}" for key in ("flop_now", "flop_after", "tree_now", "tree_after", "hold")]
                + [str(sum(entry["gates"] for entry in result.values())), f"{sums['gate'] * 1e3:.3f}",
                   f"{sums['saving'] * 1e3:.3f}"])
    return power_table.rst_table(header, body, f"Saving by group, {label} (mW)")


def summary(totals, moved, cost):
    text = (f"{moved} clock-tree repeaters move behind the new gates. One gate costs "
             f"{cost.clock_pj:.4f} pJ a clock cycle at its clock pin, {cost.output_pj:.4f} pJ a pulse at a "
             f"{cost.load_pf:.3f} pF load ({FLOPS_PER_GATE} flop clock pins) and {cost.enable_pj:.4f} pJ an "
             f"enable rise and fall, at {CLOCK_SLEW_NS} ns slew ({cost.watts(CORE_MHZ, 1.0, 0.0) * 1e6:.2f} uW "
             f"closed, {cost.watts(CORE_MHZ, 1.0, 1.0) * 1e6:.2f} uW open at {CORE_MHZ} MHz).\n")
    header = ["revision", "release 1.1", "predicted", "saving", "goal", "margin"]
    body = [[name, f"{now:.3f}", f"{now - saving:.3f}", f"{saving:.3f}", f"{TARGET_MW:.3f}",
             f"{TARGET_MW - (now - saving):+.3f}"] for name, now, saving in totals]
    return text + "\n" + power_table.rst_table(header, body, "Power check after gating (mW)")


def tsv(reports):
    lines = ["revision\tgroup\tunit\tflops\tload_rate\tclock_rate\tflops_now_mw\tflops_after_mw\ttree_now_mw\t"
             "tree_after_mw\thold_mw\tgates\tgate_mw\tsaving_mw"]
    for label, _, result, _ in reports:
        for entry in result.values():
            lines.append("\t".join([label, entry["group"]["group"], entry["group"]["unit"], str(entry["flops"]),
                                    f"{entry['rate']:.6f}", f"{entry['running']:.6f}"]
                                   + [f"{entry[key] * 1e3:.4f}" for key in
                                      ("flop_now", "flop_after", "tree_now", "tree_after", "hold")]
                                   + [str(entry["gates"]), f"{entry['gate'] * 1e3:.4f}",
                                      f"{entry['saving'] * 1e3:.4f}"]))
    return "\n".join(lines) + "\n"


def measured_gates(design, gate_rates):
    # list the release 1.1 gates' own rows as a check on the Liberty figure
    lines = []
    for gate in sorted(design.clock.gates):
        name = gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate
        row = design.rows[gate]
        rate = gate_rates.get(name)
        lines.append(f"{name}: {row[4] * 1e6:.2f} uW in the sign-off rows"
                     + (f", enable rate {rate:.3f}" if rate is not None else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Predicted power after gating the chosen register groups")
    parser.add_argument("run", help="sign-off folder of release 1.1's base, or INSTANCES.tsv:NETLIST.v")
    parser.add_argument("--strip", help="sign-off folder of release 1.1's strip revision")
    parser.add_argument("--groups", default="lp/groups.tsv")
    parser.add_argument("--rates", required=True, help="group load rates from the load-rate run")
    parser.add_argument("--gate-rates", help="enable rates of the gates already in release 1.1")
    parser.add_argument("--choose", help="groups to gate, separated by commas (default: role gate)")
    parser.add_argument("--liberty", help="standard-cell Liberty for the gate cost (default: typical)")
    parser.add_argument("--out", help="write OUT.rst and OUT.tsv")
    args = parser.parse_args()
    try:
        groups = load_rates.read_groups(args.groups)
        rates = read_rates(args.rates, "group", "load_rate")
        gate_rates = read_rates(args.gate_rates, "gate", "enable_rate") if args.gate_rates else {}
        names = [group["group"] for group in groups]
        if args.choose:
            chosen = [name.strip() for name in args.choose.split(",") if name.strip()]
        else:
            chosen = [group["group"] for group in groups if group["role"] == "gate"]
        unknown = [name for name in chosen if name not in names]
        if unknown:
            raise InputError(f"no group {', '.join(unknown)} in {args.groups}")
        unmeasured = [name for name in chosen if name not in rates]
        if unmeasured:
            raise InputError(f"no load rate for {', '.join(unmeasured)} in {args.rates}")
        liberty = args.liberty or power_table.default_liberty(set())[0]
        cost = GateCost(liberty)
        totals = []
        reports = []
        for label, run in (("base", args.run), ("strip", args.strip)):
            if run is None:
                continue
            design, table = power_table.build(run, None)
            members, owner = match_flops(groups, design.netlist)
            note(f"{label}: {sum(len(flops) for flops in members.values())} flops in {len(groups)} groups")
            result, moved = predict(design, groups, members, owner, rates, gate_rates, set(chosen), cost)
            saving = sum(entry["saving"] for entry in result.values()) * 1e3
            totals.append((label, table.total_w * 1e3, saving))
            reports.append((label, design, result, moved))
    except (InputError, load_rates.InputError, power_table.InputError, OSError) as error:
        print(f"predict: FAIL {error}", file=sys.stderr)
        return 1
    label, design, result, moved = reports[0]
    text = "\n".join(report(entry[2], entry[0]) for entry in reports) + "\n" + summary(totals, moved, cost)
    text += "\n" + "\n".join(measured_gates(design, gate_rates)) + "\n"
    if len(totals) == 2:
        now = totals[1][1] - totals[0][1]
        after = (totals[1][1] - totals[1][2]) - (totals[0][1] - totals[0][2])
        text += (f"\nThe strip revision reads {abs(now):.3f} mW {'above' if now >= 0 else 'below'} the base in "
                 f"release 1.1 and is predicted {abs(after):.3f} mW {'above' if after >= 0 else 'below'} it "
                 "after gating.\n")
    print(text, end="")
    if args.out:
        for suffix, content in ((".rst", text), (".tsv", tsv(reports))):
            with open(args.out + suffix, "w") as handle:
                handle.write(content)
            note(f"wrote {args.out + suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
