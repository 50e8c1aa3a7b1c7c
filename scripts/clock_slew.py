#!/usr/bin/env python3
"""Clock tree slew of a routed level from its sessions (one corner and mode each), held to the
clock path limit that each mode's SDC sets with set_max_transition -clock_path."""
import re
import statistics
import sys
from pathlib import Path

level = sys.argv[1]
folder = Path(sys.argv[2])
corners = ("slow", "typ", "fast")
modes = ("func", "shift")
classes = ("port", "buffer", "gate", "latch", "register", "macro", "other")
step = 10
failures = []
sessions = {}

for corner in corners:
    for mode in modes:
        log = folder / f"{corner}_{mode}.log"
        if not log.exists():
            failures.append(f"{corner} {mode}: {log} missing")
            continue
        text = log.read_text().splitlines()
        if "clock slew session: done" not in text:
            failures.append(f"{corner} {mode}: session did not finish")
            continue
        limit = None
        declared = None
        pins = []
        for line in text:
            if line.startswith("limit "):
                value = line.split()[1]
                limit = None if value == "none" else float(value)
            elif line.startswith("pins "):
                declared = int(line.split()[1])
            elif line.startswith("pin "):
                found = re.match(r"^pin (\w+)\s+(\w+)\s+([0-9.]+) (\S+) (\S+)$", line)
                if not found or found.group(1) not in classes:
                    failures.append(f"{corner} {mode}: unparsed line: {line}")
                    continue
                pins.append((found.group(1), float(found.group(3)), found.group(4), found.group(5)))
        if not pins or declared != len(pins):
            failures.append(f"{corner} {mode}: {len(pins)} pins read, {declared} reported")
            continue
        if limit is None:
            failures.append(f"{corner} {mode}: the SDC sets no clock path limit (set_max_transition -clock_path)")
        sessions[(corner, mode)] = (limit, pins)

# worst pin of each session, and the worst of each class
print(f"{level}: clock tree slew (ps), worst of rise and fall at late timing")
print(f"{'corner':6} {'mode':5} {'pins':>6} {'limit':>6} {'median':>6} {'p99':>6} {'worst':>6}  worst pin")
for (corner, mode), (limit, pins) in sessions.items():
    slews = sorted(slew for _, slew, _, _ in pins)
    worst = max(pins, key=lambda pin: pin[1])
    p99 = slews[min(len(slews) - 1, int(0.99 * len(slews)))]
    shown = "none" if limit is None else f"{limit:.1f}"
    print(f"{corner:6} {mode:5} {len(pins):6d} {shown:>6} {statistics.median(slews):6.1f} {p99:6.1f} {worst[1]:6.1f}  {worst[2]} ({worst[0]})")

print()
print(f"{'corner':6} {'mode':5} " + " ".join(f"{name:>14}" for name in classes) + "   (count/worst)")
for (corner, mode), (limit, pins) in sessions.items():
    cells = []
    for name in classes:
        slews = [slew for kind, slew, _, _ in pins if kind == name]
        cells.append(f"{len(slews):6d}/{max(slews):6.1f}" if slews else f"{'-':>14}")
    print(f"{corner:6} {mode:5} " + " ".join(f"{cell:>14}" for cell in cells))

# distribution in 10 ps bins
top = max((slew for _, pins in sessions.values() for _, slew, _, _ in pins), default=0.0)
bins = range(0, int(top // step + 1) * step, step)
print()
print(f"{'corner':6} {'mode':5} " + " ".join(f"{low:>3}-{low + step:<3}" for low in bins))
for (corner, mode), (limit, pins) in sessions.items():
    counts = [sum(1 for _, slew, _, _ in pins if low <= slew < low + step) for low in bins]
    print(f"{corner:6} {mode:5} " + " ".join(f"{count:7d}" for count in counts))

# pins over the limit
for (corner, mode), (limit, pins) in sessions.items():
    if limit is None:
        continue
    over = sorted((pin for pin in pins if pin[1] > limit), key=lambda pin: -pin[1])
    nets = sorted({net for _, _, _, net in over})
    for kind, slew, name, net in over[:5]:
        print(f"over {corner} {mode}: {name} ({kind}) on {net}, {slew:.1f} ps, limit {limit:.1f}")
    if over:
        failures.append(f"{corner} {mode}: {len(over)} pins on {len(nets)} net{'s' if len(nets) > 1 else ''} over {limit:.1f} ps, worst {over[0][1]:.1f}")

if failures:
    print("\n".join(failures))
print(f"clock slew {level}: {'FAIL' if failures else 'PASS'}" + (f" ({len(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
