#!/usr/bin/env python3
"""Holds the reference read to its seven cycles, for each of the eight banks against each of the four
slices, in flat timing and in the top bench's count of each bank."""
import argparse
import re
import sys
from pathlib import Path

CYCLES = 7
SLICES = [f"u_slice{index}" for index in range(4)]
BANKS = [f"bank{index}" for index in range(8)]
EDGES = ("0-1", "1-2", "2-3", "3-4", "4-5", "5-6", "6-7")


def pair_stages(slice_name, bank):
    """The seven stages that a read of this bank by this slice passes, in order."""
    return [("0-1", slice_name, "request"), ("1-2", slice_name, bank, "arbitrate"), ("2-3", bank, "address"),
            ("3-4", bank, "read"), ("4-5", slice_name, bank, "crossbar"), ("5-6", slice_name, "return"),
            ("6-7", slice_name, "response")]


WANTED = sorted({stage for slice_name in SLICES for bank in BANKS for stage in pair_stages(slice_name, bank)})
STAGE_LINE = re.compile(r"^stage (setup|hold) (\S+(?: \S+)*?) (-?\d+\.\d|none)(?: from \S+ to \S+)?$")


def read_stages(logs, failures):
    """{(corner, check): {stage: slack}} from the functional sessions."""
    found = {}
    for corner in ("slow", "fast"):
        log = logs / f"{corner}_func.log"
        if not log.exists():
            failures.append(f"{log}: missing")
            continue
        lines = log.read_text(errors="replace").splitlines()
        if not lines or lines[-1] != "flat timing: done":
            failures.append(f"{log}: did not finish")
            continue
        for check in ("setup", "hold"):
            found[(corner, check)] = {}
        for line in lines:
            if not line.startswith("stage "):
                continue
            match = STAGE_LINE.match(line)
            if not match:
                failures.append(f"{corner}: unparsed line: {line}")
                continue
            check, key, value = match.groups()
            found[(corner, check)][tuple(key.split())] = None if value == "none" else float(value)
    return found


def judge_stages(found, failures):
    for (corner, check), stages in found.items():
        worst = None
        for key in WANTED:
            if key not in stages:
                failures.append(f"{corner} {check}: stage {' '.join(key)} not reported")
            elif stages[key] is None:
                failures.append(f"{corner} {check}: stage {' '.join(key)} has no path")
            else:
                worst = stages[key] if worst is None else min(worst, stages[key])
                if stages[key] < 0:
                    failures.append(f"{corner} {check}: stage {' '.join(key)} misses by {-stages[key]:.1f} ps")
        if worst is not None:
            print(f"{corner} {check}: {len(WANTED)} stages, worst slack {worst:.1f} ps")


def read_bench(log, failures):
    """{(bank, slice): (least, greatest)} from the bench's latency run, which reads each bank's count
    with one slice enabled at a time."""
    counts = {}
    if not log.exists():
        failures.append(f"{log}: missing")
        return counts
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^bank (\d) slice (\d) reference latency: least (\d+), greatest (\d+) cycles$", line)
        if match:
            key = (f"bank{match.group(1)}", f"u_slice{match.group(2)}")
            counts[key] = (int(match.group(3)), int(match.group(4)))
    for bank in BANKS:
        for slice_name in SLICES:
            if (bank, slice_name) not in counts:
                failures.append(f"bench: {bank} {slice_name} not reported")
            elif counts[(bank, slice_name)][0] != CYCLES or counts[(bank, slice_name)][1] > CYCLES:
                least, greatest = counts[(bank, slice_name)]
                failures.append(f"bench: {bank} {slice_name} least {least}, greatest {greatest} cycles, bound {CYCLES}")
    return counts


def pair_rows(found, counts):
    """One row for each bank and slice: the seven setup slacks at the slow corner, the worst hold
    slack at the fast corner and the bench's count of the pair."""
    setup = found.get(("slow", "setup"), {})
    hold = found.get(("fast", "hold"), {})
    rows = []
    for bank in BANKS:
        for slice_name in SLICES:
            stages = pair_stages(slice_name, bank)
            slacks = [setup.get(stage) for stage in stages]
            holds = [hold.get(stage) for stage in stages]
            least_hold = None if None in holds else min(holds)
            cycles = counts.get((bank, slice_name))
            rows.append((bank, slice_name, slacks, least_hold, cycles))
    return rows


def shown(value):
    return "-" if value is None else f"{value:.1f}"


def print_table(rows):
    print()
    print(f"{'bank':6} {'slice':9}" + "".join(f"{edge:>7}" for edge in EDGES) + f"{'hold':>7}  bench")
    for bank, slice_name, slacks, least_hold, cycles in rows:
        bench = "-" if cycles is None else f"{cycles[0]}..{cycles[1]}"
        print(f"{bank:6} {slice_name:9}" + "".join(f"{shown(value):>7}" for value in slacks)
              + f"{shown(least_hold):>7}  {bench}")


def write_rst(rows, target):
    lines = [".. generated by scripts/ref_latency.py --rst from the flat timing sessions and the top bench's",
             "   latency run; do not edit", "",
             ".. list-table:: Reference read of every bank by every slice: setup slack of each stage at the slow "
             "corner, worst hold slack at the fast corner (ps), and the bench's count for the pair",
             "   :header-rows: 1", "", "   * - bank", "     - slice"]
    lines += [f"     - {edge}" for edge in EDGES]
    lines += ["     - hold", "     - cycles"]
    for bank, slice_name, slacks, least_hold, cycles in rows:
        lines += [f"   * - {bank[4:]}", f"     - {slice_name[7:]}"]
        lines += [f"     - {shown(value)}" for value in slacks]
        lines.append(f"     - {shown(least_hold)}")
        if cycles is None:
            lines.append("     - -")
        else:
            least, greatest = cycles
            lines.append(f"     - {least}" if least == greatest else f"     - {least} to {greatest}")
    lines.append("")
    Path(target).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, help="folder of the flat timing sessions")
    parser.add_argument("--bench", type=Path, help="log of the top bench's latency run")
    parser.add_argument("--rst", help="write the table of every bank and slice here")
    args = parser.parse_args()
    failures = []
    found = read_stages(args.logs, failures)
    judge_stages(found, failures)
    counts = read_bench(args.bench, failures) if args.bench else {}
    rows = pair_rows(found, counts)
    print_table(rows)
    if args.rst:
        if ("slow", "setup") in found and ("fast", "hold") in found:
            write_rst(rows, args.rst)
        else:
            failures.append(f"{args.rst}: not written, a functional session is missing")
    for failure in failures:
        print(failure)
    if failures:
        print(f"reference latency: FAIL ({len(failures)})")
        sys.exit(1)
    print(f"ref_latency_cycles {CYCLES}")
    print("reference latency: PASS")


if __name__ == "__main__":
    main()
