#!/usr/bin/env python3
"""Compares two GDS streams byte for byte, allowing differences only in the
date fields of BGNLIB and BGNSTR records (28-byte records of types 0x0102
and 0x0502). Exits 1 on any other difference. Used for the records of
make signoff from an empty folder (runs/make_signoff_fresh.rst)."""
import sys, numpy as np
a = np.fromfile(sys.argv[1], dtype=np.uint8)
b = np.fromfile(sys.argv[2], dtype=np.uint8)
if a.size != b.size:
    print(f"sizes differ: {a.size} {b.size}"); sys.exit(1)
diff = np.nonzero(a != b)[0]
print(f"{a.size} bytes, {diff.size} differ")
bad = 0
starts = set()
for p in diff:
    ok = False
    for s in range(max(0, p - 27), p - 3):
        if a[s] == 0 and a[s + 1] == 28 and a[s + 2] in (1, 5) and a[s + 3] == 2 and p >= s + 4 and p < s + 28:
            ok = True; starts.add(s); break
    if not ok:
        bad += 1
        if bad < 5: print("difference outside a date field at", p)
print(f"{len(starts)} date records differ; {bad} bytes differ elsewhere")
sys.exit(1 if bad else 0)
