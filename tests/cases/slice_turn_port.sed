# Gives res0_valid of the slice's abstract the direction of an input, which
# the view check must refuse.
/^  PIN res0_valid$/,/^  END res0_valid$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
