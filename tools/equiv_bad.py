#!/usr/bin/env python3
"""Copy a flat netlist with one gate changed: the AND2 cell that drives the D pin of the named
register becomes an OR2 of the same drive and threshold, or, with --port, the buffer that drives
the named output port becomes an inverter of the same drive and threshold."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("register", help="instance name of the register, as in the netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="store_true", help="the name is an output port's")
    args = parser.parse_args()
    text = open(args.netlist).read()
    instances = list(re.finditer(r"\n(\s*)(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S))
    if args.port:
        change_port_buffer(text, instances, args.register, args.out)
        return

    # the register's data net
    data_net = None
    for match in instances:
        if match.group(3).lstrip("\\") == args.register.lstrip("\\"):
            pin = re.search(r"\.D\(([^)]*)\)", match.group(4))
            data_net = pin.group(1).strip() if pin else None
    if data_net is None:
        sys.exit(f"equiv bad: no register {args.register} with a D pin")

    # its driver, if an AND2
    for match in instances:
        output = re.search(r"\.Y\(([^)]*)\)", match.group(4))
        if output and output.group(1).strip() == data_net:
            cell = match.group(2)
            if not re.match(r"AND2x\w+_ASAP7_75t_\w+$", cell):
                sys.exit(f"equiv bad: {args.register} is driven by {cell}, not an AND2")
            changed = cell.replace("AND2", "OR2", 1)
            start, end = match.span(2)
            open(args.out, "w").write(text[:start] + changed + text[end:])
            print(f"equiv bad: {match.group(3)} {cell} -> {changed}, driving {args.register}")
            return
    sys.exit(f"equiv bad: no driver of {data_net}")


def change_port_buffer(text, instances, port, out):
    if not re.search(r"\n\s*output\s+(\[[^]]*\]\s*)?" + re.escape(port.split("[")[0]) + r"\s*;", text):
        sys.exit(f"equiv bad: no output port {port}")
    for match in instances:
        output = re.search(r"\.Y\(([^)]*)\)", match.group(4))
        if output and output.group(1).strip() == port:
            cell = match.group(2)
            if not re.match(r"BUFx\w+_ASAP7_75t_\w+$", cell):
                sys.exit(f"equiv bad: {port} is driven by {cell}, not a buffer")
            changed = cell.replace("BUF", "INV", 1)
            start, end = match.span(2)
            open(out, "w").write(text[:start] + changed + text[end:])
            print(f"equiv bad: {match.group(3)} {cell} -> {changed}, driving port {port}")
            return
    sys.exit(f"equiv bad: no driver of port {port}")


if __name__ == "__main__":
    main()
