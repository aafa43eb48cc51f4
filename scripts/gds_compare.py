#!/usr/bin/env python3
# gds_compare.py : two GDS streams compared record by record.
# Usage: python3 scripts/gds_compare.py A.gds B.gds; exit 1 on the first difference.
# Compares two GDS streams record by record, leaving out the date stamps of
# BGNLIB and BGNSTR records; prints the count of records and the first difference.
import sys
def records(path):
    with open(path, "rb") as f:
        data = f.read()
    i = 0
    while i < len(data):
        n = int.from_bytes(data[i:i+2], "big")
        if n < 4: raise SystemExit(f"{path}: bad record at {i}")
        kind = data[i+2]
        body = data[i+4:i+n]
        yield kind, (b"" if kind in (0x01, 0x05) else body)
        i += n
a = records(sys.argv[1]); b = records(sys.argv[2])
count = 0
for ra, rb in zip(a, b):
    count += 1
    if ra != rb:
        print(f"differ at record {count}: {ra[0]:#x} vs {rb[0]:#x}"); sys.exit(1)
if next(a, None) is not None or next(b, None) is not None:
    print("lengths differ"); sys.exit(1)
print(f"{count} records equal apart from BGNLIB and BGNSTR dates")
