#!/usr/bin/env python3
# Excluded cell count

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function", "task",
            "always", "initial", "generate", "endgenerate", "genvar", "integer"}
INSTANCE = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", re.S | re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def verilog_masters(text):
    """Instance counts by master in a structural Verilog netlist, and the modules it defines."""
    code = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", code))
    if not modules:
        raise ValueError("no module in the netlist")
    masters = collections.Counter()
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", code, flags=re.S):
        header = body.find(";")
        for master, _ in INSTANCE.findall(body[header:]):
            if master not in KEYWORDS:
                masters[master] += 1
    return masters, modules


def def_masters(text):
    """Component counts by master in a DEF, held against the count that the DEF declares."""
    section = COMPONENTS.search(text)
    if not section:
        raise ValueError("no COMPONENTS section in the DEF")
    found = COMPONENT.findall(section[2])
    if len(found) != int(section[1]):
        raise ValueError(f"COMPONENTS declares {section[1]} components and {len(found)} were read")
    return collections.Counter(master for _, master in found), set()


def main():
    parser = argparse.ArgumentParser(description="Count excluded cells in Verilog netlists and DEF files.")
    parser.add_argument("--excluded", default="build/cells/excluded.txt", help="the generated list, one cell a line")
    parser.add_argument("files", nargs="+", help="netlists (.v) or placed or routed layouts (.def), plain or gzipped")
    options = parser.parse_args()

    # Read the generated list
    try:
        excluded = set(Path(options.excluded).read_text().split())
    except OSError as error:
        print(f"count_excluded: FAIL: cannot read the excluded list: {error}")
        return 2
    if not excluded:
        print(f"count_excluded: FAIL: the excluded list {options.excluded} is empty")
        return 2
    print(f"count_excluded: {len(excluded)} excluded cells in {options.excluded}")

    # Count each file
    status = 0
    for name in options.files:
        path = Path(name)
        try:
            text = read_text(path)
            if not text.strip():
                raise ValueError("the file is empty")
            is_def = re.sub(r"\.gz$", "", path.name).endswith(".def")
            masters, modules = def_masters(text) if is_def else verilog_masters(text)
        except (OSError, ValueError, EOFError) as error:
            print(f"count_excluded: FAIL: {name}: {error}")
            status = max(status, 2)
            continue
        cells = sum(count for master, count in masters.items() if master not in modules)
        if not cells:
            print(f"count_excluded: FAIL: {name}: no cell instances, so nothing was counted")
            status = max(status, 2)
            continue
        bad = {master: count for master, count in masters.items() if master in excluded}
        print(f"count_excluded: {name}: {cells} instances, {sum(bad.values())} excluded")
        for master, count in sorted(bad.items(), key=lambda item: (-item[1], item[0])):
            print(f"count_excluded:   {count:7d} {master}")
        if bad:
            status = max(status, 1)
    print("count_excluded: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
