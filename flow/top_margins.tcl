# HOLD MARGINS
# Every hold check is repaired to 5 ps, since sign-off's extraction read a
# scan input 1 ps above zero where the flow read 3 ps. Hold into the slices
# gets 30 ps more, by a larger uncertainty on their clock pins than the
# SDC's 10 ps, because the slice views and flat timing differed by up to
# 27 ps on this kit. The scan inputs keep a hold check with scan_en held at
# 0, so the chains are repaired in the same pass.
set hold_margin 5
set slice_hold_margin 30
set_clock_uncertainty -hold [expr {10 + $slice_hold_margin}] [get_pins u_slice_*/clk]
