#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, with its scan outputs taken off."""

import argparse
import re
import sys


def statement_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        character = text[index]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            return index
    raise ValueError("statement without end")


def remove_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        raise ValueError(f"no module {top}")
    end = statement_end(text, header.start())
    ports = text[header.end():end].rstrip().rstrip(")")
    names = [name.strip() for name in ports.split(",")]
    if port not in names:
        raise ValueError(f"{top} has no port {port}")
    names.remove(port)
    text = text[:header.end()] + ",\n    ".join(names) + ");" + text[end + 1:]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def tie_pin(text, master, pin):
    instance = re.compile(r"^\s*" + re.escape(master) + r"\s+(\\\S+|\w+)\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    pieces = []
    position = 0
    tied = 0
    for match in instance.finditer(text):
        if match.start() < position:
            continue
        end = statement_end(text, match.start())
        body = text[match.start():end]
        found = connection.search(body)
        if not found:
            raise ValueError(f"{match.group(1)} has no pin {pin}")
        depth = 1
        index = found.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        value = body[found.end():index - 1].strip()
        if not (value.startswith("{") and value.endswith("}")) or ":" in value:
            raise ValueError(f"{match.group(1)}: pin {pin} is not a list of single bits")
        width = len(value[1:-1].split(","))
        body = body[:found.end()] + f"{width}'b0" + body[index - 1:]
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = end
        tied += 1
    if not tied:
        raise ValueError(f"no instance of {master}")
    pieces.append(text[position:])
    return "".join(pieces), tied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-pin", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    try:
        for port in arguments.remove_port:
            text = remove_port(text, arguments.top, port)
        for item in arguments.tie_pin:
            master, pin = item.split("/")
            text, tied = tie_pin(text, master, pin)
            print(f"{pin} tied to 0 on {tied} instances of {master}")
    except ValueError as error:
        sys.exit(f"{arguments.netlist}: {error}")
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
