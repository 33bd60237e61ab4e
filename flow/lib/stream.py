import sys

import klayout.db as db

design, def_file, files_list, map_file, gds_file = sys.argv[1:]

lef_files = []
gds_files = []
with open(files_list) as handle:
    for line in handle:
        kind, path = line.split()
        (lef_files if kind == "lef" else gds_files).append(path)

# the DEF's wires and vias on the kit's layers, with cells read from the LEF as outlines only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the LEF abstracts are emptied and replaced by the kit's cell layouts; the DEF's own vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# only the design's tree is written, and a placed cell without a layout stops the stream (some
# of the memories' own subcells are empty in the kit's layout, so only the placed ones count)
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
placed = {output.cell(index) for index in output_top.each_child_cell()}
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit("cells outside the design: " + " ".join(sorted(orphans)))
output.write(gds_file)
print(f"{gds_file}: {output.cells()} cells, top {design}")
