#!/usr/bin/env python3
"""Prints the cells and registers of each unit of a level's synthesized netlist as a table."""
import argparse
import glob
import gzip
import os
import re
import sys

UNITS = {
    "crd_slice": [
        ("block input", ["u_block_input"]),
        ("unpacker", ["u_decoder.u_unpacker"]),
        ("lane 0 pipeline, table and FIFO", ["u_decoder.g_lane[0].u_lane"]),
        ("lane 0 stream readers", ["u_decoder.g_lane[0].u_lane.g_stream"]),
        ("lane 0 series contexts", ["u_decoder.g_lane[0].u_lane.g_series"]),
        ("lane 1 pipeline, table and FIFO", ["u_decoder.g_lane[1].u_lane"]),
        ("lane 1 stream readers", ["u_decoder.g_lane[1].u_lane.g_stream"]),
        ("lane 1 series contexts", ["u_decoder.g_lane[1].u_lane.g_series"]),
        ("decoder control", ["u_decoder"]),
        ("ITF8 decoder", ["u_rebuilder.u_itf8"]),
        ("reference fetch", ["u_rebuilder.u_ref_fetch"]),
        ("base builder", ["u_rebuilder.u_builder"]),
        ("rebuilder FIFOs", ["u_rebuilder.u_command_fifo", "u_rebuilder.u_range_fifo",
                             "u_rebuilder.u_info_fifo"]),
        ("rebuilder control", ["u_rebuilder"]),
        ("packer", ["u_packer"]),
        ("packer FIFO", ["u_packer.u_pending_fifo"]),
        ("slice control", [""]),
    ],
    "crd_top": [
        ("reset", ["u_reset"]),
        ("ingress", ["u_ingress"]),
        ("credit return", ["u_credit_return"]),
        ("bank logic, eight banks", ["u_refwin.g_bank"]),
        ("crossbar", ["u_refwin.u_xbar"]),
        ("reference window control", ["u_refwin"]),
        ("latency monitor", ["u_latency_monitor"]),
        ("egress", ["u_egress"]),
        ("ring nodes", ["u_ring.g_node"]),
        ("ring counters", ["u_ring.g_slice", "u_ring.u_ing_crc", "u_ring.u_ing_drop"]),
        ("ring control", ["u_ring"]),
        ("slices", ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "hard"),
        ("top control", [""]),
    ],
}
BETWEEN = "between units"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
ANONYMOUS = re.compile(r"^_\d+_$")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def fail(message):
    print(f"unit cells: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(paths):
    directions = {}
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    direction_line = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell, pin = match.group(1), None
                    directions.setdefault(cell, {})
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_line.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        expression = expression[1:-1]
    nets = []
    for token in expression.split(","):
        token = token.strip()
        if not token:
            return None
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", token):
            continue
        if token.startswith("\\"):
            token = token[1:]
        if not re.fullmatch(r"[\w$.\[\]]+", token):
            return None
        nets.append(token)
    return nets


class NetlistError(Exception):
    pass


def read_netlist(path):
    """Ports and instances of a one-module netlist, in the synthesis or the router layout."""
    ports = {}
    instances = []
    modules = 0
    port_statement = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)")
    instance_statement = re.compile(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", re.S)
    pin_connection = re.compile(r"\s*\.([\w$]+)\s*\(([^()]*)\)\s*(,|$)")
    more = re.compile(r"\S")
    with open(path) as handle:
        text = handle.read()
    # comments go, their line breaks stay for the line numbers
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    number = 1
    for statement in text.split(";"):
        line = number + statement[:len(statement) - len(statement.lstrip())].count("\n")
        number += statement.count("\n")
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if re.match(r"module\b", statement):
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}:{line}: more than one module")
            continue
        if re.match(r"wire\b", statement):
            continue
        match = port_statement.fullmatch(statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = instance_statement.fullmatch(statement)
        if not match:
            raise NetlistError(f"{path}:{line}: unread line")
        pins = []
        body, position = match.group(3), 0
        while more.search(body, position):
            connection = pin_connection.match(body, position)
            if not connection:
                raise NetlistError(f"{path}:{line}: unread pin line")
            nets = split_nets(connection.group(2)) if connection.group(2).strip() else []
            if nets is None:
                raise NetlistError(f"{path}:{line}: unread connection")
            pins.append((connection.group(1), nets))
            position = connection.end()
            if not connection.group(3) and more.search(body, position):
                raise NetlistError(f"{path}:{line}: unread pin line")
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    if modules != 1:
        raise NetlistError(f"{path}: no module")
    return ports, instances


def slow_libraries():
    return [path for vt in ("LVT", "SLVT", "RVT")
            for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
            for path in glob.glob(f"{KIT}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")]


def unit_of(name, units):
    best, length = None, -1
    for index, (_, prefixes, *_) in enumerate(units):
        for prefix in prefixes:
            if prefix == "":
                fits = "." not in name.split("$")[0]
            else:
                fits = name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[")
            if fits and len(prefix) > length:
                best, length = index, len(prefix)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--netlist", help="default build/LEVEL/synth.v")
    parser.add_argument("--lib", nargs="*", help="standard cell Liberty, default the kit's slow corner")
    arguments = parser.parse_args()

    netlist = arguments.netlist or os.path.join("build", arguments.level, "synth.v")
    if not os.path.exists(netlist):
        fail(f"{netlist}: missing")
    libraries = arguments.lib
    if not libraries:
        libraries = slow_libraries()
        if len(libraries) != 15:
            fail(f"{KIT}: {len(libraries)} slow corner libraries found, not 15")
    directions = read_liberty(libraries)
    if not directions:
        fail(f"no cells in {' '.join(libraries)}")
    units = UNITS[arguments.level]
    try:
        ports, instances = read_netlist(netlist)
    except NetlistError as error:
        fail(str(error))
    if not instances:
        fail(f"{netlist}: no instances")

    # kinds and drivers
    kinds = []
    driver = {}
    readers = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell in directions:
            if REGISTER.match(cell):
                kind = "register"
            elif CLOCK_GATE.match(cell):
                kind = "gate"
            else:
                kind = "logic"
            outputs = {pin for pin, direction in directions[cell].items() if direction == "output"}
            if not outputs:
                fail(f"{cell}: no output pin in the libraries")
        else:
            kind, outputs = "macro", set()
        if kind == "logic" and not ANONYMOUS.match(name):
            kind = "named logic"
        if kind != "logic" and ANONYMOUS.match(name):
            fail(f"{name}: {cell} is no library cell and has no hierarchical name")
        kinds.append(kind)
        for pin, nets in pins:
            if cell in directions and pin not in directions[cell]:
                fail(f"{name}: {cell} has no pin {pin}")
            for net in nets:
                if pin in outputs:
                    if net in driver:
                        fail(f"{net}: driven twice")
                    driver[net] = index
                else:
                    readers.setdefault(net, []).append(index)

    # a net that no library cell or input drives is driven by the macro on it
    for net, reading in readers.items():
        if net in driver or ports.get(net) == "input":
            continue
        macros = {index for index in reading if kinds[index] == "macro"}
        if len(macros) != 1:
            fail(f"{net}: no driver")
        driver[net] = macros.pop()
        reading.remove(driver[net])

    # units of named cells
    unit = [None] * len(instances)
    for index, (cell, name, _) in enumerate(instances):
        if kinds[index] != "logic":
            unit[index] = unit_of(name, units)
            if unit[index] is None:
                fail(f"{name}: in no unit of the table")
    # logic at a hardened block's pins belongs to the unit on its other side, as at a port
    port_bit = 1 << len(units)
    for index, row in enumerate(units):
        if "hard" in row[2:]:
            port_bit |= 1 << index

    # logic in topological order
    logic = [index for index, kind in enumerate(kinds) if kind == "logic"]
    inputs_of = {index: [net for pin, nets in instances[index][2] for net in nets if driver.get(net) != index]
                 for index in logic}
    outputs_of = {index: [net for pin, nets in instances[index][2] for net in nets if driver.get(net) == index]
                  for index in logic}
    pending = {index: sum(1 for net in inputs_of[index] if net in driver and kinds[driver[net]] == "logic")
               for index in logic}
    order = [index for index in logic if pending[index] == 0]
    for index in order:
        for net in outputs_of[index]:
            for reader in readers.get(net, []):
                if kinds[reader] == "logic":
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        order.append(reader)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} logic cells on combinational loops")

    # units that each logic cell reads from and feeds
    sources = {}
    for index in order:
        mask = 0
        for net in inputs_of[index]:
            origin = driver.get(net)
            if origin is None:
                mask |= port_bit if ports.get(net) == "input" else 0
            elif kinds[origin] == "logic":
                mask |= sources[origin]
            else:
                mask |= 1 << unit[origin]
        sources[index] = mask
    sinks = {}
    for index in reversed(order):
        mask = 0
        for net in outputs_of[index]:
            if ports.get(net) == "output":
                mask |= port_bit
            for reader in readers.get(net, []):
                mask |= sinks[reader] if kinds[reader] == "logic" else 1 << unit[reader]
        sinks[index] = mask

    # logic goes to the one unit it feeds, else to the one unit it reads
    between = len(units)
    for index in logic:
        fed = sinks[index] & ~port_bit
        read = sources[index] & ~port_bit
        if fed and fed & (fed - 1) == 0:
            unit[index] = fed.bit_length() - 1
        elif read and read & (read - 1) == 0:
            unit[index] = read.bit_length() - 1
        else:
            unit[index] = between

    rows = [[row[0], 0, 0, 0, 0] for row in units] + [[BETWEEN, 0, 0, 0, 0]]
    for index, kind in enumerate(kinds):
        row = rows[unit[index]]
        if kind == "macro":
            row[4] += 1
        else:
            row[1] += 1
            row[2] += kind == "register"
            row[3] += kind == "gate"
    if sum(row[1] + row[4] for row in rows) != len(instances):
        fail("rows do not add up to the instances")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["unit", "cells", "registers", "clock gates", "macros"]] + rows + [
            ["total"] + [sum(row[column] for row in rows) for column in range(1, 5)]]:
        if row[0] == BETWEEN and row[1] == 0:
            continue
        for column, value in enumerate(row):
            text = f"{value:,}" if isinstance(value, int) else value
            print(f"   {'*' if column == 0 else ' '} - {text}")
    print(f"{len(instances):,} instances in {netlist}, {sum(row[1] for row in rows):,} of them library cells",
          file=sys.stderr)


if __name__ == "__main__":
    main()
