#!/usr/bin/env python3
"""Inputs of the scan flush simulation: cell models, expected chain lengths and a broken netlist."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
SCAN_CELL = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", re.M)
STITCH_LINE = re.compile(r"^scan: chain (\d+) holds (\d+) flip-flops, (\d+) block segments and (\d+) lockup latches$", re.M)
MODEL_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]


def fail(message):
    print(f"scan flush: {message}")
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing")
    return path.read_text()


# cell models

def strip_specify(text):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.M | re.S)

    def tie_delayed(match):
        names = re.findall(r"delayed_([A-Z0-9]+)", match.group(0))
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
        return match.group(0) + assigns

    return re.sub(r"^\s*wire\s+delayed_[A-Z0-9]+(?:\s*,\s*delayed_[A-Z0-9]+)*\s*;\n", tie_delayed, text, flags=re.M)


def models(arguments):
    source = Path(arguments.kit)
    parts = []
    for name in MODEL_FILES:
        text = strip_specify(read(source / name))
        # the tree's buffers have no delay here, so a flip-flop whose output changed in the same time step as
        # its clock would race the next stage of the chain; 20 ps on flip-flop and latch outputs orders them
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.02) (\2, \3);", text, flags=re.M)
        for flavor in ("R", "L", "SL"):
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(parts))
    if "specify" in re.sub(r"//[^\n]*", "", output.read_text()).replace("endspecify", ""):
        fail(f"{output}: a specify block is left")
    print(f"scan flush: cell models of three flavors in {output}")


# chain lengths

def stitch_report(log):
    lines = STITCH_LINE.findall(read(log))
    chains = {int(chain): (int(flops), int(blocks), int(latches)) for chain, flops, blocks, latches in lines}
    if len(lines) != CHAINS or sorted(chains) != list(range(CHAINS)):
        fail(f"{log}: {len(lines)} stitch lines for chains {sorted(chains)}, not one for each of {CHAINS}")
    return chains


def split(total):
    return [(chain + 1) * total // CHAINS - chain * total // CHAINS for chain in range(CHAINS)]


def own_segments(netlist, log):
    text = read(netlist)
    cells = len(SCAN_CELL.findall(text))
    report = stitch_report(log)
    counted = split(cells)
    for chain in range(CHAINS):
        if report[chain][0] != counted[chain]:
            fail(f"chain {chain}: the stitch report gives {report[chain][0]} flip-flops, "
                 f"the {cells} scan cells of {netlist} split by chain give {counted[chain]}")
    return text, cells, report


def lengths(arguments):
    text, cells, report = own_segments(arguments.netlist, arguments.log)
    rows = []
    if arguments.block_netlist:
        _, block_cells, block_report = own_segments(arguments.block_netlist, arguments.block_log)
        blocks = len(re.findall(r"^\s*crd_slice\s+\w+\s*\(", text, re.M))
        for chain in range(CHAINS):
            if report[chain][1] != blocks:
                fail(f"chain {chain}: the stitch report gives {report[chain][1]} block segments, the netlist has {blocks} slices")
            rows.append((chain, report[chain][0], block_report[chain][0], blocks,
                         report[chain][0] + blocks * block_report[chain][0]))
        print(f"scan flush: {cells} own scan cells, {blocks} slices of {block_cells}")
    else:
        for chain in range(CHAINS):
            if report[chain][1]:
                fail(f"chain {chain}: the stitch report gives block segments in a block without any")
            rows.append((chain, report[chain][0], 0, 0, report[chain][0]))
        print(f"scan flush: {cells} scan cells")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(f"{row[4]}\n" for row in rows))
    print("chain  own  block  blocks  length")
    for row in rows:
        print(f"{row[0]:5d}  {row[1]:3d}  {row[2]:5d}  {row[3]:6d}  {row[4]:6d}")


# broken netlist

def connections(text, master_pattern):
    instance = re.compile(r"^\s*(" + master_pattern + r")\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match, pins


def replace_pin(text, match, pin, net):
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]


def skip_cell(text):
    flops = list(connections(text, r"SDFH\w+_ASAP7_75t_\w+"))
    by_output = {pins.get("QN"): (match, pins) for match, pins in flops}
    for match, pins in flops:
        previous = by_output.get(pins.get("SI"))
        if previous and previous[1].get("SI") and previous[1]["SI"] != pins.get("QN"):
            skipped = previous[0].group(2)
            print(f"scan flush: {match.group(2).strip()} takes SI from {previous[1]['SI']}, skipping {skipped}")
            return replace_pin(text, match, "SI", previous[1]["SI"])
    fail("no scan cell fed straight from another")


def swap_hops(text):
    latches = {match.group(2): (match, pins) for match, pins in connections(text, r"DLLx\w+_ASAP7_75t_\w+")}
    first = latches.get("scan_lockup_0_u_slice0")
    second = latches.get("scan_lockup_1_u_slice0")
    if not first or not second:
        fail("no lockup latches of chains 0 and 1 at u_slice0")
    print(f"scan flush: the hops of chains 0 and 1 into u_slice0 swapped ({first[1]['D']} and {second[1]['D']})")
    if first[0].start() > second[0].start():
        first, second = second, first
    text = replace_pin(text, second[0], "D", first[1]["D"])
    return replace_pin(text, first[0], "D", second[1]["D"])


def broken(arguments):
    text = read(arguments.netlist)
    text = skip_cell(text) if arguments.fault == "skip" else swap_hops(text)
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("models", help="the kit's cell models in all three flavors, without specify blocks")
command.add_argument("kit", help="folder of the kit's RVT models")
command.add_argument("output")
command.set_defaults(run=models)
command = commands.add_parser("lengths", help="chain lengths from the stitch reports and the netlists")
command.add_argument("--netlist", required=True)
command.add_argument("--log", required=True, help="log of the stitch step")
command.add_argument("--block-netlist")
command.add_argument("--block-log")
command.add_argument("output")
command.set_defaults(run=lengths)
command = commands.add_parser("break", help="a copy of a netlist with one scan hop wrong")
command.add_argument("fault", choices=["skip", "swap"])
command.add_argument("netlist")
command.add_argument("output")
command.set_defaults(run=broken)
arguments = parser.parse_args()
if arguments.command == "lengths" and bool(arguments.block_netlist) != bool(arguments.block_log):
    parser.error("--block-netlist and --block-log go together")
arguments.run(arguments)
