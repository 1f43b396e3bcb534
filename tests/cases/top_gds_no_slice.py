import sys

import klayout.db as db

# Writes the top's GDS with the slice cell emptied, as the top's last stage
# leaves it when the slice's GDS is missing. The view check must refuse it.
layout = db.Layout()
layout.read(sys.argv[1])
slice_cell = layout.cell("map_slice")
slice_cell.prune_subcells()
slice_cell.clear_shapes()
layout.write(sys.argv[2])
