#!/usr/bin/env python3
# Excluded cell plant
# deliberate test bug: swaps one RVT flop of a netlist for its SLVT twin, which the cell list excludes

import re
import sys
from pathlib import Path

KEPT = "DFFHQNx1_ASAP7_75t_R"
PLANTED = "DFFHQNx1_ASAP7_75t_SL"


def main():
    if len(sys.argv) != 2:
        print("plant_excluded_cell: usage: plant_excluded_cell.py NETLIST (a path relative to the project)")
        return 2
    netlist = Path(sys.argv[1])

    # Refuse a path that reaches outside the project's copy, so the real build is never touched
    root = Path.cwd().resolve()
    if netlist.is_absolute() or not netlist.resolve().is_relative_to(root):
        print(f"plant_excluded_cell: FAIL: {netlist} lies outside {root}; run this in a copy of the project")
        return 2

    # Swap the first flop
    text = netlist.read_text()
    planted, count = re.subn(rf"^(\s*){KEPT}(\s)", rf"\g<1>{PLANTED}\g<2>", text, count=1, flags=re.M)
    if count != 1:
        print(f"plant_excluded_cell: FAIL: no {KEPT} instance in {netlist}")
        return 2
    netlist.write_text(planted)
    print(f"plant_excluded_cell: {netlist}: one {KEPT} is now {PLANTED}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
