# Swaps every top tap for the kit's tap with filler, a cell that the slice
# does not use, which the top floorplan check must refuse.
s/ TAPCELL_ASAP7_75t_R / TAPCELL_WITH_FILLER_ASAP7_75t_R /
