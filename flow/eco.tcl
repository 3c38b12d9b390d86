# ECO on the routed database: electrical, setup and hold repair on the extracted wires, and the clock nets
# that the route left open routed again
set corners {slow fast}
source flow/setup.tcl
read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set cts [dict get $settings cts]
set eco [dict get $settings eco]

# hold budgets of the sample and SPI inputs in scan mode
# In scan mode the capture flops of these inputs are clocked through the clock muxes and the core clock's tree,
# later than adc_clk and spi_sclk reach them, while the tester drives the pins to the same hold budget. Hold is
# repaired here against that later clock, so that one repair serves both modes.
set sample_ports [get_ports {adc_a_data[*] adc_b_data[*]}]
set sample_hold [expr {-[dict get $eco scan_hold adc_clk]}]
set_input_delay -min $sample_hold -clock adc_clk $sample_ports
set_input_delay -min $sample_hold -clock adc_clk -clock_fall -add_delay $sample_ports
set_input_delay -min [expr {-[dict get $eco scan_hold spi_sclk]}] -clock spi_sclk [get_ports {spi_mosi spi_cs_n}]

set route [dict get $settings route]
set signal_layers [dict get $route signal_layers]
set_routing_layers -signal [join $signal_layers -] -clock [join [dict get $route clock_layers] -]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
dict for {layer adjustment} [dict get $route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}


# every cell as it stands, so that the nets of moved, resized and new cells can be found after repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

remove_fillers
global_route -congestion_iterations 100
set incremental [expr {![info exists ::env(ECO_GROUTE)] || $::env(ECO_GROUTE) eq "incremental"}]
if {$incremental} {
  global_route -start_incremental
}
step_time global_route

# timing on the routed wires, from the detailed route's extraction
# Nets that the repair changes or adds are estimated from their placement.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/droute.spef
}
puts "before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# a strong buffer beside each weak driver of a long routed net
# Nets between the correlator channels and the rows below them are routed round the SRAM rows: one o21ai_1 of
# the weight generator drives 1.7 mm for an HPWL of 332 um, with a 6 ns slew. repair_design sizes such a net by
# its Steiner tree and does not see the detour, so a buffer beside the driver takes every load.
proc buffer_routed_violators {report cell} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![string match "*VIOLATED*" $line] || ![regexp {^\s*(\S+)/(\w+)\s} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $file
  set count 0
  foreach net [dict values $nets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $loads \
      -location $location -buffer_name "eco_drive_$count" -net_name "eco_drive_${count}_net"
    incr count
  }
  puts "strong buffers behind $count routed nets with slew or capacitance misses"
  return $count
}
buffer_routed_violators $build/eco_violators.txt [dict get $eco drive_buffer]

# a strong buffer beside the driver of each heavily loaded net on a failing path
# The worst paths run through drivers too weak for their routed wire: in run real12 a configuration register's
# sg13g2_sdfrbpq_2 drove 436 fF with a 1.39 ns slew, and fanout buffers of sg13g2_buf_1 and buf_2 drove 300 to
# 400 fF. Neither misses a slew or capacitance limit, so repair_design leaves them, and once it has run, the
# repair's own estimates from placement no longer show the detours. So this step runs first, on the extraction,
# and a buffer beside such a driver takes the whole load.
proc net_capacitance {net} {
  # the body runs in another procedure's scope, so the net's name goes in as a value
  with_output_to_variable report [list report_net -digits 4 [get_full_name $net]]
  # with two corners loaded the report gives a range, of which the larger value counts
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "no total capacitance in report_net of [get_full_name $net]"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}
proc buffer_critical_nets {cell min_capacitance max_paths} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} {
        continue
      }
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set master [[$iterm getInst] getMaster]
      # the clock network, pads, macros and drivers as strong as the buffer stay as they are
      if {[$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]] || [$master getType] ne "CORE"
          || [regexp {_(8|16)$} [$master getName]] || [llength [$net getBTerms]] > 0} {
        continue
      }
      dict set candidates [$net getName] $iterm
    }
  }
  set count 0
  dict for {net_name driver} $candidates {
    # the timing graph's net, whose name is not escaped as the database's can be
    set sta_net [get_nets -of_objects [sta::find_pin [$driver getName]]]
    if {[net_capacitance $sta_net] < $min_capacitance} {
      continue
    }
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $cell -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "eco_critical_$count" -net_name "eco_critical_${count}_net"
    incr count
  }
  puts "strong buffers behind $count of [dict size $candidates] driven nets on failing paths"
  return $count
}
buffer_critical_nets [dict get $eco drive_buffer] [dict get $eco critical_net_pf] [dict get $eco critical_paths]
step_time critical_nets

# delay cells behind the scan_en and spi_cs_n pads
# In scan mode scan_en reaches every scan flop, and the tester drives it to the budget of the other inputs, up to
# 0.35 ns before the core clock reaches those flops at the fast corner. In functional mode scan_en is held low.
# spi_cs_n resets the SPI frame state, whose flops take the core clock in scan mode, and the hold budget above
# then asks for about 1 ns more at its flops. Left to hold repair, that delay went behind the gate that joins
# spi_cs_n and rst_n, where it made rst_n miss recovery at the SPI port by 0.33 ns; spi_cs_n has 22 ns of setup
# to spare.
# rst_n needs no delay: in functional mode it releases the SPI port within one core clock period, which leaves no
# room for one, and in scan mode the tester releases it 5 to 15 ns after the core clock's edge.
dict for {port cells} [dict get $eco test_input_delay_cells] {
  set pad_pin [[$block findInst pad_${port}.kit_cell] findITerm p2c]
  set net [$pad_pin getNet]
  lassign [$pad_pin getAvgXY] found x y
  for {set stage 0} {$stage < $cells} {incr stage} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    set name "${port}_delay_$stage"
    insert_buffer -buffer_cell [dict get $eco delay_cell] -net [sta::find_net [$net getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name "${name}_net"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set net [[[$iterm getInst] findITerm X] getNet]
        break
      }
    }
  }
}

# the datapath reset tree at full strength
# Placement's fanout repair built the tree from sg13g2_buf_1 and buf_2, which drive up to 0.26 pF each with slews
# of 1.5 ns, and recovery at the slow corner misses by 0.5 ns. Removal at the fast corner has 0.87 ns to spare.
set reset_cell [dict get $eco reset_tree_buffer]
set strength [string range $reset_cell [expr {[string last _ $reset_cell] + 1}] end]
set nets [list [[[$block findInst {core.clock_reset.datapath_reset.stage\[1\]$_DFF_PN0_}] findITerm Q] getNet]]
set resized 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|o21ai)_(\d+)$} $master -> kind size]} {
        continue
      }
      if {$kind eq "buf" && $size < $strength} {
        replace_cell [$inst getName] $reset_cell
        incr resized
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "datapath reset tree: $resized buffers raised to $reset_cell"

source flow/lockup.tcl
insert_lockup_latches [dict get $settings scan chains]

# a delay cell on each scan link between clock domains
# In scan mode every flop shifts on core_clk, and the flops of the adc_clk and spi_sclk domains receive it
# through the clock muxes, later than the core registers. Where a chain passes between domains, the shift path
# then needs more hold than functional timing, which does not see these links, can repair.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    foreach domain {adc_clock spi_clock} {
      if {[string match "*$domain*" [$net getName]]} {
        return $domain
      }
    }
    if {[string match clknet_* [$net getName]]} {
      return core_clock
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return unknown
}
set links 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_pin [$inst findITerm SCD]
  set net [$scan_pin getNet]
  set source ""
  while {$net ne "NULL" && $source eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      set source $driver
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$source eq "" || [clock_domain $source] eq [clock_domain $inst]} {
    continue
  }
  lassign [$scan_pin getAvgXY] found x y
  insert_buffer -buffer_cell [dict get $eco delay_cell] -net [sta::find_net [[$scan_pin getNet] getName]] \
    -load_pins [list [sta::find_pin [$scan_pin getName]]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "scan_link_delay_$links" -net_name "scan_link_delay_${links}_net"
  incr links
}
puts "scan links between clock domains: $links, each behind a delay cell"

# a delay cell on each core register that captures another clock domain's register directly or through one gate
# In scan mode the SPI and sample flops take core_clk through the clock muxes and short trees, ahead of the core
# registers at the ends of the core clock's tree. Their functional crossings to the core registers then need hold
# in scan mode, while functional timing takes these crossings as asynchronous and repairs no hold on them. The
# crossings are bounded by one core clock period in every mode, which leaves room for the delay.
proc crossing_source_domains {net levels} {
  set domains {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master]} {
      lappend domains [clock_domain $driver]
    } elseif {$levels > 0 && [[$driver getMaster] getType] eq "CORE"} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend domains {*}[crossing_source_domains [$input getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $domains
}
set crossings 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!([string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master]) || [clock_domain $inst] ne "core_clock"} {
    continue
  }
  set data_pin [$inst findITerm D]
  if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
    continue
  }
  set sources [crossing_source_domains [$data_pin getNet] 1]
  if {"adc_clock" ni $sources && "spi_clock" ni $sources} {
    continue
  }
  lassign [$data_pin getAvgXY] found x y
  insert_buffer -buffer_cell [dict get $eco delay_cell] -net [sta::find_net [[$data_pin getNet] getName]] \
    -load_pins [list [sta::find_pin [$data_pin getName]]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "crossing_delay_$crossings" -net_name "crossing_delay_${crossings}_net"
  incr crossings
}
puts "core registers that capture another clock domain: $crossings, each behind a delay cell"

# electrical, setup and hold repair
set test_pins [get_ports {test_mode scan_en bist_en}]
unset_case_analysis $test_pins
repair_design -slew_margin [dict get $eco slew_margin] -cap_margin [dict get $eco cap_margin]
set_case_analysis 0 $test_pins
step_time repair_design
# Setup repair here sizes and swaps only. With buffering it strung 435 of its 508 buffers into chains, one of
# 30 buffers on a single path, and removing them is not possible inside the incremental global route.
repair_timing -setup -setup_margin [dict get $eco setup_margin] -repair_tns 100 -skip_buffering
step_time repair_setup

repair_timing -hold -hold_margin [dict get $cts hold_margin]
step_time repair_hold

# Unchanged cells are locked while the new and resized ones are legalized, so that only they move.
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
check_placement -verbose
step_time detailed_placement

# the wires of every net that touches a changed cell, and of every clock net left open, are routed again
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
set opens [open $build/droute_opens.txt]
while {[gets $opens name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "open net $name is not in the database"
  }
  dict set touched $name $net
}
close $opens
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets routed again"
if {$incremental} {
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
} else {
  global_route -congestion_iterations 100 -congestion_report_file $build/eco_congestion.rpt
}
step_time global_route_incremental

# core_clk trunk held on Metal4 and Metal5, as in detailed routing
source flow/trunk.tcl
hold_trunk

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $build/eco_drc.rpt -output_maze $build/eco_maze.log -drc_report_iter_step 10 -verbose 1
step_time detailed_route

# antenna rounds on the changed nets, as in detailed routing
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
  detailed_route -output_drc $build/eco_drc.rpt -output_maze $build/eco_maze.log -drc_report_iter_step 10 -verbose 1
  step_time "antenna round [expr {$round + 1}]"
}
release_trunk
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
step_time extraction
set report $build/eco_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.txt
puts "after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
