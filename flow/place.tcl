source flow/setup.tcl
read_db $build/pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set place [dict get $settings place]
set route [dict get $settings route]
set_routing_layers -signal [join [dict get $route signal_layers] -] -clock [join [dict get $route clock_layers] -]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# synthesis buffers go, so that repair builds every high-fanout net as a tree
remove_buffers

# global placement
# Timing-driven placement stays off, since the scan flops are stitched only after it.
set timing_driven [expr {[dict get $place timing_driven] ? "-timing_driven" : ""}]
global_placement -density [dict get $place density] -skip_io {*}$timing_driven
step_time global_placement

# The channel regions of the floorplan have served global placement; their members are kept to their
# channels, and other cells out of them, before each legalization (flow/channels.tcl).
source flow/channels.tcl
channel_take_regions
channel_report global_placement

source flow/scan_stitch.tcl
step_time scan_stitch
estimate_parasitics -placement

# electrical repair and legal positions
# Repair leaves a net alone while case analysis holds it constant, so the test and BIST pins are
# freed for it: their nets switch in the other modes and reach thousands of pins.
set test_pins [get_ports {test_mode scan_en bist_en}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
step_time repair_design
channel_legalize repair_design
estimate_parasitics -placement

# setup repair at the slow corner, with the constraints' derates and uncertainty
set setup_margin [dict get $place setup_margin]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step_time repair_timing

source flow/buffer_chains.tcl
remove_buffer_chains $setup_margin
step_time repair_timing_again

# Fanout buffers that the first electrical repair placed far from their loads leave slew
# violations at the SRAM pins' 0.6 ns limit, which a second pass mends.
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
step_time repair_design_again
if {[channel_legalize repair_design_again] > 0} {
  error "cells of other units lie inside a channel after detailed placement"
}
check_placement -verbose
estimate_parasitics -placement

step_time detailed_placement
write_db $build/place.odb
write_def $build/place.def

# reports
set report $build/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt
check_setup -verbose > $build/place_check_setup.txt
puts [read [open $build/place_check_setup.txt]]
report_worst_slack -max
report_tns
report_design_area
step_time reports
