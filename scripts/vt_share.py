#!/usr/bin/env python3
# SLVT share of the routed top

import argparse
import collections
import re
import sys
from pathlib import Path

COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", re.S | re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
DESIGN = re.compile(r"^\s*DESIGN\s+(\S+)\s*;", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """Design name and component count by master of a DEF, held against the count it declares."""
    text = Path(path).read_text()
    design = DESIGN.search(text)
    section = COMPONENTS.search(text)
    if not design or not section:
        raise ValueError(f"{path}: no DESIGN or COMPONENTS section")
    found = COMPONENT.findall(section[2])
    if len(found) != int(section[1]):
        raise ValueError(f"{path}: COMPONENTS declares {section[1]} components and {len(found)} were read")
    return design[1], collections.Counter(master for _, master in found)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances in a routed top and its hardened blocks.")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("top", help="the top's routed DEF")
    parser.add_argument("blocks", nargs="+", help="the routed DEF of each hardened block that the top places")
    options = parser.parse_args()

    # Read the top and each block
    try:
        top_name, top = read_def(options.top)
        blocks = dict(read_def(path) for path in options.blocks)
    except (OSError, ValueError) as error:
        print(f"FAIL vt share: {error}")
        return 1
    print(f"vt share: {options.top} ({top_name}), {sum(top.values())} components")

    # Count every block's cells once for each copy that the top places
    total = collections.Counter()
    for master, count in top.items():
        if master in blocks:
            print(f"vt share: {count} copies of {master}, {sum(blocks[master].values())} components each")
            for block_master, block_count in blocks[master].items():
                total[block_master] += count * block_count
        else:
            total[master] += count
    unplaced = [name for name in blocks if name not in top]
    if unplaced:
        print(f"FAIL vt share: the top places no {unplaced}")
        return 1

    # Share each flavor among the logic cells, and among all instances with fill, decap and taps
    logic = collections.Counter()
    every = collections.Counter()
    macros = 0
    for master, count in total.items():
        flavor = FLAVOR.search(master)
        if not flavor:
            macros += count
            continue
        every[flavor[1]] += count
        if not PHYSICAL_ONLY.match(master):
            logic[flavor[1]] += count
    if not logic:
        print("FAIL vt share: no standard cell found")
        return 1
    for label, counts in (("logic cells", logic), ("all cells with fill, decap and taps", every)):
        cells = sum(counts.values())
        shares = ", ".join(f"{flavor}VT {counts[flavor]} ({100.0 * counts[flavor] / cells:.1f}%)"
                           for flavor in ("R", "L", "SL"))
        print(f"vt share: {label}: {cells}, {shares}")
    print(f"vt share: {macros} macros left out")

    # Judge the logic cells, whose share fill does not dilute
    share = 100.0 * logic["SL"] / sum(logic.values())
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"{verdict} vt share: SLVT {share:.1f}% of {sum(logic.values())} logic cells at the routed top, "
          f"limit {options.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
