#!/usr/bin/env python3
# Fixed dates in a GDS stream

import argparse
import os
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16 = 0x02

# KLayout writes the same zeros when told to leave out timestamps
FIXED_DATES = bytes(24)


def clear_dates(data):
    """Set the dates of the library and of every structure to FIXED_DATES, in place."""
    position = 0
    counts = {"library": 0, "structure": 0}
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut off at byte {position}")
        length, record, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"record 0x{record:02x} at byte {position} has a bad length {length}")

        # Overwrite both dates (modified and accessed) of each library and structure
        if record in (BGNLIB, BGNSTR):
            if datatype != INT16 or length != 28:
                raise ValueError(f"date record 0x{record:02x} at byte {position} is not 12 integers")
            data[position + 4:position + 28] = FIXED_DATES
            counts["library" if record == BGNLIB else "structure"] += 1

        position += length
        if record == ENDLIB:
            break
    else:
        raise ValueError("no end of library")

    # Only padding may follow the end of the library
    if any(data[position:]):
        raise ValueError(f"data after the end of the library at byte {position}")
    if counts["library"] != 1:
        raise ValueError(f"{counts['library']} library headers")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+", help="GDS files, rewritten in place")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.gds:
        try:
            with open(path, "rb") as handle:
                original = handle.read()
            data = bytearray(original)
            counts = clear_dates(data)
        except (OSError, ValueError) as error:
            print(f"gds_dates: {path}: {error}")
            status = 1
            continue

        # Leave an unchanged file alone, so that make sees no new date on it
        if data == original:
            print(f"gds_dates: {path}: dates already fixed ({counts['structure']} structures)")
            continue
        temporary = f"{path}.dates"
        with open(temporary, "wb") as handle:
            handle.write(data)
        os.replace(temporary, path)
        print(f"gds_dates: {path}: dates fixed in the library and {counts['structure']} structures")

    sys.exit(status)


if __name__ == "__main__":
    main()
