# Slice layout put into the top's GDS
# The top's stream leaves each slice an empty cell. Reading the slice's GDS
# over it with cells overwritten fills that cell and keeps one copy of every
# library cell that both files hold.

import sys

import pya

layout = pya.Layout()
layout.read(top_gds)
top = layout.top_cell()

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block_gds, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("merge: top cells after the merge: " + " ".join(tops))
    sys.exit(1)
block_cell = layout.cell(block)
if block_cell is None or block_cell.is_empty():
    print("merge: no layout for " + block)
    sys.exit(1)

# Without timestamps the same layout gives the same file, which sign-off
# matches by its hash from one level to the next.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("merge: %s, %d cells, %s from %s" % (gds_file, layout.cells(), block, block_gds))
