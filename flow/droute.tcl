set corners {slow fast}
source flow/setup.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set route [dict get $settings route]
set signal_layers [dict get $route signal_layers]
set_routing_layers -signal [join $signal_layers -] -clock [join [dict get $route clock_layers] -]

# core_clk trunk wired on Metal4 and Metal5 and held while the rest is routed
source flow/trunk.tcl
hold_trunk

# filler cells before routing, so that the router sees the rows full
# Decap cells break the kit's Metal1 spacing rule beside some cells, so the rows get plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
step_time filler_placement
detailed_route -output_drc $build/droute_drc.rpt -output_maze $build/droute_maze.log \
  -drc_report_iter_step 10 -verbose 1
step_time detailed_route

# antenna repair on the routed wires
# The router's own wiring breaks the rule on some long nets that passed after global routing. Each round
# takes the fill out, places diodes by the nets at fault, fills again and routes the changed nets again.
# repair_antennas reports success whether or not it placed a diode, so the rounds stop when the count of diodes
# stays the same
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

for {set round 0} {$round < 3} {incr round} {
  remove_fillers
  set diodes [count_diodes]
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  if {[count_diodes] == $diodes} {
    break
  }
  detailed_route -output_drc $build/droute_drc.rpt -output_maze $build/droute_maze.log \
    -drc_report_iter_step 10 -verbose 1
  step_time "antenna round [expr {$round + 1}]"
}

release_trunk
check_antennas -report_file $build/droute_antennas.txt
write_db $build/droute.odb

# violations left by the router
set markers 0
set drc [open $build/droute_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "router violations $markers"

# timing on the extracted wires
# Extraction drops the router's patches from the database, so it runs after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/droute.spef
foreach corner $corners {
  read_spef -corner $corner $build/droute.spef
}
step_time extraction
set report $build/droute_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/droute_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
