# GDS of a routed level: the DEF's wires and pins, with the platform's cell layouts kept as instances.
# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=D -rd top_cell=T -rd lef_files="L ..." -rd gds_files="G ..."
#   -rd layer_file=LYT -rd black_boxes="NAME ..." -rd gds_file=OUT
# The LEF paths are given whole, because the technology file's own LEF paths count from the DEF's folder and a
# DEF read elsewhere would lose its vias with only a warning. Cells named in black_boxes have no layout and stay empty.

import sys

import pya

# Layer map and LEF/DEF options of the platform
technology = pya.Technology()
technology.load(layer_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"no top cell {top_cell} in {def_file}")

# Cell views from the LEF are emptied, so that the cell layouts fill them; via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Platform cell layouts
for gds in gds_files.split():
    layout.read(gds)

# Top cell and its own cells alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_cell)
merged_top.copy_tree(top)

# Every instanced cell has a layout, except the black boxes
black_box_names = set(black_boxes.split())
faults = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() and cell.name not in black_box_names:
        faults.append(cell.name)
    if cell.parent_cells() == 0:
        faults.append(f"{cell.name} (not instanced)")
if faults:
    sys.exit("cells without a layout: " + ", ".join(sorted(faults)))

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell()) - 1} cells under {top_cell}")
