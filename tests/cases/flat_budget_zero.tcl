# Gives psum_* a late budget of 0 ps in a copy of the slice's constraints,
# which the budget check must refuse.
set file [open $::env(FLAT_SLICE_SDC)]
set text [read $file]
close $file
if {![regsub -line {^set psum_output_max .*$} $text "set psum_output_max 0" text]} {
  error "flat_budget_zero: no psum_output_max in $::env(FLAT_SLICE_SDC)"
}
set ::env(FLAT_SLICE_SDC) $report_dir/flat_budget_zero.sdc
set file [open $::env(FLAT_SLICE_SDC) w]
puts -nonewline $file $text
close $file
