set corners {slow fast}
source flow/setup.tcl
read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set cts [dict get $settings cts]
set route [dict get $settings route]
set signal_layers [dict get $route signal_layers]
set_routing_layers -signal [join $signal_layers -] -clock [join [dict get $route clock_layers] -]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# timing on the routed wires
foreach corner $corners {
  read_spef -corner $corner $build/droute.spef
}
puts "before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# every cell as it stands, so that the nets of moved, resized and new cells can be found after repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# repair
# Unchanged cells are locked while the new and resized ones are legalized, so that only they move.
remove_fillers
global_route -start_incremental
source flow/buffer_chains.tcl
set test_pins [get_ports {test_mode scan_en bist_en}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin [dict get $cts setup_margin] -repair_tns 100
repair_timing -hold -hold_margin [dict get $cts hold_margin]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
step_time repair_timing

# the wires of every net that touches a changed cell are routed again
set touched {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "changed cells touch [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers end] \
  -drc_report_iter_step 10 -verbose 1
step_time detailed_route

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $build/eco_antennas.txt
write_db $build/eco.odb

# violations left by the router
set markers 0
set drc [open $build/eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "router violations $markers"

# timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set report $build/eco_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.txt
puts "after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
