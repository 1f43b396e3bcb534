# Leaves out the parasitics of u_slice_r3, which the flat timing's
# annotation check must refuse.
dict unset slice_spefs u_slice_r3
