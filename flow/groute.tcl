set corners {slow fast}
source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set route [dict get $settings route]
set_routing_layers -signal [join [dict get $route signal_layers] -] -clock [join [dict get $route clock_layers] -]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# capacity kept free on each layer
# Metal2 takes most of the pin access, and crowding it slows detailed routing more than any other layer.
dict for {layer adjustment} [dict get $route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
step_time pin_access
global_route -congestion_report_file $build/groute_congestion.rpt -congestion_iterations 100 -verbose
step_time global_route

# electrical repair on the global route's wires, then a fresh global route
# Fanout buffers sized at placement drive the routed wires of the reset and BIST nets with slews of 2 to 3 ns.
# repair_design mends them on the global route's parasitics. Repair with incremental routing is left out: it made
# no step in 20 minutes at 790 endpoints, and stopped with GRT-0228 in a trial.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set test_pins [get_ports {test_mode scan_en bist_en}]
unset_case_analysis $test_pins
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_pins
step_time repair_design

# setup on the global route's parasitics, by sizing and pin swaps alone
# Up to the clock tree, setup is repaired on placement estimates. In run rc8 the clock tree stage ended at -0.18 ns
# and the first reading on the global route at -2.06 ns, with fanout buffers of sg13g2_buf_1 driving 0.28 pF of
# routed wire on the worst paths; nothing repaired setup again before the detailed route (-1.29 ns). Without new
# buffers the global route stays valid for the repair; the legalization and the second global route below take
# the new sizes.
set groute [dict get $settings groute]
repair_timing -setup -setup_margin [dict get $groute setup_margin] -repair_tns 100 -skip_buffering -skip_buffer_removal
report_worst_slack -max
step_time repair_setup

# hold on the global route's parasitics, the shift paths into the scan data pins included
# The tree's wires lengthen once routed, and hold at the fast corner fell from +0.04 ns after the tree to
# -0.34 ns here, mostly between neighbours of a scan chain.
set cts [dict get $settings cts]
repair_timing -hold -hold_margin [dict get $cts hold_margin]
step_time repair_hold
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/groute_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
step_time global_route_again

# antenna diodes, then the changed nets routed again
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/groute_antennas.txt
step_time repair_antennas

write_db $build/groute.odb
write_guides $build/groute.guide

# reports, and the estimate's parasitics for the clock tree's check
estimate_parasitics -global_routing -spef_file $build/groute.spef
set report $build/groute_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
