# INVERTER PAIR
# Two spare inverters of cluster spare_north06 put into the D net of bank 5's
# operand register, bit 11, which keeps the function.
use spare_north06_inv0
use spare_north06_inv1
new_net metal_dry_slice_inverted
new_net metal_dry_slice_restored
connect spare_north06_inv0 A _12503_
connect spare_north06_inv0 Y metal_dry_slice_inverted
connect spare_north06_inv1 A metal_dry_slice_inverted
connect spare_north06_inv1 Y metal_dry_slice_restored
move_load {g_bank\[5\].u_bank.data_operand\[11\]$_SDFF_PP0_} D _12503_ metal_dry_slice_restored
