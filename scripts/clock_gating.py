#!/usr/bin/env python3
"""Flip-flops behind a clock gate in each unit of a level's netlists, held to the specification's share."""
import argparse
import gzip
import os
import re
import sys

from unit_cells import UNITS, KIT, NetlistError, read_netlist, slow_libraries, unit_of

# least share of a level's own flip-flops behind a clock gate (Frogfish-CRD specification, section Clock gating)
GATED_SHARE = 85
MACRO = re.compile(r"^(fakeram|fakeregfile)")
MACRO_CLOCK_PINS = ("clk", "wclk", "rclk")


class CheckError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    group_line = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute_line = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                bare = re.sub(r'"[^"]*"', '""', line)
                opens, closes = bare.count("{"), bare.count("}")
                match = group_line.match(line) if opens else None
                if match:
                    stack.append((match.group(1), match.group(2)))
                    if match.group(1) == "cell":
                        cells[match.group(2)] = {"pins": {}, "groups": set(), "gate": False}
                    elif len(stack) == 3 and stack[1][0] == "cell":
                        cell = cells[stack[1][1]]
                        cell["groups"].add(match.group(1))
                        if match.group(1) == "pin":
                            cell["pins"][match.group(2)] = {}
                    opens -= 1
                stack.extend([("", "")] * opens)
                match = attribute_line.match(line)
                if match and len(stack) >= 2 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if len(stack) == 2 and match.group(1) == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif len(stack) == 3 and stack[2][0] == "pin":
                        cell["pins"][stack[2][1]][match.group(1)] = match.group(2)
                if closes > len(stack):
                    raise CheckError(f"{path}: braces do not balance")
                del stack[len(stack) - closes:]
        if stack:
            raise CheckError(f"{path}: braces do not balance")
    return cells


def pin_with(cell, name, attribute, value="true"):
    pins = [pin for pin, attributes in cell["pins"].items() if attributes.get(attribute) == value]
    if len(pins) != 1:
        raise CheckError(f"{name}: {len(pins)} pins with {attribute} {value} in the Liberty, not one")
    return pins[0]


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
        outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
        if cell["gate"]:
            kinds[name] = ("gate", pin_with(cell, name, "clock_gate_clock_pin"),
                           pin_with(cell, name, "clock_gate_out_pin"))
        elif cell["groups"] & {"ff", "ff_bank"}:
            kinds[name] = ("flip-flop", pin_with(cell, name, "clock"), None)
        elif cell["groups"] & {"latch", "latch_bank", "statetable"}:
            kinds[name] = ("other", None, None)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
            if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                kinds[name] = ("buffer", inputs[0], outputs[0])
            else:
                kinds[name] = ("other", None, None)
        else:
            kinds[name] = ("other", None, None)
        kinds[name] += (set(outputs),)
    return kinds


def connected(instance, pin):
    cell, name, pins = instance
    nets = [nets for connection, nets in pins if connection == pin]
    if len(nets) != 1 or len(nets[0]) != 1:
        raise CheckError(f"{name}: {cell} pin {pin} is not connected to one net")
    return nets[0][0]


def analyse(level, path, kinds):
    units = UNITS[level]
    hard = {index for index, row in enumerate(units) if "hard" in row[2:]}
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    try:
        ports, instances = read_netlist(path)
    except NetlistError as error:
        raise CheckError(str(error))
    if not instances:
        raise CheckError(f"{path}: no instances")

    # drivers, with macro pins known by name only
    driver = {}
    macro_pins = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in kinds:
            if not MACRO.match(cell) and unit_of(name, units) not in hard:
                raise CheckError(f"{name}: {cell} is neither a cell of the Liberty nor a macro")
            for pin, nets in pins:
                if pin not in MACRO_CLOCK_PINS:
                    for net in nets:
                        macro_pins.setdefault(net, index)
            continue
        outputs = kinds[cell][3]
        for pin, nets in pins:
            if pin in outputs:
                for net in nets:
                    if net in driver:
                        raise CheckError(f"{net}: driven twice")
                    driver[net] = index

    # each clock net traced back through buffers and inverters to a gate's output, or to anything else
    ends = {}

    def trace(net):
        chain = []
        while net not in ends:
            if net in chain:
                raise CheckError(f"{net}: clock trace loops")
            chain.append(net)
            index = driver.get(net)
            if index is None:
                if ports.get(net) in ("input", "inout"):
                    ends[net] = None
                elif net in macro_pins:
                    ends[net] = None
                else:
                    raise CheckError(f"{net}: clock net without driver")
                continue
            kind, into, out, _ = kinds[instances[index][0]]
            if kind == "gate" and connected(instances[index], out) == net:
                ends[net] = index
            elif kind == "buffer":
                net = connected(instances[index], into)
            else:
                ends[net] = None
        for step in chain:
            ends[step] = ends[net]
        return ends[net]

    rows = {index: [row[0], 0, 0] for index, row in enumerate(units) if index not in hard}
    gates = set()
    macro_clocks = [0, 0]
    for cell, name, pins in instances:
        kind = kinds.get(cell, ("macro",))[0]
        if kind == "gate":
            gates.add(name)
        elif kind == "flip-flop":
            unit = unit_of(name, units)
            if unit is None or unit in hard:
                raise CheckError(f"{name}: in no unit of the table")
            gate = trace(connected((cell, name, pins), kinds[cell][1]))
            rows[unit][1] += 1
            rows[unit][2] += gate is not None
        elif kind == "macro" and MACRO.match(cell):
            clocks = [pin for pin, _ in pins if pin in MACRO_CLOCK_PINS]
            if not clocks:
                raise CheckError(f"{name}: {cell} has no clock pin")
            for pin in clocks:
                macro_clocks[trace(connected((cell, name, pins), pin)) is None] += 1
    rows = list(rows.values())
    if not sum(row[1] for row in rows):
        raise CheckError(f"{path}: no flip-flops")
    return rows, len(gates), macro_clocks


def share(gated, flops):
    return f"{100.0 * gated / flops:.1f}%" if flops else "-"


def report(level, path, kinds):
    label = os.path.splitext(os.path.basename(path))[0]
    print(f"{level} {path}")
    try:
        rows, gates, macro_clocks = analyse(level, path, kinds)
    except CheckError as error:
        print(f"clock gating {level} {label}: FAIL {error}")
        return False, [f"{level}, {label}", "-" * len(f"{level}, {label}"), "", f"Not counted: {error}.", ""]
    flops = sum(row[1] for row in rows)
    gated = sum(row[2] for row in rows)
    table = [["unit", "flip-flops", "gated", "share"]]
    table += [[row[0], f"{row[1]:,}", f"{row[2]:,}", share(row[2], row[1])] for row in rows]
    table += [["total", f"{flops:,}", f"{gated:,}", share(gated, flops)]]
    width = max(len(row[0]) for row in table)
    for row in table:
        print(f"{row[0]:<{width}}  {row[1]:>10}  {row[2]:>10}  {row[3]:>6}")
    print(f"clock gates: {gates:,}")
    print(f"macro clock pins: {macro_clocks[0]} gated, {macro_clocks[1]} free")
    passed = gated * 100 >= GATED_SHARE * flops
    verdict = "PASS" if passed else f"FAIL {share(gated, flops)} of the flip-flops gated, under {GATED_SHARE}%"
    print(f"clock gating {level} {label}: {verdict}")
    rst = [f"{level}, {label}", "-" * len(f"{level}, {label}"), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in table:
        rst += [f"   {'*' if column == 0 else ' '} - {value}" for column, value in enumerate(row)]
    rst += ["", f"Clock gates: {gates:,}. Macro clock pins: {macro_clocks[0]} gated, {macro_clocks[1]} free.",
            f"Verdict: {verdict}.", ""]
    return passed, rst


def ungate(source, prefix, output, kinds):
    _, instances = read_netlist(source)
    moves = {}
    outputs = set()
    for cell, name, pins in instances:
        if kinds.get(cell, ("macro",))[0] == "gate" and unit_of(name, [("", [prefix])]) is not None:
            moves[connected((cell, name, pins), kinds[cell][2])] = connected((cell, name, pins), kinds[cell][1])
            outputs.add(kinds[cell][2])
    if not moves:
        raise CheckError(f"{source}: no clock gate under {prefix}")

    # the copy must fail however well the rest is gated, so the bypassed gates must drive enough flip-flops
    flops = [connected((cell, name, pins), kinds[cell][1]) for cell, name, pins in instances
             if kinds.get(cell, ("macro",))[0] == "flip-flop"]
    behind = sum(net in moves for net in flops)
    if (len(flops) - behind) * 100 >= GATED_SHARE * len(flops):
        raise CheckError(f"{source}: the gates under {prefix} drive {behind:,} of {len(flops):,} flip-flops, "
                         f"too few to bring the share under {GATED_SHARE}%")
    with open(source) as handle:
        text = handle.read()
    moved = 0

    def move(match):
        nonlocal moved
        if match.group(1) in outputs or match.group(3) not in moves:
            return match.group(0)
        moved += 1
        return f".{match.group(1)}{match.group(2)}{moves[match.group(3)]}{match.group(4)}"
    text = re.sub(r"\.([\w$]+)(\s*\(\s*)([\w$]+)(\s*\))", move, text)
    with open(output, "w") as handle:
        handle.write(text)

    # nothing may still read a moved net
    _, instances = read_netlist(output)
    for cell, name, pins in instances:
        gate = kinds.get(cell, ("macro",))[0] == "gate"
        for pin, nets in pins:
            if moves.keys() & set(nets) and not (gate and pin == kinds[cell][2]):
                raise CheckError(f"{output}: {name} pin {pin} still on a gated clock")
    print(f"{output}: {len(moves)} clock gates under {prefix} bypassed, {moved:,} clock pins moved to their "
          f"inputs, so at most {share(len(flops) - behind, len(flops))} of {len(flops):,} flip-flops can be gated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("netlists", nargs="*",
                        help="default build/LEVEL/synth.v and the final netlist of the layout flow")
    parser.add_argument("--rst", help="the tables as reStructuredText")
    parser.add_argument("--lib", nargs="*", help="standard cell Liberty, default the kit's slow corner")
    parser.add_argument("--ungate", metavar="PREFIX",
                        help="write a copy of the one netlist given with the gates under PREFIX bypassed")
    parser.add_argument("--write", metavar="FILE", help="the copy that --ungate writes")
    arguments = parser.parse_args()
    if bool(arguments.ungate) != bool(arguments.write):
        parser.error("--ungate and --write go together")
    if arguments.ungate and len(arguments.netlists) != 1:
        parser.error("--ungate takes one netlist")

    netlists = arguments.netlists or [
        os.path.join("build", arguments.level, "synth.v"),
        os.path.join("build", arguments.level, "results", "asap7", arguments.level, "base", "6_final.v")]
    libraries = arguments.lib or slow_libraries()
    if not arguments.lib and len(libraries) != 15:
        print(f"clock gating {arguments.level}: FAIL {KIT}: {len(libraries)} slow corner libraries, not 15")
        sys.exit(1)
    try:
        kinds = classify(read_liberty(libraries))
    except (CheckError, OSError) as error:
        print(f"clock gating {arguments.level}: FAIL {error}")
        sys.exit(1)

    if arguments.ungate:
        try:
            ungate(netlists[0], arguments.ungate, arguments.write, kinds)
        except (CheckError, NetlistError, OSError) as error:
            print(f"clock gating ungate: FAIL {error}")
            sys.exit(1)
        return

    passed = True
    rst = []
    for number, path in enumerate(netlists):
        if number:
            print()
        fine, text = report(arguments.level, path, kinds)
        passed &= fine
        rst += text
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(rst))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
