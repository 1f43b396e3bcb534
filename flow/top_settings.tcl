# LAYERS
# Signals stay on M2 to M7 and cross a slice only on M6 and M7. The clock
# avoids the thin lower layers. M8 and M9 carry the supply mesh alone.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# CLOCK WIRES
# Clock wires are estimated on M5, whose resistance is far below the
# platform's default clock estimate.
set clock_wire_layer M5


# SPINE
# Width of the lane beside the station regions that holds the trunk and scan
# repeaters.
set repeater_lane 4.0
