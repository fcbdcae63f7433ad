#!/usr/bin/env python3
"""Compare an ECO'd DEF with its start, layer by layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def sections(path):
    """Return the DEF's lines by section, with the header's lines under HEADER."""
    found = defaultdict(list)
    current = "HEADER"
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS|BLOCKAGES|ROWS|TRACKS|GCELLGRID)\b", stripped)
            if match and not stripped.startswith("END"):
                current = match.group(1)
                continue
            if stripped.startswith("END ") and stripped[4:].strip() == current:
                current = "HEADER"
                continue
            found[current].append(stripped)
    return found


def statements(lines):
    """Join a section's lines into statements that begin with '-' and end with ';'."""
    text = " ".join(lines)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


def via_layers(lef_paths, def_vias):
    """Map each via name to its layers, from the technology LEF and the DEF's own vias."""
    layers = {}
    for path in lef_paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    current = words[1]
                    layers[current] = []
                elif current and len(words) >= 2 and words[0] == "LAYER":
                    layers[current].append(words[1])
                elif current and words[:1] == ["END"] and words[1:2] == [current]:
                    current = None
    for statement in statements(def_vias):
        words = statement.split()
        name = words[0]
        found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if found:
            layers[name] = list(found[0])
        else:
            layers[name] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)))
    return layers


def wire_shapes(statement, vias):
    """Return the net's name, its pins and its routing shapes as (layer, shape) pairs."""
    name = statement.split()[0]
    parts = re.split(r"\s\+\s", " " + statement)
    pins = []
    shapes = []
    first = parts[0].split()
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(first[1:])))
    for part in parts[1:]:
        words = part.split()
        if not words or words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", part[len(words[0]):])
        index = 0
        layer = None
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                layer = None
                point = None
                index += 1
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and layer is not None:
                    ends = tuple(sorted([point, (x, y)]))
                    shapes.append((layer, ("wire",) + ends))
                elif layer is not None:
                    shapes.append((layer, ("point", x, y)))
                point = (x, y)
                index = end + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
                shapes.append((layer, ("rect",) + box))
                index += 7
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                index += 1 if token == "TAPER" else 2
            elif token == "VIRTUAL":
                index += 1
                point = None
            elif layer is None:
                layer = token
                index += 1
                if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    index += 1
            elif token in vias:
                for via_layer in vias[token]:
                    shapes.append((via_layer, ("via", token) + point))
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise ValueError(f"net {name}: unread routing word '{token}'")
    return name, pins, shapes


def nets(lines, vias):
    found = {}
    for statement in statements(lines):
        name, pins, shapes = wire_shapes(statement, vias)
        found[name] = (pins, shapes)
    return found


def components(lines):
    found = {}
    for statement in statements(lines):
        words = statement.split()
        found[words[0]] = " ".join(words[1:])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the ECO'd layout")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias")
    parser.add_argument("--changed", required=True, help="nets that the ECO changes, one a line")
    parser.add_argument("--report", required=True, help="where the comparison is written")
    args = parser.parse_args()

    print(f"comparing {args.final} with {args.start}")
    start = sections(args.start)
    final = sections(args.final)
    vias = via_layers(args.lef, start["VIAS"])
    vias.update(via_layers([], final["VIAS"]))
    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    failures = []
    lines = []

    # Cells, pins and the supply grid must be those of the start
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "ROWS", "TRACKS", "BLOCKAGES"):
        if section == "COMPONENTS":
            before = components(start[section])
            after = components(final[section])
            differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
            if differing:
                failures.append(f"{len(differing)} cells differ, first {differing[0]}")
            lines.append(f"cells: {len(after)}, {len(differing)} differ from the start")
        elif start[section] != final[section]:
            failures.append(f"section {section} differs")
            lines.append(f"{section.lower()}: differs")
        else:
            lines.append(f"{section.lower()}: unchanged")

    # Nets: connections and wires
    before = nets(start["NETS"], vias)
    after = nets(final["NETS"], vias)
    rewired = sorted(name for name in set(before) | set(after)
                     if name not in before or name not in after or before[name][0] != after[name][0])
    rerouted = sorted(name for name in set(before) | set(after)
                      if Counter(before.get(name, ([], []))[1]) != Counter(after.get(name, ([], []))[1]))
    outside = [name for name in sorted(set(rewired) | set(rerouted)) if name not in changed]
    lines.append(f"nets: {len(after)}, {len(rewired)} with changed connections, {len(rerouted)} with changed wires")
    lines.append(f"changed set of the ECO: {len(changed)} nets, of which {len(set(rerouted) & changed)} rerouted")
    for name in sorted(set(rewired) | set(rerouted)):
        marks = ("connections " if name in rewired else "") + ("wires" if name in rerouted else "")
        lines.append(f"  {name:32s} {marks.strip()}{'' if name in changed else '  OUTSIDE THE CHANGED SET'}")
    if outside:
        failures.append(f"{len(outside)} nets outside the changed set differ, first {outside[0]}")
    missing = sorted(changed - set(after))
    if missing:
        failures.append(f"{len(missing)} nets of the changed set are not in the final DEF, first {missing[0]}")

    # Shapes of each layer, over every net
    layer_before = defaultdict(Counter)
    layer_after = defaultdict(Counter)
    for table, counts in ((before, layer_before), (after, layer_after)):
        for name, (pins, shapes) in table.items():
            for layer, shape in shapes:
                counts[layer][(name,) + shape] += 1
    lines.append("")
    lines.append(f"{'layer':8s} {'start':>9s} {'final':>9s} {'removed':>8s} {'added':>8s}  verdict")
    differing_layers = []
    for layer in sorted(set(layer_before) | set(layer_after), key=lambda name: (name[0], int(re.sub(r'\D', '', name) or 0))):
        removed = sum((layer_before[layer] - layer_after[layer]).values())
        added = sum((layer_after[layer] - layer_before[layer]).values())
        verdict = "changed" if removed or added else "unchanged"
        if verdict == "changed":
            differing_layers.append(layer)
        lines.append(f"{layer:8s} {sum(layer_before[layer].values()):9d} {sum(layer_after[layer].values()):9d} "
                     f"{removed:8d} {added:8d}  {verdict}")
    lines.append("")
    lines.append("layers whose shapes differ: " + (" ".join(differing_layers) or "none"))

    with open(args.report, "w") as handle:
        handle.write(f"Layer comparison of {args.final} with {args.start}\n")
        handle.write("Written by scripts/compare_layers.py\n\n")
        handle.write("\n".join(lines) + "\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        handle.write("FAIL layer comparison\n" if failures else "PASS layer comparison\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL layer comparison" if failures else "PASS layer comparison")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
