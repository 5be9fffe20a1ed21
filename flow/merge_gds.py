# GDS of a routed level: the DEF's wires and pins, with the platform's cell layouts kept as instances.
# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=D -rd top_cell=T -rd lef_files="L ..." -rd gds_files="G ..."
#   -rd layer_file=LYT -rd black_boxes="NAME ..." -rd gds_file=OUT [-rd block_gds_files="G ..."]
# The LEF paths are given whole, because the technology file's own LEF paths count from the DEF's folder and a
# DEF read elsewhere would lose its vias with only a warning. Cells named in black_boxes have no layout and stay empty.
# A hardened block's GDS (block_gds_files) fills the cell of its top cell's name. Its library cells are the
# platform's own, and its other cells (vias, black boxes) are added beside the level's, renamed where names clash.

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
drawn_before = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
for gds in gds_files.split():
    layout.read(gds)
library_names = {cell.name for cell in layout.each_cell() if not cell.is_empty()} - drawn_before

# Hardened blocks, each as its own GDS cell
for block_gds in globals().get("block_gds_files", "").split():
    block = pya.Layout()
    block.read(block_gds)
    for block_top in block.top_cells():
        target = layout.cell(block_top.name)
        if target is None or target.cell_index() == top.cell_index():
            sys.exit(f"{block_gds}: the level has no block cell {block_top.name}")
        mapping = {block_top.cell_index(): target.cell_index()}
        for index in block_top.called_cells():
            name = block.cell(index).name
            if name in library_names:
                mapping[index] = layout.cell(name).cell_index()
            else:
                mapping[index] = layout.create_cell(name).cell_index()
        layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
        for index, target_index in mapping.items():
            source = block.cell(index)
            if source.name in library_names and index != block_top.cell_index():
                continue
            target_cell = layout.cell(target_index)
            for layer, target_layer in layers.items():
                target_cell.shapes(target_layer).insert(source.shapes(layer))
            for instance in source.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping[array.cell_index]
                target_cell.insert(array)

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
