# GDS of a routed level: the DEF with each cell's own layout put in

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths in the options count from the DEF's folder, and a LEF that is not
# found costs the vias with only a warning, so they are made absolute here.
lefs = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the libraries
# The DEF reader draws each library cell from its LEF abstract. Those cells
# are emptied and filled from the cell GDS, so that the stream carries the
# real layout and no abstract shapes.
macros = set()
for lef in lefs:
    with open(lef) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))

for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

# Cells without a layout
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        missing.append(cell.name)
if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Unused library cells stay out of the file.
used = set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in used and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

# Without timestamps the same layout gives the same file, which sign-off
# matches by its hash from one level to the next.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("stream: %s, %d cells, top %s" % (gds_file, layout.cells(), top.name))
