# Creates an inverter through the database, which a metal-only change may
# not do. The metal ECO stage must stop on a command that is no edit command.
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster INVx2_ASAP7_75t_L] metal_extra
