# GDS stream of a routed DEF

import sys

import pya

# Read the DEF with the platform's layer map and the given LEFs
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream_gds: {def_file} holds no cell {design}")
print(f"read {def_file}")

# Empty the LEF views of the cells and blocks, keeping the vias, and read their layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, options)
    print(f"read {gds}")

# Keep only what the design uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Stop on any used cell without a layout, but for the named black boxes
allowed = black_boxes.split()
missing = []
for cell in result.each_cell():
    if cell.name != design and cell.is_empty():
        if cell.name in allowed:
            print(f"black box {cell.name}")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"stream_gds: no layout for {', '.join(sorted(missing))}")

result.write(out_file)
print(f"wrote {out_file}: {result.cells()} cells")
