import sys

import klayout.db as db

# Writes the top's GDS with one of its eight slice placements removed. The
# view check must refuse it.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
slice_index = layout.cell("map_slice").cell_index()
placement = next(instance for instance in top.each_inst() if instance.cell_index == slice_index)
placement.delete()
layout.write(sys.argv[2])
