#!/usr/bin/env python3
# Excluded cell list

import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>\d*p\d+|\d+)(?P<suffix>[A-Za-z]*)_ASAP7_75t_(?P<flavour>R|L|SL)$")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
SEQUENTIAL = re.compile(r"\b(?:ff|ff_bank|latch|latch_bank)\s*\(|\bclock_gating_integrated_cell\s*:")
FILLERS = ("FILLER", "DECAP")
THREE_BY_THREE = {"AO333", "AOI333", "OA333", "OAI333"}
NO_SCAN_TWIN = {("DFFHQ", "4")}


def fail(message):
    print(f"cell_list: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)


def liberty_cells(path):
    """{cell: kind} of one Liberty file, where kind is 'sequential' for flops, latches and clock gates."""
    text = read_text(path)
    if text.count("{") != text.count("}"):
        fail(f"{path}: unbalanced braces, the file is cut or malformed")
    starts = list(CELL.finditer(text))
    cells = {}
    for start, end in zip(starts, starts[1:] + [None]):
        body = text[start.end():end.start() if end else len(text)]
        cells[start[1]] = "sequential" if SEQUENTIAL.search(body) else "logic"
    return cells


def rules_for(cell, kind):
    """The exclusion rules that hold for one cell, or None for a name that follows no known form."""
    name = CELL_NAME.match(cell)
    if not name:
        return None
    base, drive, flavour = name["base"], name["drive"], name["flavour"]
    if base.startswith(FILLERS):
        return []
    found = []
    if "p" in drive:
        found.append("fractional_drive")
    if base in THREE_BY_THREE:
        found.append("three_legs_of_three")
    if flavour == "SL" and kind == "sequential":
        found.append("slvt_sequential")
    if (base, drive) in NO_SCAN_TWIN:
        found.append("no_scan_twin")
    return found


def main():
    parser = argparse.ArgumentParser(description="Derive the excluded ASAP7 cells from the installed Liberty files.")
    parser.add_argument("--lib-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS), choices=list(FLAVOURS))
    parser.add_argument("--out-dir", default="build/cells")
    options = parser.parse_args()

    # Find the Liberty files of the flavours in use
    lib_dir = Path(options.lib_dir)
    if not lib_dir.is_dir():
        fail(f"no Liberty folder at {lib_dir}")
    files = []
    for flavour in options.flavours:
        found = sorted(path for path in lib_dir.glob(f"asap7sc7p5t_*_{flavour}_*.lib*") if path.suffix in (".lib", ".gz"))
        if not found:
            fail(f"no {flavour} Liberty files in {lib_dir}")
        files += [(flavour, path) for path in found]
    print(f"cell_list: reading {len(files)} Liberty files from {lib_dir}")

    # Collect every cell with its kind
    kinds = {}
    for flavour, path in files:
        cells = liberty_cells(path)
        if not cells:
            fail(f"{path}: no cells found")
        for cell, kind in cells.items():
            if not cell.endswith(f"_ASAP7_75t_{FLAVOURS[flavour]}"):
                fail(f"{path}: cell {cell} does not belong to the {flavour} flavour")
            if kinds.get(cell, kind) != kind:
                fail(f"{cell} is sequential in one corner's file and not in another")
            kinds[cell] = kind
    print(f"cell_list: {len(kinds)} cells in {', '.join(options.flavours)}")

    # Apply the rules
    excluded, counts, unknown = {}, collections.Counter(), []
    for cell in sorted(kinds):
        rules = rules_for(cell, kinds[cell])
        if rules is None:
            unknown.append(cell)
        elif rules:
            excluded[cell] = rules
            counts.update(rules)
    if unknown:
        fail(f"cell names of no known form: {', '.join(unknown[:10])}")
    for rule in ("fractional_drive", "three_legs_of_three", "slvt_sequential", "no_scan_twin"):
        print(f"cell_list: {rule}: {counts[rule]} cells")
    print(f"cell_list: {len(excluded)} excluded, {len(kinds) - len(excluded)} allowed")

    # Write the list, the rules behind it and the dont-use patterns
    out_dir = Path(options.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    # The excluded list holds the yield review's rules alone; DFFHQx4 is only kept out of synthesis
    reviewed = [cell for cell, rules in excluded.items() if set(rules) - {"no_scan_twin"}]
    (out_dir / "excluded.txt").write_text("".join(f"{cell}\n" for cell in reviewed))
    (out_dir / "excluded.tsv").write_text("cell\trules\n" + "".join(f"{cell}\t{','.join(rules)}\n" for cell, rules in excluded.items()))
    (out_dir / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in excluded))
    print(f"cell_list: wrote {out_dir}/excluded.txt, excluded.tsv and dont_use.txt")


if __name__ == "__main__":
    main()
