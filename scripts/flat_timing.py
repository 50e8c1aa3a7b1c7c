#!/usr/bin/env python3
"""Judges flat timing of the top from its four sessions: every slack must be met at setup and hold,
and every record of every session must be present and read."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
SLICES = tuple(f"u_slice{index}" for index in range(4))
CLOCKS = ("core_clk", "ring_clk")

# classes by the levels of a path's ends; together they hold every path
CLASSES = ["input_output", "input_top", "input_slices", "top_output", "slices_output", "register_top"]
for slice_name in SLICES:
    CLASSES += [f"register_{slice_name}", f"top_{slice_name}", f"{slice_name}_top", f"{slice_name}_slices"]
EXTRAS = ("scan_shift", "core_ring", "ring_core")

# slice interfaces as the slice's ports group them, with their directions
PORTS = (("blk", "input"), ("blk", "output"), ("ref_req", "output"), ("ref_req", "input"),
         ("ref_rsp", "input"), ("ref_low", "output"), ("rec", "output"), ("rec", "input"),
         ("ctl", "input"), ("evt", "output"), ("scan", "input"), ("scan", "output"), ("reset", "input"))
# the scan hops into a slice have no setup check in functional operation (false path in the
# constraints), so no path is found there
NO_PATH = {("func", "setup", "scan", "input")}

STAGES = []
for slice_name in SLICES:
    STAGES += [("0-1", slice_name, "request"), ("5-6", slice_name, "return"), ("6-7", slice_name, "response")]
    for bank in range(8):
        STAGES += [("1-2", slice_name, f"bank{bank}", "arbitrate"),
                   ("4-5", slice_name, f"bank{bank}", "crossbar")]
for bank in range(8):
    STAGES += [("2-3", f"bank{bank}", "address"), ("3-4", f"bank{bank}", "read")]

NUMBER = r"-?\d+\.\d"
SLACK = rf"(?P<slack>{NUMBER}|none)(?: from (?P<start>\S+) to (?P<end>\S+))?"
GRAMMAR = {
    "means": [
        ("mean", rf"^mean (?P<clock>\S+) all (?P<all>{NUMBER}) top (?P<top>{NUMBER}) "
                 r"registers (?P<count>\d+) (?P<top_count>\d+)$"),
        ("reference", rf"^reference (?P<clock>\S+) (?P<scope>constraints|top) (?P<mid>{NUMBER}) "
                      rf"early (?P<early>{NUMBER}) late (?P<late>{NUMBER}) (?P<pin>\S+)$"),
    ],
    "classes": [
        ("worst", rf"^worst (?P<check>setup|hold) (?P<slack>{NUMBER})$"),
        ("class", rf"^class (?P<check>setup|hold) (?P<name>\S+) {SLACK}$"),
        ("extra", rf"^extra (?P<check>setup|hold) (?P<name>\S+) {SLACK}$"),
    ],
    "slice ports": [
        ("port", rf"^port (?P<check>setup|hold) (?P<slice>u_slice\d) (?P<group>\S+) "
                 rf"(?P<direction>input|output) {SLACK}$"),
    ],
    "reference read stages": [
        ("stage", rf"^stage (?P<check>setup|hold) (?P<key>\S+(?: \S+)*?) {SLACK}$"),
    ],
}
SECTIONS = {"func": ["means", "classes", "slice ports", "reference read stages", "paths"],
            "shift": ["means", "classes", "slice ports", "paths"]}


def read_session(log, corner, mode, failures):
    """The records of one session by kind, or None where the log can't be judged."""
    name = f"{corner} {mode}"
    if not log.exists():
        failures.append(f"{name}: {log} missing")
        return None
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("[ERROR") or line.startswith("Error"):
            failures.append(f"{name}: {line}")
    if not lines or lines[-1] != "flat timing: done":
        failures.append(f"{name}: session did not finish")
        return None
    header = f"== flat timing, {corner} corner, {mode} mode"
    if header not in lines:
        failures.append(f"{name}: no line '{header}'")
        return None

    records = {kind: [] for rules in GRAMMAR.values() for kind, _ in rules}
    seen = []
    section = None
    for line in lines[lines.index(header) + 1:-1]:
        if line.startswith("== "):
            section = line[3:]
            seen.append(section)
            continue
        if section is None or section == "paths":
            continue
        rules = GRAMMAR.get(section)
        if rules is None:
            failures.append(f"{name}: unknown section '{section}'")
            section = "paths"
            continue
        for kind, pattern in rules:
            found = re.match(pattern, line)
            if found:
                records[kind].append(found.groupdict())
                break
        else:
            failures.append(f"{name}: unparsed line in {section}: {line}")
    if seen != SECTIONS[mode]:
        failures.append(f"{name}: sections {seen}, expected {SECTIONS[mode]}")
    return records


def port_key(record):
    return (record["check"], record["slice"], record["group"], record["direction"])


def slack_of(record):
    return None if record["slack"] == "none" else float(record["slack"])


def judge(folder, failures):
    sessions = {}
    for corner in CORNERS:
        for mode in MODES:
            records = read_session(folder / f"{corner}_{mode}.log", corner, mode, failures)
            if records is not None:
                sessions[(corner, mode)] = records

    for (corner, mode), records in sessions.items():
        name = f"{corner} {mode}"

        # every expected record once
        def one(kind, where, key):
            matches = [record for record in records[kind] if where(record)]
            if len(matches) != 1:
                failures.append(f"{name}: {len(matches)} records for {kind} {key}")
                return None
            return matches[0]

        for clock in CLOCKS:
            one("mean", lambda r: r["clock"] == clock, clock)
            for scope in ("constraints", "top"):
                one("reference", lambda r: r["clock"] == clock and r["scope"] == scope, f"{clock} {scope}")

        for check in CHECKS:
            worst = one("worst", lambda r: r["check"] == check, check)
            classes = []
            for class_name in CLASSES:
                record = one("class", lambda r: r["check"] == check and r["name"] == class_name,
                             f"{check} {class_name}")
                if record is not None:
                    classes.append(record)
            for extra in EXTRAS:
                one("extra", lambda r: r["check"] == check and r["name"] == extra, f"{check} {extra}")
            for slice_name in SLICES:
                for group, direction in PORTS:
                    key = (check, slice_name, group, direction)
                    record = one("port", lambda r: port_key(r) == key, " ".join(key))
                    allowed = (mode, check, group, direction) in NO_PATH
                    if record is not None and record["slack"] == "none" and not allowed:
                        failures.append(f"{name}: no {check} path through {slice_name} {group} {direction}s")
            if mode == "func":
                for stage in STAGES:
                    key = " ".join(stage)
                    record = one("stage", lambda r: r["check"] == check and r["key"] == key, f"{check} {key}")
                    if record is not None and record["slack"] == "none":
                        failures.append(f"{name}: no {check} path in stage {key}")

            # the classes must hold the session's worst path
            numbers = [slack_of(record) for record in classes if slack_of(record) is not None]
            if worst is not None and len(classes) == len(CLASSES):
                if not numbers or abs(min(numbers) - float(worst["slack"])) > 0.15:
                    failures.append(f"{name}: {check} worst slack {worst['slack']} is in no class "
                                    f"(classes' worst {min(numbers) if numbers else 'none'})")

        # every slack met
        for kind in ("worst", "class", "extra", "port", "stage"):
            for record in records[kind]:
                slack = slack_of(record)
                if slack is not None and slack < 0:
                    fields = ("name", "slice", "group", "direction", "key")
                    label = [kind] + [record[field] for field in fields if record.get(field)]
                    path = f" ({record['start']} to {record['end']})" if record.get("start") else ""
                    failures.append(f"miss {name} {record['check']} {' '.join(label)} {slack:.1f} ps{path}")
    return sessions


def summary(sessions):
    print("flat timing of crd_top (ps)")
    print(f"{'corner':6} {'mode':5} {'setup':>7} {'hold':>7}  worst setup class, worst hold class")
    for (corner, mode), records in sessions.items():
        worst = {r["check"]: r["slack"] for r in records["worst"]}
        classes = {}
        for check in CHECKS:
            rows = [r for r in records["class"] if r["check"] == check and slack_of(r) is not None]
            classes[check] = min(rows, key=slack_of)["name"] if rows else "none"
        print(f"{corner:6} {mode:5} {worst.get('setup', '-'):>7} {worst.get('hold', '-'):>7}  "
              f"{classes['setup']}, {classes['hold']}")
    print()
    for (corner, mode), records in sessions.items():
        if mode != "func":
            continue
        for mean in records["mean"]:
            print(f"mean {mean['clock']} {corner} all {mean['all']} top {mean['top']} "
                  f"(registers {mean['count']}, top {mean['top_count']})")
        for reference in records["reference"]:
            print(f"reference {reference['clock']} {corner} {reference['scope']} {reference['pin']} "
                  f"early {reference['early']} late {reference['late']}")
    print()
    print("slice ports, worst slack of each interface: slow setup and fast hold, func mode")
    print(f"{'interface':18}" + "".join(f"{name:>18}" for name in SLICES))
    for group, direction in PORTS:
        cells = []
        for slice_name in SLICES:
            values = []
            for corner, check in (("slow", "setup"), ("fast", "hold")):
                records = sessions.get((corner, "func"))
                value = "-"
                if records:
                    for r in records["port"]:
                        if port_key(r) == (check, slice_name, group, direction):
                            value = r["slack"]
                values.append(value)
            cells.append(" / ".join(values))
        print(f"{group + ' ' + direction:18}" + "".join(f"{cell:>18}" for cell in cells))


ROWS = {("blk", "input"): "block input (``blk_*``)", ("blk", "output"): "block credit (``blk_credit_*``)",
        ("ref_req", "output"): "reference request (``ref_req_valid``, ``ref_req_word``)",
        ("ref_req", "input"): "request credit (``ref_req_credit``)",
        ("ref_rsp", "input"): "reference response (``ref_rsp_*``)",
        ("ref_low", "output"): "window low word (``ref_low_*``)",
        ("rec", "output"): "record output (``rec_valid``, ``rec_data``, ``rec_last``)",
        ("rec", "input"): "record ready (``rec_ready``)", ("ctl", "input"): "control (``ctl_*``)",
        ("evt", "output"): "events (``evt_*``)",
        ("scan", "input"): "scan inputs (``scan_en``, ``scan_mode``, ``scan_in``)",
        ("scan", "output"): "scan outputs (``scan_out``)", ("reset", "input"): "reset (``core_rst_n``)"}


def write_table(sessions, target):
    if ("slow", "func") not in sessions or ("fast", "func") not in sessions:
        return False
    lines = [".. generated by scripts/flat_timing.py --rst from the flat timing sessions; do not edit", ""]
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        records = sessions[(corner, "func")]["port"]
        title = f"Worst {check} slack through the slice ports, {corner} corner, func mode (ps)"
        lines += [f".. list-table:: {title}",
                  "   :header-rows: 1", "", "   * - ports"]
        lines += [f"     - ``{name}``" for name in SLICES]
        for group, direction in PORTS:
            lines.append(f"   * - {ROWS[(group, direction)]}")
            for slice_name in SLICES:
                key = (check, slice_name, group, direction)
                value = next((r["slack"] for r in records if port_key(r) == key), None)
                if value is None:
                    return False
                lines.append(f"     - {'no path' if value == 'none' else value}")
        lines.append("")
    Path(target).write_text("\n".join(lines))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--rst", help="write the slice port table here")
    args = parser.parse_args()
    failures = []
    sessions = judge(args.folder, failures)
    if sessions:
        summary(sessions)
    if args.rst and not write_table(sessions, args.rst):
        failures.append(f"{args.rst}: not written, a functional session is missing")
    for failure in failures:
        print(failure)
    if failures:
        print(f"flat timing: FAIL ({len(failures)})")
        sys.exit(1)
    print("flat timing: PASS")


if __name__ == "__main__":
    main()
