import os
import sys

import klayout.db as db

layouts_in, layouts_out, *hardened = sys.argv[1:]

with open(layouts_in) as handle:
    lines = handle.read().splitlines()

# the kit's cells that the top's own layouts already hold
kit_names = set()
for line in lines:
    kind, path = line.split()
    if kind == "gds":
        kit = db.Layout()
        kit.read(path)
        kit_names.update(cell.name for cell in kit.each_cell())

# each hardened block's layout with those cells emptied, since reading both would add their
# shapes twice (the stream merges cells of the same name)
folder = os.path.dirname(os.path.abspath(layouts_out))
for lef, gds in zip(hardened[0::2], hardened[1::2]):
    layout = db.Layout()
    layout.read(gds)
    emptied = 0
    for cell in layout.each_cell():
        if cell.name in kit_names:
            cell.clear()
            emptied += 1
    copy = os.path.join(folder, os.path.splitext(os.path.basename(lef))[0] + ".gds")
    layout.write(copy)
    lines += [f"lef {os.path.abspath(lef)}", f"gds {copy}"]
    print(f"{copy}: {emptied} cells of the kit emptied")

with open(layouts_out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
