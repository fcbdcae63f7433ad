"""Picture of an ECO'd layout: cell outlines, the spare cells, the used spares and the changed wires.

Run with a Python that has the klayout module:
  eco_picture.py --def FINAL.def --lef TECH.lef --lef A.lef [...] --cells USED.txt --nets NETS.txt
                 --png OUT.png [--area X0 Y0 X1 Y1] [--width PIXELS]
The area is in microns; without it the whole die is drawn.
"""
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_layers import nets, sections, via_layers  # noqa: E402
from marked_picture import read_components, read_sizes, save_picture  # noqa: E402


def names(path):
    with open(path) as handle:
        found = {line.strip() for line in handle if line.strip()}
    if not found:
        sys.exit(f"eco_picture: {path} names nothing")
    return found


def outline(shapes, box, width):
    """Draw a box's edges alone, as four thin boxes."""
    shapes.insert(db.Box(box.left, box.bottom, box.right, box.bottom + width))
    shapes.insert(db.Box(box.left, box.top - width, box.right, box.top))
    shapes.insert(db.Box(box.left, box.bottom, box.left + width, box.top))
    shapes.insert(db.Box(box.right - width, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="the spare cells that the ECO used")
    parser.add_argument("--nets", required=True, help="the nets that the ECO changed")
    parser.add_argument("--png", required=True)
    parser.add_argument("--area", nargs=4, type=float)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    used = names(args.cells)
    changed = names(args.nets)
    sizes = read_sizes(args.lef)
    cells, units, die = read_components(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    kinds = ("cell", "macro", "spare", "used", "wire", "die")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
    counts = dict.fromkeys(kinds, 0)

    # Draw the cells, the spares and the used spares
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in used:
            kind = "used"
        elif name.startswith("spare_"):
            kind = "spare"
        elif width > 10 and height > 10:
            kind = "macro"
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        else:
            kind = "cell"
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if kind == "macro":
            outline(top.shapes(layers[kind]), box, round(0.3 * units))
        else:
            top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    missing = used - {name for name, *_ in cells}
    if missing:
        sys.exit(f"eco_picture: {len(missing)} used spares are not in {args.def_file}, first {sorted(missing)[0]}")

    # Draw the changed nets' wires as thin boxes
    found = sections(args.def_file)
    wires = nets(found["NETS"], via_layers(args.lef, found["VIAS"]))
    half = round(0.03 * units)
    for name in changed:
        if name not in wires:
            sys.exit(f"eco_picture: net {name} is not in {args.def_file}")
        for layer, shape in wires[name][1]:
            if shape[0] == "wire" and layer.startswith("M"):
                (x0, y0), (x1, y1) = shape[1], shape[2]
                top.shapes(layers["wire"]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                         max(x0, x1) + half, max(y0, y1) + half))
                counts["wire"] += 1
    outline(top.shapes(layers["die"]), db.Box(*die), round(0.3 * units))

    # Colour the layers and save the picture
    styles = {"cell": "#c3c9d1", "macro": "#3b5b8c", "spare": "#f0b060", "wire": "#1060e0", "used": "#d01010",
              "die": "#202020"}
    save_picture(layout, [(kinds.index(kind) + 1, color, 0) for kind, color in styles.items()], args.png,
                 args.width, args.area)
    print(f"eco_picture: {counts['cell']} cells, {counts['spare']} unused and {counts['used']} used spares, "
          f"{counts['wire']} wire segments of {len(changed)} changed nets in {args.png}")


if __name__ == "__main__":
    main()
