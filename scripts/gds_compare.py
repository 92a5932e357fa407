"""Compare two GDS files record by record, apart from the date stamps of the library and its cells."""

import struct
import sys

# BGNLIB and BGNSTR carry the time of writing, which the GDS merge takes from the clock.
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        yield kind >> 8, data[offset:offset + length]
        offset += length


def main(first, second):
    first_records = list(records(first))
    second_records = list(records(second))
    dated = 0
    differing = []
    for index, (a, b) in enumerate(zip(first_records, second_records)):
        if a == b:
            continue
        if a[0] == b[0] and a[0] in DATED_RECORDS and len(a[1]) == len(b[1]) == 28:
            dated += 1
        else:
            differing.append(index)

    print(f"records: {len(first_records)} and {len(second_records)}")
    print(f"date stamps that differ: {dated}")
    print(f"other records that differ: {len(differing)}")
    for index in differing[:10]:
        print(f"  record {index}: {first_records[index][1].hex()} / {second_records[index][1].hex()}")
    if differing or len(first_records) != len(second_records):
        print("FAIL gds-compare: the layouts differ")
        return 1
    print("PASS gds-compare: equal apart from date stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
