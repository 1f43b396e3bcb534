# Moves op0_valid of the slice's abstract from the west edge to the north
# edge, still on M4, which the view check must refuse.
/^  PIN op0_valid$/,/^  END op0_valid$/s/RECT .*;/RECT  60.012 68.18 60.036 68.58 ;/
