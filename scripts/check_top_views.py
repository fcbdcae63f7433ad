#!/usr/bin/env python3
# Top view check

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

# A view's arc may differ from the flat figure by the larger of a floor and a share of the figure.
# The view is written in a session that times each lane by the lane's own view, where the flat run
# reads its netlist and parasitics, so the scan paths into and out of the lanes also carry the lane
# view's error. The tables are interpolated linearly at the flat run's slews and loads.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.01

EDGES = ("west", "east", "south", "north")
LIBERTY_CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise ViewError(f"cannot read the {what} {path}: {error.strerror}")


# LEF abstract

def lef_macro(path, design):
    """(width, height, {pin: (direction, use, {(layer, box)})}) of one macro, in nanometres."""
    text = re.sub(r"#[^\n]*", " ", read_text(path, "LEF"))
    statements = iter(text.replace(";", " ; ").split())
    found = None
    for token in statements:
        if token == "MACRO" and next(statements, None) == design:
            found = parse_macro(statements, path, design)
    if found is None:
        raise ViewError(f"{path} holds no MACRO {design}")
    return found


def nanometres(token, path):
    try:
        return round(float(token) * 1000)
    except ValueError:
        raise ViewError(f"{path}: '{token}' is no number")


def parse_macro(tokens, path, design):
    size = None
    pins = {}
    for token in tokens:
        if token == "SIZE":
            width, by, height = next(tokens), next(tokens), next(tokens)
            if by != "BY":
                raise ViewError(f"{path}: SIZE of {design} is not 'W BY H'")
            size = (nanometres(width, path), nanometres(height, path))
        elif token == "PIN":
            name = next(tokens)
            pins[name] = parse_pin(tokens, path, name)
        elif token == "OBS":
            for inner in tokens:
                if inner == "END":
                    break
        elif token == "END":
            if next(tokens, None) != design:
                raise ViewError(f"{path}: MACRO {design} ends out of place")
            if size is None:
                raise ViewError(f"{path}: MACRO {design} has no SIZE")
            return size[0], size[1], pins
    raise ViewError(f"{path}: MACRO {design} has no end")


def parse_pin(tokens, path, name):
    direction = use = None
    shapes = set()
    for token in tokens:
        if token == "DIRECTION":
            direction = next(tokens)
        elif token == "USE":
            use = next(tokens)
        elif token == "PORT":
            shapes |= parse_port(tokens, path, name)
        elif token == "END":
            if next(tokens, None) != name:
                raise ViewError(f"{path}: pin {name} ends out of place")
            if direction is None or not shapes:
                raise ViewError(f"{path}: pin {name} has no direction or no shape")
            return direction, use or "SIGNAL", shapes
    raise ViewError(f"{path}: pin {name} has no end")


def parse_port(tokens, path, name):
    shapes = set()
    layer = None
    for token in tokens:
        if token == "LAYER":
            layer = next(tokens)
        elif token == "RECT":
            values = [next(tokens) for _ in range(4)]
            if layer is None:
                raise ViewError(f"{path}: a shape of pin {name} has no layer")
            shapes.add((layer, normal_box(tuple(nanometres(value, path) for value in values))))
        elif token in ("POLYGON", "VIA"):
            raise ViewError(f"{path}: pin {name} has a {token}, which this check does not read")
        elif token == "END":
            return shapes
    raise ViewError(f"{path}: a port of pin {name} has no end")


def normal_box(box):
    x1, y1, x2, y2 = box
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# Routed DEF

def def_pins(path, design):
    """(width, height, {pin: (direction, use, {(layer, box)})}) of the routed layout, in nanometres."""
    units = die = None
    section = []
    inside = False
    try:
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and words[1] != design:
                    raise ViewError(f"{path} is the layout of {words[1]}, not {design}")
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "PINS":
                    inside = True
                elif words[:2] == ["END", "PINS"]:
                    break
                elif inside:
                    section.append(line)
            else:
                raise ViewError(f"{path} has no complete PINS section")
    except OSError as error:
        raise ViewError(f"cannot read the layout {path}: {error.strerror}")
    if units is None or die is None or len(die) != 4:
        raise ViewError(f"{path} gives no UNITS or no rectangular DIEAREA")
    scale = 1000 / units
    pins = {}
    for statement in " ".join(section).split(";"):
        if statement.strip():
            name, pin = parse_def_pin(statement.split(), path, scale, die[:2])
            pins[name] = pin
    return round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale), pins


def parse_def_pin(words, path, scale, origin):
    if words[0] != "-":
        raise ViewError(f"{path}: unreadable pin statement '{' '.join(words[:6])}'")
    name = words[1]
    direction = None
    use = "SIGNAL"
    shapes = set()
    port = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ViewError(f"{path}: pin {name}: unexpected '{word}'")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            value = words[index]
            index += 1
            if key == "DIRECTION":
                direction = value
            elif key == "USE":
                use = value
        elif key in ("SPECIAL", "PORT"):
            if key == "PORT" and port:
                raise ViewError(f"{path}: pin {name} has a port without a location")
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] != "(":
                index += 2
            numbers = [words[index + 1], words[index + 2], words[index + 5], words[index + 6]]
            if words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise ViewError(f"{path}: pin {name}: unreadable LAYER rectangle")
            port.append((layer, [int(number) for number in numbers]))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 4]
            if orientation not in ORIENTATIONS:
                raise ViewError(f"{path}: pin {name}: unknown orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port:
                corners = [turn(x1, y1), turn(x2, y2)]
                box = [corners[0][0] + x - origin[0], corners[0][1] + y - origin[1],
                       corners[1][0] + x - origin[0], corners[1][1] + y - origin[1]]
                shapes.add((layer, normal_box(tuple(round(value * scale) for value in box))))
            port = []
            index += 5
        else:
            raise ViewError(f"{path}: pin {name}: '+ {key}' is not read by this check")
    if port or not shapes or direction is None:
        raise ViewError(f"{path}: pin {name} has no direction, no shape or a shape without a location")
    return name, (direction, use, shapes)


def edge_of(shapes, width, height):
    """The die edge that a signal pin's shapes touch, or None."""
    touched = set()
    for _, (x1, y1, x2, y2) in shapes:
        touched.update(edge for edge, hit in zip(EDGES, (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)) if hit)
    return touched.pop() if len(touched) == 1 else None


def microns(box):
    return "(" + " ".join(f"{value / 1000:.3f}" for value in box) + ")"


def check_pins(lef_path, def_path, design):
    """Failures of the abstract against the routed layout, and a summary."""
    lef_width, lef_height, lef = lef_macro(lef_path, design)
    width, height, routed = def_pins(def_path, design)
    failures = []
    if (lef_width, lef_height) != (width, height):
        failures.append(f"the abstract is {lef_width / 1000:.3f} by {lef_height / 1000:.3f} um, "
                        f"the routed die {width / 1000:.3f} by {height / 1000:.3f} um")
    for name in sorted(set(routed) - set(lef)):
        failures.append(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(lef) - set(routed)):
        failures.append(f"pin {name} of the abstract is not in the layout")
    edges = dict.fromkeys(EDGES, 0)
    supplies = 0
    for name in sorted(set(lef) & set(routed)):
        lef_direction, lef_use, lef_shapes = lef[name]
        direction, use, shapes = routed[name]
        if (lef_direction, lef_use) != (direction, use):
            failures.append(f"pin {name} is {lef_direction} {lef_use} in the abstract, {direction} {use} in the layout")
        if lef_shapes != shapes:
            missing = sorted(shapes - lef_shapes)
            extra = sorted(lef_shapes - shapes)
            shown = [f"layout {layer} {microns(box)}" for layer, box in missing[:2]]
            shown += [f"abstract {layer} {microns(box)}" for layer, box in extra[:2]]
            failures.append(f"pin {name}: {len(missing)} shapes of the layout and {len(extra)} of the abstract "
                            f"differ: {', '.join(shown)}")
        if use in ("POWER", "GROUND"):
            supplies += 1
            continue
        lef_edge = edge_of(lef_shapes, lef_width, lef_height)
        edge = edge_of(shapes, width, height)
        if lef_edge is None or lef_edge != edge:
            failures.append(f"pin {name} is on the {lef_edge or 'no'} edge in the abstract, "
                            f"the {edge or 'no'} edge in the layout")
        elif lef_edge:
            edges[lef_edge] += 1
    layers = sorted({layer for _, _, shapes in lef.values() for layer, _ in shapes})
    summary = (f"{len(lef)} pins, {supplies} of them supplies, signal pins by edge "
               f"{', '.join(f'{edge} {count}' for edge, count in edges.items())}, on {', '.join(layers)}")
    return failures, summary


# Liberty timing view

def liberty_groups(text, path):
    """The Liberty file as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return kind, name, attributes, children
            key = token
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                end = tokens.index(";", position)
                attributes[key] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, arguments[0] if arguments else ""))
                else:
                    attributes.setdefault(key, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ViewError(f"{path}: unreadable Liberty at '{' '.join(tokens[position:position + 4])}'")
        raise ViewError(f"{path}: a Liberty group is not closed")

    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
        raise ViewError(f"{path} does not begin with a library group")
    position = 5
    library = group("library", tokens[2])
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def numbers(values, path):
    try:
        return [float(value) for value in re.split(r"[,\s]+", values.strip()) if value]
    except ValueError:
        raise ViewError(f"{path}: unreadable numbers '{values[:40]}'")


class Table:
    """A lookup table of a timing group, with its template's variables."""

    def __init__(self, group, templates, path):
        _, template, attributes, _ = group
        variables, indexes = templates.get(template, ([], []))
        if template != "scalar" and template not in templates:
            raise ViewError(f"{path}: table template {template} is not defined")
        indexes = [numbers(attributes[f"index_{axis + 1}"][0], path) if f"index_{axis + 1}" in attributes else index
                   for axis, index in enumerate(indexes)]
        rows = [numbers(row, path) for row in attributes.get("values", [])]
        if not rows:
            raise ViewError(f"{path}: a table has no values")
        self.variables = variables
        self.indexes = indexes
        self.rows = rows if len(variables) == 2 else [sum(rows, [])]
        if len(variables) == 2 and (len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows)):
            raise ViewError(f"{path}: a table's values do not fit its indexes")

    def at(self, point):
        """The table's value at a point {variable: value}, interpolated and extrapolated linearly."""
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    left = right - 1
    share = (at - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


def liberty_arcs(path, design, corner):
    """{(check, port, edge, clock): (Table, the port's own capacitance)} of the design's cell."""
    library = liberty_groups(read_text(path, "Liberty"), path)
    if library[1] != f"{design}_{corner}":
        raise ViewError(f"{path} is library {library[1]}, not {design}_{corner}")
    templates = {}
    cell = None
    for kind, name, attributes, _ in library[3]:
        if kind == "lu_table_template":
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            indexes = [numbers(attributes[f"index_{axis + 1}"][0], path) for axis in range(len(variables))]
            templates[name] = (variables, indexes)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == design]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells {design}")
    arcs = {}
    for pin in pins_of(cells[0]):
        for _, _, attributes, tables in (child for child in pin[3] if child[0] == "timing"):
            clock = attributes.get("related_pin", "")
            kind = attributes.get("timing_type", "combinational")
            if kind in LIBERTY_CHECKS:
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
                check = LIBERTY_CHECKS[kind]
            elif kind == "rising_edge":
                names = {"rise": "cell_rise", "fall": "cell_fall"}
                check = "early" if "sdf_cond" in attributes else "late"
            elif kind in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            else:
                raise ViewError(f"{path}: pin {pin[1]} has a {kind} arc, which this check does not compare")
            for edge, table_name in names.items():
                found = [table for table in tables if table[0] == table_name]
                if len(found) != 1:
                    raise ViewError(f"{path}: the {kind} arc of {pin[1]} has {len(found)} {table_name} tables")
                key = (check, pin[1], edge, clock)
                if key in arcs:
                    raise ViewError(f"{path}: pin {pin[1]} has two {check} {edge} arcs on {clock}")
                arcs[key] = (Table(found[0], templates, path), float(pin[2].get("capacitance", 0.0)))
    return arcs


def pins_of(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins_of(child)


def flat_arcs(path, corner):
    """{(check, port, edge, clock): (picoseconds, far end)} and the slews and loads of the flat run."""
    arcs = {}
    slews = {}
    loads = {}
    clocks = {}
    text = read_text(path, "flat port timing")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        try:
            if words[0] == "clock" and len(words) == 5:
                clocks[words[1]] = words[2]
                slews[words[2]] = (float(words[3]), float(words[4]))
            elif words[0] == "slew" and len(words) == 4:
                slews[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "load" and len(words) == 3:
                loads[words[1]] = float(words[2])
            elif words[0] in ("setup", "hold", "late", "early") and len(words) == 6:
                check, port, edge, clock, value, end = words
                arcs[(check, port, edge, clocks[clock])] = (float(value), end)
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise ViewError(f"{path} line {number} is unreadable: {line[:80]}")
    if not arcs:
        raise ViewError(f"{path} holds no port arcs")
    if not text.startswith(f"# port timing of ") or f" flat at {corner}," not in text.splitlines()[0]:
        raise ViewError(f"{path} is not the flat port timing at {corner}")
    return arcs, slews, loads


def check_arcs(liberty_path, flat_path, design, corner):
    """Failures of one corner's timing view against the flat routed top, the count of arcs compared,
    and the largest gap as (gap, description)."""
    model = liberty_arcs(liberty_path, design, corner)
    flat, slews, loads = flat_arcs(flat_path, corner)
    failures = []
    for key in sorted(set(flat) - set(model)):
        failures.append(f"{corner}: the flat top has a {key[0]} {key[2]} arc of {key[1]} on {key[3]}, the view none")
    for key in sorted(set(model) - set(flat)):
        failures.append(f"{corner}: the view has a {key[0]} {key[2]} arc of {key[1]} on {key[3]}, the flat top none")
    largest = (0.0, "none")
    compared = sorted(set(model) & set(flat))
    for key in compared:
        check, port, edge, clock = key
        side = 0 if edge == "rise" else 1
        table, capacitance = model[key]
        try:
            if check in ("setup", "hold"):
                point = {"related_pin_transition": slews[clock][0], "constrained_pin_transition": slews[port][side]}
            else:
                point = {"input_net_transition": slews[clock][0], "total_output_net_capacitance": capacitance + loads[port]}
            value = table.at(point)
        except KeyError as missing:
            raise ViewError(f"{flat_path} gives no slew or load for {port} on {clock}, or the view's table has "
                            f"an axis {missing} that this check does not fill")
        figure, far_end = flat[key]
        gap = value - figure
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(figure))
        if math.isnan(value) or abs(gap) > allowed:
            failures.append(f"{corner}: {check} {edge} of {port} on {clock} is {value:.1f} ps in the view and "
                            f"{figure:.1f} ps flat (through {far_end}), {gap:+.1f} ps against {allowed:.1f} allowed")
        if abs(gap) > abs(largest[0]):
            largest = (gap, f"{check} {edge} of {port} on {clock} at {corner}")
    return failures, len(compared), largest


def main():
    parser = argparse.ArgumentParser(description="Hold the top's abstract and timing views to its routed layout.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--corner", action="append", default=[], metavar="CORNER=LIBERTY,FLAT",
                        help="a corner's timing view and the flat port timing of the routed top")
    options = parser.parse_args()
    if not options.corner:
        print("FAIL top views: no corner given")
        return 1

    failures = []
    counts = []
    largest = (0.0, "none")
    try:
        print(f"pins: {options.lef} against {options.def_file}")
        found, summary = check_pins(options.lef, options.def_file, options.design)
        failures += found
        print(f"pins: {summary}, {len(found)} faults")
        for entry in options.corner:
            corner, _, files = entry.partition("=")
            liberty_path, _, flat_path = files.partition(",")
            if not corner or not liberty_path or not flat_path:
                raise ViewError(f"'{entry}' is not CORNER=LIBERTY,FLAT")
            print(f"arcs: {liberty_path} against {flat_path}")
            found, compared, gap = check_arcs(liberty_path, flat_path, options.design, corner)
            failures += found
            counts.append(f"{compared} arcs at {corner}")
            if abs(gap[0]) >= abs(largest[0]):
                largest = gap
            print(f"arcs: {corner}: {compared} compared, largest gap {gap[0]:+.1f} ps ({gap[1]}), {len(found)} faults")
    except ViewError as error:
        print(f"FAIL top views: {error}")
        return 1
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    figures = (f"{summary.split(',')[0]}, {' and '.join(counts)}, largest gap {largest[0]:+.1f} ps ({largest[1]}), "
               f"allowed the larger of {TOLERANCE_PS:.0f} ps and {TOLERANCE_SHARE:.0%}")
    if failures:
        print(f"FAIL top views: {len(failures)} faults; {figures}")
        return 1
    print(f"PASS top views: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
