#!/usr/bin/env python3
# Bump feed points of the top

import argparse
import re
import sys
from pathlib import Path

SETTING = re.compile(r"^\s*set\s+(BUMP_\w+)\s+(\{[^}]*\}|\S+)\s*$", re.M)
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DIE = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", re.M)
SPECIAL = re.compile(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS\b", re.S | re.M)
NET = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)
STRIPE = re.compile(r"(M[89])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
BEGIN = "# Bump feed points, from scripts/bump_sources.py (make bump-sources); not edited by hand"
END = "# End of the bump feed points"


def read_plan(path):
    """Pitch, pad size and first pad of the bump plan, in um."""
    found = dict(SETTING.findall(Path(path).read_text()))
    missing = [name for name in ("BUMP_PITCH", "BUMP_SIZE", "BUMP_ORIGIN") if name not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    origin = found["BUMP_ORIGIN"].strip("{}").split()
    if len(origin) != 2:
        raise ValueError(f"{path}: BUMP_ORIGIN is not an x and a y")
    return float(found["BUMP_PITCH"]), float(found["BUMP_SIZE"]), tuple(map(float, origin))


def read_straps(path):
    """Die box and each supply net's use and M8 and M9 stripe boxes, in um."""
    text = Path(path).read_text()
    units, die, special = UNITS.search(text), DIE.search(text), SPECIAL.search(text)
    if not units or not die or not special:
        raise ValueError(f"{path}: no UNITS, DIEAREA or SPECIALNETS section")
    scale = float(units[1])
    nets = {}
    for name, body in NET.findall(special[1]):
        use = re.search(r"\+\s+USE\s+(POWER|GROUND)", body)
        if not use:
            continue
        boxes = {"M8": [], "M9": []}
        for layer, width, x1, y1, x2, y2 in STRIPE.findall(body):
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            half = int(width) / 2
            left, right = sorted((int(x1), int(x2)))
            low, high = sorted((int(y1), int(y2)))
            if left == right:
                left, right = left - half, right + half
            else:
                low, high = low - half, high + half
            boxes[layer].append(tuple(value / scale for value in (left, low, right, high)))
        nets[name] = (use[1], boxes)
    return tuple(int(value) / scale for value in die.groups()), nets


def pads_of(die, pitch, size, origin):
    """Centre and column and row of every pad that fits on the die."""
    pads = []
    column, x = 0, origin[0]
    while x + size / 2 <= die[2] + 1e-6:
        row, y = 0, origin[1]
        while y + size / 2 <= die[3] + 1e-6:
            pads.append((x, y, column, row))
            row, y = row + 1, y + pitch
        column, x = column + 1, x + pitch
    return pads


def crossings(pad, size, boxes):
    """Centres of the crossings of vertical M9 and horizontal M8 stripes that lie wholly under the pad."""
    half = size / 2 + 1e-6
    left, low, right, high = pad[0] - half, pad[1] - half, pad[0] + half, pad[1] + half
    upright = [box for box in boxes["M9"] if left <= box[0] and box[2] <= right and box[1] <= low and high <= box[3]]
    across = [box for box in boxes["M8"] if low <= box[1] and box[3] <= high and box[0] <= left and right <= box[2]]
    return sorted(((m9[0] + m9[2]) / 2, (m8[1] + m8[3]) / 2) for m9 in upright for m8 in across)


def toml_block(points):
    """The [power] table with the feed points of each net."""
    lines = [BEGIN, "[power]"]
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(found), 4):
            lines.append("  " + " ".join(f'["M9", {x:.3f}, {y:.3f}],' for x, y in found[start:start + 4]))
        lines[-1] = lines[-1].rstrip(",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def write_toml(path, block):
    """Replace the generated table in a configuration, or add it at the end."""
    text = Path(path).read_text()
    if BEGIN in text:
        if END not in text:
            raise ValueError(f"{path}: the bump feed points have no end line")
        head, rest = text.split(BEGIN, 1)
        text = head + block + rest.split(END, 1)[1].lstrip("\n")
    elif re.search(r"^\[power\]", text, re.M):
        raise ValueError(f"{path}: holds a [power] table that this script did not write")
    else:
        text = text.rstrip("\n") + "\n\n" + block
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Feed points of the top's supplies at the bumps, from its routed straps.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--settings", required=True, help="the top's layout settings with the bump plan")
    parser.add_argument("--toml", help="sign-off configuration to write the table into; printed if not given")
    options = parser.parse_args()

    # Read the plan and the straps
    try:
        pitch, size, origin = read_plan(options.settings)
        die, nets = read_straps(options.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL bump sources: {error}")
        return 1
    power = [name for name, (use, _) in nets.items() if use == "POWER"]
    ground = [name for name, (use, _) in nets.items() if use == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        print(f"FAIL bump sources: wanted one power and one ground net, found {power} and {ground}")
        return 1
    print(f"bump sources: {options.def_file}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{size:g} um pads every {pitch:g} um from ({origin[0]:g}, {origin[1]:g})")

    # Lay out the pads, the power net at the first and the nets alternating along both axes
    pads = pads_of(die, pitch, size, origin)
    if not pads or origin[0] - size / 2 < die[0] or origin[1] - size / 2 < die[1]:
        print("FAIL bump sources: the first pad does not lie on the die")
        return 1
    columns, rows = max(pad[2] for pad in pads) + 1, max(pad[3] for pad in pads) + 1
    print(f"bump sources: {columns} columns and {rows} rows, {len(pads)} pads")

    # Feed each pad's net at the strap crossings under it
    points = {power[0]: [], ground[0]: []}
    failed = 0
    for x, y, column, row in pads:
        net = power[0] if (column + row) % 2 == 0 else ground[0]
        found = crossings((x, y), size, nets[net][1])
        if not found:
            print(f"miss: no {net} M8 and M9 crossing under the pad at ({x:.3f}, {y:.3f})")
            failed += 1
        points[net] += found
    if failed:
        print(f"FAIL bump sources: {failed} of {len(pads)} pads have no crossing of their net's straps under them")
        return 1
    for net, found in points.items():
        count = sum(1 for x, y, column, row in pads if (net == power[0]) == ((column + row) % 2 == 0))
        print(f"bump sources: {net}, {count} pads, {len(found)} points, {len(found) / count:.1f} a pad")

    # Write the table
    block = toml_block(points)
    if options.toml:
        try:
            write_toml(options.toml, block)
        except (OSError, ValueError) as error:
            print(f"FAIL bump sources: {error}")
            return 1
        print(f"PASS bump sources: wrote the [power] table of {options.toml}")
    else:
        sys.stdout.write(block)
        print("PASS bump sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
