#!/usr/bin/env python3
# GDS content compare without dates

import argparse
import hashlib
import struct
import sys

# Records whose whole payload is a creation and modification date
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    content = hashlib.sha256()
    dates = 0
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_compare: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_compare: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
            dates += 1
        content.update(record)
        position += length
    return content.hexdigest(), dates


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files with their date fields blanked.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    # Hash each file with its dates blanked
    results = [digest(path) for path in (args.first, args.second)]
    for path, (content, dates) in zip((args.first, args.second), results):
        print(f"gds_compare: {path}: SHA-256 {content} without {dates} date records")

    # Compare
    if results[0][0] != results[1][0]:
        print("gds_compare: FAIL, the files differ outside their dates")
        return 1
    print("gds_compare: PASS, the files differ in their dates at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())
