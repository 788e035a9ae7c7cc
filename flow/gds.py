import re
import sys

import pya

# Variables come from klayout -rd: def_file, lyt, lefs, cell_gds, allow_empty, out.

# READ THE ROUTED DEF
# Masters become empty cells here and take their layouts from the kit's GDS
# below. The LEF paths are given in full, because a technology file's own
# LEF paths count from the DEF's folder and the vias would be lost.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MERGE THE CELL LAYOUTS
filled = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name in filled or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# CELLS WITHOUT A LAYOUT
# The kit's fakeram and fakeregfile macros have no GDS, so they stay as
# empty cells under their own names and count as black boxes.
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used - filled if layout.cell(name).is_empty())
empty = [name for name in missing if re.fullmatch(allow_empty, name)]
unknown = [name for name in missing if name not in empty]
for name in empty:
    print(f"empty cell {name}")
if unknown:
    print("no layout for " + ", ".join(unknown))
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {len(used)} masters, {len(filled)} from the cell GDS, {len(empty)} empty")
