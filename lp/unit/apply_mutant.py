#!/usr/bin/env python3
"""Apply one survivor of lp/unit/mutants.txt to a copy of the RTL and print its test."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", type=Path)
    parser.add_argument("survivor")
    parser.add_argument("rtl", type=Path, help="folder of the RTL copy, edited in place")
    args = parser.parse_args()

    # find the survivor's line
    rows = []
    for number, line in enumerate(args.mutants.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{args.mutants}:{number}: {len(fields)} fields, expected 5")
        rows.append(fields)
    chosen = [row for row in rows if row[0] == args.survivor]
    if len(chosen) != 1:
        sys.exit(f"survivor {args.survivor}: {len(chosen)} lines in {args.mutants}")
    _, location, test, original, mutated = chosen[0]

    # check the location, then replace the text where it occurs exactly once
    name, line_number = location.rsplit(":", 1)
    path = args.rtl / name
    text = path.read_text()
    lines = text.splitlines()
    if int(line_number) > len(lines) or original not in lines[int(line_number) - 1]:
        sys.exit(f"{path}:{line_number} does not hold '{original}'")
    count = text.count(original)
    if count != 1:
        sys.exit(f"{path}: '{original}' occurs {count} times, expected once")
    path.write_text(text.replace(original, mutated))
    print(test)


if __name__ == "__main__":
    main()
