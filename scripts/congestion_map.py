#!/usr/bin/env python3
# Congestion map of a global-route trial

import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 2.5
COLOURS = {"core": (24, 24, 24), "macro": (90, 90, 90), "gap": (20, 40, 90), "horizontal": (255, 200, 0),
           "vertical": (255, 40, 40)}


def fail(message):
    print(f"congestion_map: FAIL: {message}", flush=True)
    sys.exit(1)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a trial's overflowing grid cells over the floorplan")
    parser.add_argument("--report", required=True, help="congestion report of the trial")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the outline")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        with open(args.floorplan) as handle:
            plan = json.load(handle)
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.count("violation type:") != len(entries):
        fail(f"read {len(entries)} of {text.count('violation type:')} entries of {args.report}")

    die = plan["die"]
    width, height = int((die[2] - die[0]) / SCALE) + 1, int((die[3] - die[1]) / SCALE) + 1
    pixels = bytearray(width * height * 3)

    # paint a box in um, at least two pixels wide
    def paint(box, colour):
        x0, y0 = int((box[0] - die[0]) / SCALE), int((die[3] - box[3]) / SCALE)
        x1, y1 = max(int((box[2] - die[0]) / SCALE), x0 + 2), max(int((die[3] - box[1]) / SCALE), y0 + 2)
        for row in range(max(y0, 0), min(y1, height)):
            for column in range(max(x0, 0), min(x1, width)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    paint(plan["core"], COLOURS["core"])
    for left, right in plan.get("gaps", []):
        paint([left, plan["core"][1], right, plan["field_top"]], COLOURS["gap"])
    for macro in plan["macros"]:
        paint(macro["box"], COLOURS["macro"])
    counts = {"Horizontal": 0, "Vertical": 0}
    for kind, overflow, x0, y0, x1, y1 in entries:
        counts[kind] = counts.get(kind, 0) + int(overflow)
        paint([float(x0), float(y0), float(x1), float(y1)], COLOURS[kind.lower()])
    write_png(args.out, width, height, pixels)
    print(f"congestion_map: {len(entries)} grid cells over capacity, overflow {counts['Horizontal']} horizontal "
          f"and {counts['Vertical']} vertical, drawn into {args.out} ({width} x {height})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
