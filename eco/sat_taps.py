#!/usr/bin/env python3
"""Nets of a routed netlist that carry given functions of its registers"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import OUTPUT_PINS, load  # noqa: E402

SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_dllrq", "RM_IHPSG13")
FLOPS = ("sg13g2_dfrbp", "sg13g2_sdfrbp")
EXHAUSTIVE_LIMIT = 24
RANDOM_WORDS = 256
ALL = np.uint64(0xFFFFFFFFFFFFFFFF)


def read_functions(path):
    functions = {}
    text = open(path).read()
    for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
        name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
        pins = {}
        for pin, pin_body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
            match = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if match:
                pins[pin] = match.group(1)
        functions[name] = pins
    return functions


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b0\b", "ZERO", code)
    code = re.sub(r"\b1\b", "ONE", code)
    return compile(code, expression, "eval")


def base_name(instance):
    return instance.lstrip("\\").split("$")[0]


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells, self.driver = load(netlist)
        self.functions = read_functions(liberty)
        self.compiled = {}
        self.leaf = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append(name)
            if master.startswith(SEQUENTIAL) or "tie" in master:
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                        if master.startswith(FLOPS):
                            self.leaf[net] = base_name(name)
                        elif "tiehi" in master:
                            self.leaf[net] = "1"
                        elif "tielo" in master:
                            self.leaf[net] = "0"
                        else:
                            self.leaf[net] = "net:" + net
                continue
            if master not in self.functions:
                sys.exit(f"sat_taps: no function for {master}")
            for expression in self.functions[master].values():
                self.compiled.setdefault(expression, compile_function(expression))

    def support(self, net):
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaf or current not in self.driver:
                leaves.add(self.leaf.get(current, "net:" + current))
                continue
            master, pins = self.cells[self.driver[current]]
            stack.extend(source for pin, source in pins.items() if pin not in OUTPUT_PINS)
        return seen, leaves - {"0", "1"}

    def evaluate(self, nets, value_of):
        values = {}
        words = len(next(iter(value_of.values())))
        ones = np.full(words, ALL)
        zeros = np.zeros(words, dtype=np.uint64)

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in self.leaf or current not in self.driver:
                    leaf = self.leaf.get(current, "net:" + current)
                    values[current] = ones if leaf == "1" else zeros if leaf == "0" else value_of[leaf]
                    stack.pop()
                    continue
                master, pins = self.cells[self.driver[current]]
                missing = [source for pin, source in pins.items() if pin not in OUTPUT_PINS and source not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {pin: values[source] for pin, source in pins.items() if pin not in OUTPUT_PINS}
                scope.update(ZERO=zeros, ONE=ones)
                for pin, out in pins.items():
                    if pin in OUTPUT_PINS and pin in self.functions[master]:
                        values[out] = eval(self.compiled[self.functions[master][pin]], {}, scope)
                stack.pop()
            return values[net]

        return {net: value(net) for net in nets}


def states(support, rng):
    """Every state of the support where it is small enough, random states otherwise"""
    names = sorted(support)
    if len(names) <= EXHAUSTIVE_LIMIT:
        lanes = 1 << len(names)
        index = np.arange(max(lanes, 64), dtype=np.uint64) % np.uint64(lanes)
        value_of = {}
        for bit, name in enumerate(names):
            column = ((index >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8)
            value_of[name] = np.packbits(column, bitorder="little").view(np.uint64)
        return value_of, f"all {lanes} states of {len(names)} registers"
    value_of = {name: rng.integers(0, 2**63, size=RANDOM_WORDS, dtype=np.uint64) * np.uint64(2)
                + rng.integers(0, 2, size=RANDOM_WORDS, dtype=np.uint64) for name in names}
    return value_of, f"{RANDOM_WORDS * 64} random states of {len(names)} registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file that lists the nets of each function")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"sat_taps: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, args.liberty)
    print(f"sat_taps: {len(netlist.cells)} cells, {len(netlist.leaf)} register, macro and tie outputs", flush=True)
    rng = np.random.default_rng(args.seed)

    def d_nets(prefix, exact=False):
        nets = []
        for name, (master, pins) in netlist.cells.items():
            base = base_name(name)
            if (base == prefix if exact else base.startswith(prefix)) and "D" in pins:
                nets.append(pins["D"])
        if not nets:
            sys.exit(f"sat_taps: no register {prefix}*")
        return nets

    # Nets in the fan-in of the sinks whose support lies within the function's; each is
    # evaluated with the function over every state of that support, or random states
    def search(label, support, function, sinks):
        cone = set()
        for sink in sinks:
            cone |= netlist.support(sink)[0]
        candidates = [net for net in sorted(cone) if netlist.support(net)[1] <= support]
        value_of, how = states(support, rng)
        reference = function(lambda name: value_of[name])
        results = netlist.evaluate(candidates, value_of)
        matches = []
        for net in candidates:
            if np.array_equal(results[net], reference):
                matches.append((net, 1))
            elif np.array_equal(results[net], ~reference):
                matches.append((net, 0))
        print(f"sat_taps: {label}: {len(matches)} of {len(candidates)} candidates over {how}: "
              + " ".join(f"{'' if p else '!'}{n}" for n, p in matches[:12]), flush=True)
        if not matches:
            sys.exit(f"sat_taps: no net carries {label}")
        return matches

    address = [f"u_regs.req_addr_q[{i}]" for i in range(10)]
    request = {"u_regs.req_toggle_q", "u_regs.req_toggle_last", "core_rst_q", "u_regs.ctrl_rst_q"}
    dwell_len = [f"u_regs.dwell_len[{i}]" for i in range(6)]

    def pending(bit):
        return (bit("u_regs.req_toggle_q") ^ bit("u_regs.req_toggle_last")) & ~bit("core_rst_q") & ~bit("u_regs.ctrl_rst_q")

    def at_address(bit, number):
        result = ALL
        for index, name in enumerate(address):
            result = result & (bit(name) if (number >> index) & 1 else ~bit(name))
        return result

    def start_command(bit):
        return (pending(bit) & bit("u_regs.req_write_q") & at_address(bit, 1) & bit("u_regs.req_wstrb_q[0]")
                & bit("u_regs.req_wdata_q[0]") & ~bit("u_regs.req_wdata_q[1]"))

    def start_ok(bit):
        length = [bit(name) for name in dwell_len]
        nonzero = length[0] | length[1] | length[2] | length[3] | length[4] | length[5]
        over = length[5] & length[4] & length[3] & length[2] & (length[1] | length[0])
        idle = ~bit("u_dwell.state[0]") & ~bit("u_dwell.state[1]") & ~bit("u_dwell.state[2]")
        return idle & bit("u_input.warm") & ~bit("u_input.drop") & nonzero & ~over

    results = {}
    dwell_sinks = d_nets("u_dwell.state[") + d_nets("u_dwell.slot[")
    results["start_command"] = search(
        "start_command", request | set(address) | {"u_regs.req_write_q", "u_regs.req_wstrb_q[0]", "u_regs.req_wdata_q[0]",
                                                   "u_regs.req_wdata_q[1]"}, start_command, dwell_sinks)
    results["start_ok"] = search(
        "start_ok", {"u_dwell.state[0]", "u_dwell.state[1]", "u_dwell.state[2]", "u_input.warm", "u_input.drop"} | set(dwell_len),
        start_ok, dwell_sinks)

    # The read of STATUS: the select (address 4, no write) and the pending request
    read_sinks = [net for i in range(8) for net in d_nets(f"u_regs.ack_rdata[{i}]", exact=True)]
    results["status_select"] = search("status_select", set(address) | {"u_regs.req_write_q"},
                                      lambda bit: ~bit("u_regs.req_write_q") & at_address(bit, 4), read_sinks)
    results["pending"] = search("pending", request, pending, read_sinks)

    # Carries of the four bin sums, and of the low 15 bits with the top bit's stored | carry in
    for h in range(4):
        stored = [f"u_bins.rd_word[{16 * h + k}]" for k in range(16)]
        energy = [f"u_bins.sample_word[{16 * h + k}]" for k in range(16)]

        def carry(bit, top, stored=stored, energy=energy):
            value = np.zeros_like(bit(stored[0]))
            for k in range(top):
                value = (bit(stored[k]) & bit(energy[k])) | (value & (bit(stored[k]) ^ bit(energy[k])))
            return value

        sinks = [net for b in range(5) for k in range(16) for net in d_nets(f"u_bins.din_q[{b}][{16 * h + k}]", exact=True)]
        support = set(stored) | set(energy)
        low = set(stored[:15]) | set(energy[:15])
        if h == 1:
            results["carry1_top_in"] = search("carry1_top_in", low, lambda bit: carry(bit, 15), sinks)
            results["carry1_top_or"] = search("carry1_top_or", low | {stored[15]},
                                              lambda bit: carry(bit, 15) | bit(stored[15]), sinks)
        else:
            results[f"carry{h}"] = search(f"carry{h}", support, lambda bit: carry(bit, 16), sinks)

    # Buffered and inverted copies of registers
    def copies(register_name):
        found = [(pins["Q"], 1) for name, (master, pins) in netlist.cells.items()
                 if base_name(name) == register_name and "Q" in pins]
        queue = list(found)
        while queue:
            net, polarity = queue.pop()
            for load in netlist.loads.get(net, []):
                master, pins = netlist.cells[load]
                kind = re.match(r"sg13g2_(buf|inv)_\d+$", master)
                if kind:
                    entry = (pins.get("X") or pins.get("Y"), polarity if kind.group(1) == "buf" else 1 - polarity)
                    found.append(entry)
                    queue.append(entry)
        print(f"sat_taps: {register_name}: {len(found)} copies: " + " ".join(f"{'' if p else '!'}{n}" for n, p in found[:12]), flush=True)
        if not found:
            sys.exit(f"sat_taps: no register {register_name}")
        return found

    for label, register_name in (("stored31", "u_bins.rd_word[31]"), ("energy31", "u_bins.sample_word[31]"),
                                 ("write_go", "u_bins.rmw_pipe[4]"), ("first", "u_bins.sample_first"),
                                 ("reset", "core_rst_q")):
        results[label] = copies(register_name)

    with open(args.out, "w") as handle:
        handle.write("# Nets of release 1.3's routed netlist by function, written by eco/sat_taps.py\n")
        for label, matches in results.items():
            entries = " ".join("{" + "{" + net.lstrip("\\") + "} " + str(polarity) + "}" for net, polarity in matches)
            handle.write(f"set ::sat_taps({label}) [list {entries}]\n")
    print(f"sat_taps: written {args.out}", flush=True)


if __name__ == "__main__":
    main()
