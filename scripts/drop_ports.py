#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top} with a port list")
    names = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise ValueError(f"module {top} has no endmodule")
    body = text[body_start:body_end]

    # Turn each port into a wire of the same width
    for port in ports:
        if port not in names:
            raise ValueError(f"{port} is not a port of {top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            raise ValueError(f"{port} has no output declaration in {top}")

    port_list = ",\n    ".join(names)
    return text[: header.start()] + f"module {top} (\n    {port_list});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist whose top lacks the given output ports.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to drop; may be repeated")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            text = source.read()
        copy = drop_ports(text, arguments.top, arguments.port)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {error}", file=sys.stderr)
        return 2
    with open(arguments.copy, "w") as target:
        target.write(copy)
    print(f"drop_ports: {arguments.copy} without {', '.join(arguments.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
