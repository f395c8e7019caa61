#!/usr/bin/env python3
"""Copy a netlist with output ports of its top turned into plain wires."""

import argparse
import re
import sys


def drop_ports(text, top, names):
    header = re.compile(r"(module\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {top} not found")
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    end = text.find("endmodule", match.start())
    body = text[match.start():end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{name};", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {name}")
        wires = re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(name), body, re.M)
        if len(wires) > 1:
            body = re.sub(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(name), "", body, count=1, flags=re.M)
    return text[:match.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to drop")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))
    print(f"drop_ports: {args.output} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
