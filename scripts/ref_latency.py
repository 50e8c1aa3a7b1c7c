#!/usr/bin/env python3
"""Holds the reference read to its seven cycles in flat timing: every stage of the pipeline, for each
of the eight banks against each of the four slices, must meet setup at the slow corner and hold at
the fast corner in the functional mode."""
import re
import sys
from pathlib import Path

logs = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/crd_top/logs/asap7/crd_top/base")
slices = [f"u_slice{index}" for index in range(4)]
banks = [f"bank{index}" for index in range(8)]
wanted = []
for slice_name in slices:
    wanted += [("0-1", slice_name, "request"), ("5-6", slice_name, "return"), ("6-7", slice_name, "response")]
    for bank in banks:
        wanted += [("1-2", slice_name, bank, "arbitrate"), ("4-5", slice_name, bank, "crossbar")]
for bank in banks:
    wanted += [("2-3", bank, "address"), ("3-4", bank, "read")]

failures = []
for corner in ("slow", "fast"):
    log = logs / f"flat_{corner}_func.log"
    if not log.exists():
        failures.append(f"{log}: missing")
        continue
    text = log.read_text()
    if "flat timing: done" not in text:
        failures.append(f"{log}: did not finish")
    found = {}
    for line in text.splitlines():
        if line.startswith("stage "):
            fields = line.split()
            found[tuple(fields[1:-1])] = fields[-1]
    worst = None
    for key in wanted:
        value = found.get(key)
        if value is None:
            failures.append(f"{corner}: stage {' '.join(key)} not reported")
        elif not re.fullmatch(r"-?\d+(\.\d+)?", value):
            failures.append(f"{corner}: stage {' '.join(key)} has no path ({value})")
        else:
            slack = float(value)
            worst = slack if worst is None else min(worst, slack)
            if slack < 0:
                failures.append(f"{corner}: stage {' '.join(key)} misses by {-slack:.1f} ps")
    if worst is not None:
        print(f"{corner}: {len(wanted)} stages, worst slack {worst:.1f} ps")

for failure in failures:
    print(failure)
if failures:
    print(f"reference latency: FAIL ({len(failures)})")
    sys.exit(1)
print("ref_latency_cycles 7")
print("reference latency: PASS")
