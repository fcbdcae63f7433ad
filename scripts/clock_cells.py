#!/usr/bin/env python3
# Threshold flavours of the clock-tree cells

import argparse
import collections
import re
import sys
from pathlib import Path

COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", re.S | re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
NETS = re.compile(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", re.S | re.M)
NET = re.compile(r"^\s*-\s+\S+(.*?);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "GCLK"}


def clock_drivers(path):
    """Design name, masters of the cells that drive a clock net, and instance count by master."""
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    components, nets = COMPONENTS.search(text), NETS.search(text)
    if not design or not components or not nets:
        raise ValueError(f"{path}: no DESIGN, COMPONENTS or NETS section")
    masters = dict(COMPONENT.findall(components[2]))
    if len(masters) != int(components[1]):
        raise ValueError(f"{path}: COMPONENTS declares {components[1]} components and {len(masters)} were read")
    drivers = collections.Counter()
    clock_nets = 0
    for body in NET.findall(nets[1]):
        head = body.split("+", 1)
        if len(head) < 2 or not re.search(r"\+\s*USE\s+CLOCK\b", body):
            continue
        clock_nets += 1
        for instance, pin in CONNECTION.findall(head[0]):
            if instance != "PIN" and pin in OUTPUTS:
                drivers[masters[instance]] += 1
    if not clock_nets:
        raise ValueError(f"{path}: no net is marked USE CLOCK")
    return design[1], drivers, collections.Counter(masters.values())


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour among the cells that drive clock nets.")
    parser.add_argument("top", help="the top's routed DEF")
    parser.add_argument("blocks", nargs="+", help="the routed DEF of each hardened block that the top places")
    options = parser.parse_args()

    # Read the top and each block
    try:
        top_name, top, top_masters = clock_drivers(options.top)
        blocks = {name: drivers for name, drivers, _ in map(clock_drivers, options.blocks)}
    except (OSError, ValueError) as error:
        print(f"FAIL clock cells: {error}")
        return 1

    # Count each block's clock cells once for each copy that the top places
    total = collections.Counter(top)
    for name, drivers in blocks.items():
        copies = top_masters.get(name, 0)
        if not copies:
            print(f"FAIL clock cells: the top places no {name}")
            return 1
        print(f"clock cells: {copies} copies of {name}, {sum(drivers.values())} clock cells each")
        for master, count in drivers.items():
            total[master] += copies * count
    print(f"clock cells: {top_name} drives its clock nets from {sum(top.values())} cells of its own")

    # Share them by flavour, and list the masters
    flavours = collections.Counter()
    for master, count in total.items():
        flavour = FLAVOR.search(master)
        if not flavour:
            print(f"FAIL clock cells: {master} drives a clock net and is no standard cell")
            return 1
        flavours[flavour[1]] += count
    cells = sum(flavours.values())
    print(f"clock cells: {cells} in all, " + ", ".join(f"{flavour}VT {flavours[flavour]} ({100.0 * flavours[flavour] / cells:.1f}%)"
                                                     for flavour in ("R", "L", "SL")))
    for master, count in sorted(total.items(), key=lambda item: -item[1]):
        print(f"clock cells: {count:6d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
