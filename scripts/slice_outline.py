#!/usr/bin/env python3
"""Derives the slice's die side from its synthesized netlist at the specification's 63% utilization,
and compares it with the side that the flow uses (SLICE_SIZE in flow/common.mk)."""
import argparse
import glob
import gzip
import math
import os
import re
import sys

TARGET = 0.63
# routed standard cell area over synthesized standard cell area, and taps over core area, both of
# run gating-b, the first layout of the gated RTL: 20,612.2 um2 routed from 16,812.6 um2
# synthesized (this script's reading of that netlist), 155.1 um2 of taps in a core of 47,947.9 um2
GROWTH = 20612.2 / 16812.6
TAP_SHARE = 155.1 / 47947.9
MARGIN = 2.16
ROW = 0.27
M4_PITCH = 0.048
# the locked upper bound on the die, 51,963 um2, which 227.952 um meets
LARGEST = 227.952
INSTANCE = re.compile(r"^  ([\w$]+) (\\\S+|[\w$]+) +\($")


def fail(message):
    print(f"slice outline: FAIL {message}")
    sys.exit(1)


def liberty_areas(paths):
    areas = {}
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    area_line = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)\s*;?\s*$")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = area_line.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def lef_area(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+" + macro + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path}: no SIZE for {macro}")
    return float(match.group(1)) * float(match.group(2))


def flow_size(path):
    for line in open(path):
        match = re.match(r"^SLICE_SIZE\s*=\s*([\d.]+)\s*$", line)
        if match:
            return float(match.group(1))
    fail(f"{path}: no SLICE_SIZE line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/crd_slice/synth.v")
    parser.add_argument("--flow", default="flow/common.mk")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    libraries = [path for vt in ("LVT", "SLVT", "RVT") for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
                 for path in glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")]
    if len(libraries) != 15:
        fail(f"{kit}: {len(libraries)} slow corner libraries found, not 15")
    areas = liberty_areas(libraries)
    macros = {name: lef_area(f"{kit}/lef/{name}.lef", name) for name in ("fakeram7_64x256", "fakeregfile_128x64")}

    if not os.path.exists(arguments.netlist):
        fail(f"{arguments.netlist}: missing")
    cells = 0.0
    counts = {name: 0 for name in macros}
    instances = 0
    with open(arguments.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in ("module",):
                continue
            instances += 1
            if master in macros:
                counts[master] += 1
            elif master in areas:
                cells += areas[master]
            else:
                fail(f"{arguments.netlist}: no area for {master}")
    if instances == 0:
        fail(f"{arguments.netlist}: no instances")
    macro_area = sum(macros[name] * counts[name] for name in macros)
    if counts != {"fakeram7_64x256": 6, "fakeregfile_128x64": 2}:
        fail(f"{arguments.netlist}: macros {counts}, not 6 tables and 2 FIFOs")

    # core at 63% of routed cells, taps and macros, its side a whole number of rows, the die a whole
    # number of M4 pitches around it
    core = (cells * GROWTH + macro_area) / (TARGET - TAP_SHARE)
    core_side = math.ceil(math.sqrt(core) / ROW - 1e-9) * ROW
    die = math.ceil((core_side + 2 * MARGIN) / M4_PITCH - 1e-9) * M4_PITCH
    die = round(min(die, LARGEST), 3)
    used = flow_size(arguments.flow)
    print(f"slice outline: {instances} instances, standard cells {cells:.1f} um2 at synthesis, "
          f"{cells * GROWTH:.1f} um2 routed at a growth of {GROWTH:.4f}, macros {macro_area:.1f} um2")
    print(f"slice outline: core {core:.1f} um2 at {TARGET:.0%}, die side {die:.3f} um "
          f"({die / M4_PITCH:.0f} M4 pitches), flow uses {used:.3f} um")
    if abs(used - die) > 1e-6:
        fail(f"SLICE_SIZE {used:.3f} in {arguments.flow} is not the derived {die:.3f}")
    print("slice outline: PASS")


if __name__ == "__main__":
    main()
