#!/usr/bin/env python3
# Constraint tables by edge

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

# The writer gives two decimals, so a shortfall up to this is its rounding
ROUNDING_PS = 0.01

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
OTHER_CHECKS = re.compile(r"setup|hold|recovery|removal|skew")
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}

TOKEN = re.compile(r'(?P<skip>\s+|\\\n|/\*.*?\*/|//[^\n]*)|(?P<string>"[^"]*")|(?P<mark>[{}();:,])'
                   r'|(?P<word>[^\s{}();:,"\\]+)', re.S)


class ViewError(Exception):
    pass


class Group:
    """A Liberty group with its simple attributes, its complex ones with the spans of their
    quoted arguments, and its inner groups."""

    def __init__(self, kind, arguments):
        self.kind = kind
        self.name = arguments[0] if arguments else ""
        self.attributes = {}
        self.complex = {}
        self.children = []


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read the {what} {path}: {getattr(error, 'strerror', None) or error}")


def tokens_of(text, path):
    """(kind, text, start, end) of every token, without blanks and comments."""
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path} line {line}: unreadable Liberty at '{text[position:position + 20]}'")
        if match.lastgroup != "skip":
            found.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return found


def parse_liberty(text, path):
    tokens = tokens_of(text, path)
    position = 0

    def peek():
        return tokens[position][1] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: a Liberty group is not closed")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            line = text.count("\n", 0, token[2]) + 1
            raise ViewError(f"{path} line {line}: '{expected}' expected, '{token[1]}' found")
        position += 1
        return token

    def arguments():
        found = []
        take("(")
        while peek() != ")":
            token = take()
            if token[1] != ",":
                found.append(token)
        take(")")
        return found

    def group(kind, arguments_found):
        current = Group(kind, [token[1].strip('"') for token in arguments_found])
        while True:
            key = take()
            if key[1] == "}":
                return current
            if key[0] != "word":
                line = text.count("\n", 0, key[2]) + 1
                raise ViewError(f"{path} line {line}: unreadable Liberty at '{key[1]}'")
            following = peek()
            if following == ":":
                take(":")
                value = []
                while peek() != ";":
                    value.append(take()[1])
                take(";")
                current.attributes[key[1]] = " ".join(value).strip('"')
            elif following == "(":
                found = arguments()
                if peek() == "{":
                    take("{")
                    current.children.append(group(key[1], found))
                else:
                    if peek() == ";":
                        take(";")
                    current.complex[key[1]] = found
            else:
                line = text.count("\n", 0, key[2]) + 1
                raise ViewError(f"{path} line {line}: unreadable Liberty at '{key[1]} {following}'")

    if len(tokens) < 5 or tokens[0][1] != "library":
        raise ViewError(f"{path} does not begin with a library group")
    position = 1
    found = arguments()
    take("{")
    library = group("library", found)
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def numbers(token, path):
    try:
        return [float(value) for value in re.split(r"[,\s]+", token[1].strip('"').strip()) if value]
    except ValueError:
        raise ViewError(f"{path}: unreadable numbers {token[1][:40]}")


class Table:
    """A constraint table: its variables, indexes, rows and the tokens that hold the rows."""

    def __init__(self, group, templates, path, where):
        if group.name not in templates:
            raise ViewError(f"{path}: {where} uses the table template '{group.name}', which is not defined")
        self.variables, indexes = templates[group.name]
        self.indexes = [numbers(group.complex[f"index_{axis + 1}"][0], path) if f"index_{axis + 1}" in group.complex
                        else index for axis, index in enumerate(indexes)]
        self.strings = group.complex.get("values", [])
        self.rows = [numbers(token, path) for token in self.strings]
        shape = [len(index) for index in self.indexes]
        if len(shape) < 2:
            fits = len(self.rows) == 1 and [len(self.rows[0])] == (shape or [1])
        else:
            fits = len(self.rows) == shape[0] and all(len(row) == shape[1] for row in self.rows)
        if not self.rows or not fits:
            raise ViewError(f"{path}: the values of {where} do not fit the indexes of template {group.name}")

    def at(self, point):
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
    return values[left] + (at - index[left]) / (index[right] - index[left]) * (values[right] - values[left])


def templates_of(library, path):
    templates = {"scalar": ([], [])}
    for child in library.children:
        if child.kind == "lu_table_template":
            variables = [child.attributes[key] for key in ("variable_1", "variable_2") if key in child.attributes]
            indexes = [numbers(child.complex[f"index_{axis + 1}"][0], path) for axis in range(len(variables))
                       if f"index_{axis + 1}" in child.complex]
            if not variables or len(indexes) != len(variables):
                raise ViewError(f"{path}: table template {child.name} has no variables or misses an index")
            templates[child.name] = (variables, indexes)
    return templates


def pins_of(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def constraint_tables(library, design, path):
    """{(check, port, edge, related pin): Table} of the design's setup and hold checks."""
    cells = [child for child in library.children if child.kind == "cell" and child.name == design]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells {design}")
    templates = templates_of(library, path)
    tables = {}
    for pin in pins_of(cells[0]):
        for timing in (child for child in pin.children if child.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind not in CHECKS and OTHER_CHECKS.search(kind):
                raise ViewError(f"{path}: pin {pin.name} has a {kind} check, which this step does not raise")
            if kind not in CHECKS:
                continue
            for table in timing.children:
                if table.kind not in TABLES:
                    continue
                key = (CHECKS[kind], pin.name, TABLES[table.kind], related)
                if key in tables:
                    raise ViewError(f"{path}: pin {pin.name} has two {kind} {table.kind} tables on {related}")
                tables[key] = Table(table, templates, path, f"the {kind} {table.kind} of {pin.name}")
    if not tables:
        raise ViewError(f"{path}: the cell {design} has no setup or hold check")
    return tables


def session_figures(path, design, corner):
    """{(check, port, edge, related pin): (picoseconds, end)} and {port: (rise slew, fall slew)}."""
    lines = read_text(path, "port checks").splitlines()
    if not lines or lines[0] != f"# port checks of {design} at {corner}":
        raise ViewError(f"{path} does not begin with '# port checks of {design} at {corner}'")
    figures = {}
    slews = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if len(words) == 4 and words[0] == "slew":
                slews[words[1]] = (float(words[2]), float(words[3]))
            elif len(words) == 6 and words[0] in ("setup", "hold") and words[2] in ("rise", "fall"):
                figures[tuple(words[:4])] = (float(words[4]), words[5])
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{path} line {number} is unreadable: {line[:80]}")
    if not figures:
        raise ViewError(f"{path} holds no port checks")
    return figures, slews


def decimal(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def raised_text(text, raises):
    """The Liberty text with each raised table's values moved up by its shift, all else as written."""
    edits = []
    for table, shift in raises:
        for token, row in zip(table.strings, table.rows):
            edits.append((token[2], token[3], '"' + ",".join(decimal(value + shift) for value in row) + '"'))
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces += [text[position:start], replacement]
        position = end
    return "".join(pieces) + text[position:]


def main():
    parser = argparse.ArgumentParser(description="Raise each setup and hold table of a timing view that falls "
                                     "short of the worst path of its edge, as the view's own session times it.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True, help="the timing view as written")
    parser.add_argument("--checks", required=True, help="the session's worst setup and hold of each port and edge")
    parser.add_argument("--out", required=True, help="the timing view to write")
    options = parser.parse_args()

    try:
        text = read_text(options.liberty, "timing view")
        library = parse_liberty(text, options.liberty)
        if library.name != f"{options.design}_{options.corner}":
            raise ViewError(f"{options.liberty} is library {library.name}, not {options.design}_{options.corner}")
        tables = constraint_tables(library, options.design, options.liberty)
        figures, slews = session_figures(options.checks, options.design, options.corner)
        print(f"constraints: {len(tables)} tables in {options.liberty}, {len(figures)} figures in {options.checks}")

        # Match every table to a figure of the session
        faults = [f"the session times the {check} {edge} of {port} on {related}, which the view lacks"
                  for check, port, edge, related in sorted(set(figures) - set(tables))]
        faults += [f"the view has a {check} {edge} table of {port} on {related}, which the session did not time"
                   for check, port, edge, related in sorted(set(tables) - set(figures))]
        if faults:
            raise ViewError(f"the view and the session differ in {len(faults)} arcs: " + "; ".join(faults[:5]))

        # Raise each table that falls short of its figure at the session's slews
        raises = []
        for key in sorted(tables):
            check, port, edge, related = key
            table = tables[key]
            if port not in slews or related not in slews:
                raise ViewError(f"{options.checks} gives no slew of {port if port not in slews else related}")
            point = {"related_pin_transition": slews[related][0],
                     "constrained_pin_transition": slews[port][0 if edge == "rise" else 1]}
            unknown = [variable for variable in table.variables if variable not in point]
            if unknown:
                raise ViewError(f"the {check} {edge} table of {port} has the variable {unknown[0]}, "
                                f"which this step does not fill")
            written = table.at(point)
            figure, end = figures[key]
            if figure - written > ROUNDING_PS:
                shift = math.ceil((figure - written) * 100) / 100
                raises.append((table, shift))
                print(f"raised the {check} {edge} table of {port} on {related} by {shift:.2f} ps: "
                      f"{written:.2f} ps written, {figure:.2f} ps through {end}")
    except ViewError as error:
        print(f"FAIL constraints: {error}")
        return 1

    # Write the view, which is the writer's own where nothing is raised
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    staging = out.with_name(out.name + ".new")
    staging.write_text(raised_text(text, raises))
    staging.rename(out)
    largest = max((shift for _, shift in raises), default=0.0)
    print(f"constraints: wrote {out}, {len(raises)} of {len(tables)} tables raised, "
          f"by at most {largest:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
