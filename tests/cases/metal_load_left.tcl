# The slice's inverter pair, with its input on another register's D net, so
# that the operand register's old D net keeps no load and its driver would
# have to go. The metal ECO stage must stop on that net.
use spare_north06_inv0
use spare_north06_inv1
new_net metal_fault_inverted
new_net metal_fault_restored
connect spare_north06_inv0 A _12493_
connect spare_north06_inv0 Y metal_fault_inverted
connect spare_north06_inv1 A metal_fault_inverted
connect spare_north06_inv1 Y metal_fault_restored
move_load {g_bank\[5\].u_bank.data_operand\[11\]$_SDFF_PP0_} D _12503_ metal_fault_restored
