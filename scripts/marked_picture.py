"""Picture of a placement: every cell of a DEF as its outline, the cells of one name prefix in red.

Run with a Python that has the klayout module:
  marked_picture.py --def FINAL.def --lef A.lef [--lef B.lef ...] --prefix spare_ --png OUT.png
                 [--area X0 Y0 X1 Y1] [--width PIXELS]
The area is in microns; without it the whole die is drawn.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(lefs):
    """Width and height in microns of every macro in the LEF files."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Name, master, x and y in database units, the DEF's units per micron and its die."""
    units = None
    die = None
    cells = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            else:
                match = placed.match(line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(3)),
                                  int(match.group(4)), match.group(5)))
    if units is None or die is None:
        sys.exit("marked_picture: %s has no units or die area" % path)
    return cells, units, die


def save_picture(layout, styles, png, width, area=None):
    """Colour the layers of a layout and save it as a PNG, the whole of it or an area in microns.

    Each style is (layer, colour, dither pattern), the layer a number of datatype 0.
    """
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for layer, color, pattern in styles:
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@1" % layer
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    if area:
        x0, y0, x1, y1 = area
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    else:
        view.zoom_fit()
    box = view.box()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--area", nargs=4, type=float)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells, units, die = read_components(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("cell", "macro", "marked"), 1)}
    counts = {"cell": 0, "macro": 0, "marked": 0}
    missing = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "marked" if name.startswith(args.prefix) else ("macro" if width > 10 and height > 10 else "cell")
        if kind == "cell" and master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        top.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        counts[kind] += 1
    if missing:
        sys.exit("marked_picture: no LEF size for %s" % ", ".join(sorted(missing)))
    if counts["marked"] == 0:
        sys.exit("marked_picture: no cell named %s* in %s" % (args.prefix, args.def_file))
    top.shapes(layout.layer(4, 0)).insert(db.Box(*die))

    styles = [(1, "#9aa4b1", 0), (2, "#3b5b8c", 1), (3, "#d01010", 0), (4, "#000000", 1)]
    save_picture(layout, styles, args.png, args.width, args.area)
    print("marked_picture: %d cells, %d macros and %d cells named %s* in %s" % (
        counts["cell"], counts["macro"], counts["marked"], args.prefix, args.png))


if __name__ == "__main__":
    main()
