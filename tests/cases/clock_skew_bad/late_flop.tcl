# one register flop clocked through four delay cells, in a scratch copy of a database with its tree
set corners {slow}
source flow/setup.tcl
read_db $::env(CLOCK_BAD_SOURCE)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match core.registers.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [sta::find_net [[$clock_pin getNet] getName]] \
    -load_pins [sta::find_pin [$clock_pin getName]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name late_clock -net_name late_clock_net
}
puts "[$flop getName] clocked through four delay cells"
write_db $::env(CLOCK_BAD_ODB)
