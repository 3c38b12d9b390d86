# the routed database with the wires of the core clock root's net taken away
read_db $::env(FLOW_BUILD)/eco.odb
set pad_net [[[[ord::get_db_block] findInst pad_core_clk.kit_cell] findITerm p2c] getNet]
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    set net [[[$iterm getInst] findITerm X] getNet]
  }
}
puts "wires of [$net getName] taken away"
odb::dbWire_destroy [$net getWire]
write_db $::env(FLOW_BUILD)/route_opens_bad.odb
