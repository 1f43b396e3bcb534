# Drops the op0_valid pin group from a slice timing view, which the view
# check must refuse.
/^    pin("op0_valid") {$/,/^    }$/d
