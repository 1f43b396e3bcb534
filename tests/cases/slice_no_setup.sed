# Turns the setup arc of op1_valid in a slice timing view into a
# non-sequential one, which leaves the input without setup to clk. The view
# check must refuse it.
/^    pin("op1_valid") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : non_seq_setup_rising;/
