# Margins of the 1.3 GHz grade's top: flow/top_margins.tcl with setup
# margins derived at 769 ps. Hold margins are those of release 1.0.
# HOLD MARGINS
# Every hold check is repaired to 5 ps, since sign-off's extraction read a
# scan input 1 ps above zero where the flow read 3 ps. Hold into the slices
# gets 50 ps of uncertainty on their clock pins in place of the SDC's 10 ps,
# because the slice views and flat timing differed by up to 27 ps on this
# kit. More does not serve the slice's early budgets: hold buffers added at
# FF take about three times their delay at SS, and with 80 ps the op lanes
# took 439 ps of their late budget of 380. The scan inputs keep a hold
# check with scan_en held at 0, so the chains are repaired in the same pass.
set hold_margin 5
set slice_hold_margin 50
set_clock_uncertainty -hold [expr {10 + $slice_hold_margin}] [get_pins u_slice_*/clk]

# BUDGET MARGINS
# The slice views give each port the time that the slice really needs, which
# is less than its budget, and repair would spend the difference. These setup
# margins make the top leave the grade's slices their budgets. They are
# derived again at 769 ps (Design review, DR-17): the 1.0 figures of 80 ps on
# the slices' clock pins and 130 ps on the pair sum registers would leave the
# pair add no way to meet the period. The pair sum registers may take the
# time that the grade's slice view leaves beyond the partial sum's budget of
# 520 ps. With 60 ps before the tree and 70 after it, the routed pair add
# took 538 ps in flat timing (run grade_top_i), so the margins are 25 ps
# more. On the slices' clock pins 30 ps keeps the scan inputs and outputs
# within their budgets. The engine's port budgets count from the clock pin
# of one register, which may be a pair sum register, and that pin keeps the
# SDC's uncertainty, so that the margin stays off the ports.
set slice_setup_margin 30
set pair_sum_setup_margin 85
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set pair_sum_setup_margin 95
}
set_clock_uncertainty -setup [expr {25 + $slice_setup_margin}] [get_pins u_slice_*/clk]
set port_reference [expr {[info exists outside] && [llength $outside] == 4 ? [get_full_name [lindex $outside 3]] : ""}]
set pair_sum_clocks {}
set pair_sum_registers 0
foreach register [all_registers -cells -edge_triggered] {
  if {[string match {*u_station.pair_sum_value*} [get_full_name $register]]} {
    incr pair_sum_registers
    set clock_pin [get_pins -of_objects $register -filter is_register_clock]
    if {[get_full_name $clock_pin] ne $port_reference} {
      lappend pair_sum_clocks $clock_pin
    }
  }
}
if {$pair_sum_registers != 4 * 64} {
  error "top margins: $pair_sum_registers pair sum registers found, 256 expected"
}
set_clock_uncertainty -setup [expr {25 + $pair_sum_setup_margin}] $pair_sum_clocks
