# INVERTER PAIR
# Two SLVT spare inverters of control cluster spare_ctrl15 put into the D net
# of index unit 1's stage-2 status register, bit 0, which keeps the function.
use spare_ctrl15_inv_sl0
use spare_ctrl15_inv_sl1
new_net metal_dry_top_inverted
new_net metal_dry_top_restored
connect spare_ctrl15_inv_sl0 A _07343_
connect spare_ctrl15_inv_sl0 Y metal_dry_top_inverted
connect spare_ctrl15_inv_sl1 A metal_dry_top_inverted
connect spare_ctrl15_inv_sl1 Y metal_dry_top_restored
move_load {g_port\[1\].u_index.op_status\[0\]$_DFF_P_} D _07343_ metal_dry_top_restored

# SPARE FLIP-FLOP
# The flop of control cluster spare_ctrl16 takes the D net of the status
# register's bit 1 in place of its tie. Its QN stays on its scan chain, so
# the function and the chains keep their order.
use spare_ctrl16_flop
connect spare_ctrl16_flop D _07344_
