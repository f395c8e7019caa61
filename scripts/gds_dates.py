#!/usr/bin/env python3
"""Give a GDS file fixed dates, so that a rebuild of the same layout is the same file.

The GDS writer stamps the library and every structure with the time at which it
wrote them (BGNLIB and BGNSTR records). This rewrites those dates in place to
the commit time of the checkout (or to SOURCE_DATE_EPOCH where it is set), and
leaves every other byte as it is. It exits with 1 on a file that is no GDS.
"""

import argparse
import os
import struct
import subprocess
import sys
import time

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def source_time():
    if os.environ.get("SOURCE_DATE_EPOCH"):
        return int(os.environ["SOURCE_DATE_EPOCH"])
    here = os.path.dirname(os.path.abspath(__file__))
    found = subprocess.run(["git", "-C", here, "show", "-s", "--format=%ct", "HEAD"],
                           capture_output=True, text=True, check=False)
    if found.returncode != 0 or not found.stdout.strip():
        sys.exit("gds_dates: no commit time found and SOURCE_DATE_EPOCH unset")
    return int(found.stdout.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="GDS file, rewritten in place")
    args = parser.parse_args()

    stamp = time.gmtime(source_time())
    date = struct.pack(">6h", stamp.tm_year, stamp.tm_mon, stamp.tm_mday,
                       stamp.tm_hour, stamp.tm_min, stamp.tm_sec)
    data = bytearray(open(args.gds, "rb").read())
    offset = 0
    stamped = 0
    ended = False
    first = True
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_dates: {args.gds}: broken record at byte {offset}")
        if first and kind != 0x00:
            sys.exit(f"gds_dates: {args.gds}: no HEADER record, not a GDS file")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_dates: {args.gds}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 16] = date
            data[offset + 16:offset + 28] = date
            stamped += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended or stamped == 0:
        sys.exit(f"gds_dates: {args.gds}: no ENDLIB or no dated record, not a whole GDS file")
    with open(args.gds, "wb") as handle:
        handle.write(data)
    print(f"gds_dates: {args.gds}: {stamped} records dated {time.strftime('%Y-%m-%d %H:%M:%S', stamp)} UTC")


if __name__ == "__main__":
    main()
