# the trunk's first net loses its non-default rule, in a scratch copy of the database
read_db $::env(FINAL_BAD_SOURCE)
set net [[[[ord::get_db_block] findInst pad_core_clk.kit_cell] findITerm p2c] getNet]
$net setNonDefaultRule NULL
write_db $::env(FINAL_BAD_ODB)
