# Uses a bank register as if it were a spare. The metal ECO stage must stop
# on a cell that is no spare.
use {g_bank\[0\].u_bank.old_value\[0\]$_DFF_P_}
