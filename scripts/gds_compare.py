#!/usr/bin/env python3
"""Compare two GDS streams record by record, apart from the dates of the library and its cells."""
import struct
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise ValueError(f"{path}: record of {length} bytes at byte {offset}")
        yield kind, data[offset:offset + length]
        offset += length


def main():
    first, second = sys.argv[1], sys.argv[2]
    try:
        left = list(records(first))
        right = list(records(second))
    except (OSError, ValueError) as error:
        print(f"FAIL gds compare: {error}")
        return 1
    dated = 0
    faults = 0
    for index, ((kind, record), (other_kind, other_record)) in enumerate(zip(left, right)):
        if record == other_record:
            continue
        if kind == other_kind and kind in DATED and record[:4] == other_record[:4]:
            dated += 1
            continue
        faults += 1
        if faults <= 5:
            print(f"FAIL record {index}: type 0x{kind:02x} against 0x{other_kind:02x}")
    if len(left) != len(right):
        faults += 1
        print(f"FAIL {len(left)} records against {len(right)}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} gds compare: {len(left)} records, {dated} differ in their dates only, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
