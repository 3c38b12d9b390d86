set corners {slow fast}
source flow/setup.tcl
read_db $build/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set cts [dict get $settings cts]
set route [dict get $settings route]
set_routing_layers -signal [join [dict get $route signal_layers] -] -clock [join [dict get $route clock_layers] -]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement

# one clock inverter beside each falling-edge flop
# The 20 Q capture flops of adc_clk sit behind shared inverters, whose branches the tree builder
# does not balance against the rest. With an inverter of their own they arrive 1.1 ns after the
# other adc_clk registers instead of 1.6 ns.
repair_clock_inverters

# clock trees of core_clk, adc_clk and spi_sclk
estimate_parasitics -placement
source flow/clock_tree.tcl

# The tree builder can give a root buffer more loads than the kit's fanout limit of 8 (the spi_sclk
# root drove 16 leaf buffers). Such a net's loads are split by position into groups of at most 8,
# each behind a buffer of its own, so every load gains the same one stage.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $members {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
      set name "clksplit_${group}_[$net getName]"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins -location $location \
        -buffer_name $name -net_name "${name}_net"
    }
    puts "clock net [$net getName]: [llength $loads] loads split into $groups groups"
    incr split
  }
  return $split
}
split_clock_fanout [dict get $cts cluster_size]

# legal positions for the tree's buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew > $build/cts_skew.txt

# port budgets from the built tree
set ::clock_tree_built 1
source constraints/func.sdc
step_time constraints

# setup and hold repair with the slow and fast corners loaded
source flow/buffer_chains.tcl
set setup_margin [dict get $cts setup_margin]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_buffer_chains $setup_margin
step_time repair_setup
repair_timing -hold -hold_margin [dict get $cts hold_margin]
step_time repair_hold

# Legalizing the hold buffers moves cells by up to 120 um, so the setup paths are sized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
detailed_placement
check_placement -verbose
estimate_parasitics -placement
step_time detailed_placement

# trunk of core_clk at double width and spacing
# The rule is set after repair, which is known to stop with ODB-0445 on nets that carry one.
# The nets of the first levels from the pad are found by walking the tree's buffers down from the
# pad's core-side pin.
set tech [[ord::get_db] getTech]
set trunk_widths {}
set trunk_spacings {}
foreach layer [dict get $route clock_layers] {
  set tech_layer [$tech findLayer $layer]
  lappend trunk_widths $layer [expr {2 * [ord::dbu_to_microns [$tech_layer getWidth]]}]
  lappend trunk_spacings $layer [expr {2 * [ord::dbu_to_microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
set block [ord::get_db_block]
set level_nets [list [[[$block findInst pad_core_clk.kit_cell] findITerm p2c] getNet]]
set trunk_nets {}
for {set level 0} {$level < [dict get $cts trunk_levels]} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend next_nets [[$inst findITerm X] getNet]
      }
    }
  }
  set level_nets $next_nets
}
foreach net_name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net_name
}
puts "core_clk trunk at double width and spacing: [join $trunk_nets {, }]"

write_db $build/cts.odb

# reports
set report $build/cts_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
