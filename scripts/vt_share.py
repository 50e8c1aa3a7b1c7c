#!/usr/bin/env python3
"""Holds a level's SLVT cells to the specification's share (28% of cells), from a stage report."""
import re
import sys
from pathlib import Path

level = sys.argv[1]
stage = sys.argv[2] if len(sys.argv) > 2 else "6_final"
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 28.0
report = Path("build") / level / "logs" / "asap7" / level / "base" / f"report_{stage}.log"
if not report.exists():
    print(f"{report}: missing")
    print("vt share: FAIL")
    sys.exit(1)

counts = {}
for flavor, cells in re.findall(r"^vt (SL|L|R)\s+(\d+) cells", report.read_text(), re.M):
    counts[flavor] = int(cells)
if set(counts) != {"SL", "L", "R"}:
    print(f"{report}: flavors found {sorted(counts)}, not SL, L and R")
    print("vt share: FAIL")
    sys.exit(1)

total = sum(counts.values())
share = 100.0 * counts["SL"] / total
print(f"{level} {stage}: {counts['SL']} SLVT of {total} cells, {share:.1f}% (limit {limit:.0f}%)")
print(f"vt share: {'PASS' if share <= limit else 'FAIL'}")
sys.exit(0 if share <= limit else 1)
