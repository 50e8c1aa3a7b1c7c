#!/usr/bin/env python3
"""Holds a level's routed layout to its gate: no routing or antenna violations, and no negative
setup or hold slack unless a row of signoff/pending names it (key gate-LEVEL-setup or gate-LEVEL-hold),
and no signal net without wires."""
import json
import re
import sys
from pathlib import Path

level = sys.argv[1]
root = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("build")
logs = root / level / "logs" / "asap7" / level / "base"
failures = []


def figure(text, name):
    found = re.findall(rf"^{name} (\S+)$", text, re.M)
    if not found:
        failures.append(f"{name}: not in the report")
        return None
    try:
        return float(found[-1])
    except ValueError:
        failures.append(f"{name}: unreadable value {found[-1]}")
        return None


def listed(key):
    pending = Path("signoff/pending")
    rows = pending.read_text().splitlines() if pending.exists() else []
    return any(row.split()[0] == key for row in rows if row.strip() and not row.startswith("#"))


route = logs / "5_2_route.json"
report = logs / "report_6_final.log"
unrouted = root / level / "unrouted_6_final.log"
for needed in (route, report, unrouted):
    if not needed.exists():
        failures.append(f"{needed}: missing")
if failures:
    print("\n".join(failures))
    print(f"gate {level}: FAIL")
    sys.exit(1)

metrics = json.loads(route.read_text())
drc = metrics.get("detailedroute__route__drc_errors")
if drc is None:
    failures.append("routing violations: not in the routing metrics")
elif drc:
    failures.append(f"routing violations: {drc}")
print(f"routing violations {drc}")
antennas = metrics.get("detailedroute__antenna__violating__nets")
if antennas is None:
    failures.append("antenna violations: not in the routing metrics")
elif antennas:
    failures.append(f"nets with antenna violations: {antennas}")
print(f"nets with antenna violations {antennas}")

text = report.read_text()
for name, key in (("wns_slow", "setup"), ("whs_fast", "hold")):
    value = figure(text, name)
    if value is None:
        continue
    print(f"{name} {value:.1f} ps")
    if value < 0 and not listed(f"gate-{level}-{key}"):
        failures.append(f"{name} {value:.1f} ps, not listed as gate-{level}-{key}")

wires = unrouted.read_text()
for name in ("routed_nets", "unrouted_nets"):
    value = figure(wires, name)
    if value is not None:
        print(f"{name} {value:.0f}")
        if name == "unrouted_nets" and value:
            failures.append(f"signal nets without wires: {value:.0f}")
        if name == "routed_nets" and not value:
            failures.append("no routed nets")

print("\n".join(failures))
print(f"gate {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
