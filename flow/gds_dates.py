#!/usr/bin/env python3
# ==============================================================================
# gds_dates.py: fixed modification dates in a GDS stream
# ==============================================================================

"""Set the dates of every BGNLIB and BGNSTR record to 2000-01-01 00:00:00.

KLayout's stream writer stamps the library and each structure with the time of
writing, so two writes of the same layout differ. The records keep their
length, and nothing else in the stream changes.
"""

import argparse
import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix_dates(path):
    changed = 0
    with open(path, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
        size = len(data)
        offset = 0
        while True:
            if offset + 4 > size:
                raise ValueError("no ENDLIB record")
            length, record = struct.unpack_from(">HB", data, offset)
            if length < 4:
                raise ValueError(f"record of {length} bytes at byte {offset}")
            if record in (BGNLIB, BGNSTR):
                if length != 4 + len(DATE):
                    raise ValueError(f"date record of {length} bytes at byte {offset}")
                data[offset + 4:offset + length] = DATE
                changed += 1
            offset += length
            if record == ENDLIB:
                break
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()
    try:
        changed = fix_dates(args.gds)
    except (OSError, ValueError) as error:
        print(f"GDS DATES FAIL: {args.gds}: {error}")
        return 1
    print(f"GDS dates fixed: {changed} records in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
