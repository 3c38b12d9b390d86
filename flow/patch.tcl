# Setup patch on the routed database: the cells of the paths that still miss setup after the third ECO round,
# sized up in place on that round's extraction, with only their own nets routed again (eco3.odb into patch.odb)
#
# The ECO rounds choose their resizes on placement estimates of the nets that they change, and their reroute then
# decides the wires. In run rc15 the third round's setup repair ended at +0.120 ns on its view, and its reroute and
# extraction left 2 endpoints at -0.08 ns: core.derotator_a.derot_q1[1] into core.correlator_a.store, where an
# sg13g2_nand2_1 at the far end of a 0.46 pF wire switched in 1.06 ns. Here nothing is added and nothing is
# rebuffered: repair_timing may only size cells up, on the extraction of every net (a resize leaves a net's wires
# and its parasitics as they are, and changes only the pin capacitance, which the Liberty gives). A larger cell
# that overlaps a neighbour moves to the nearest free sites with every other cell held, and the nets of each cell
# that changed are routed again. With no setup miss on the extraction the stage changes nothing.
set corners {slow fast}
source flow/setup.tcl
source flow/trunk.tcl
source flow/row_orientation.tcl
read_db $build/eco3.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set eco [dict get $settings eco]
set route [dict get $settings route]

# the setup margin of the resizes: the ECO rounds' reroutes cost 0.14 to 0.33 ns on nets that they changed (run
# rc8, flow/eco.tcl); here the nets keep their wires, and only a moved cell's nets change
set patch_margin 0.10
# how far a resized cell may move to find room, x and y in um (the ECO rounds' eco.max_move)
set patch_move [dict get $eco max_move]

# hold budgets of the sample and SPI inputs in scan mode, as in the ECO rounds (flow/eco.tcl), for the report
set sample_ports [get_ports {adc_a_data[*] adc_b_data[*]}]
set sample_hold [expr {-[dict get $eco scan_hold adc_clk]}]
set_input_delay -min $sample_hold -clock adc_clk $sample_ports
set_input_delay -min $sample_hold -clock adc_clk -clock_fall -add_delay $sample_ports
set_input_delay -min [expr {-[dict get $eco scan_hold spi_sclk]}] -clock spi_sclk [get_ports {spi_mosi spi_cs_n}]

set_routing_layers -signal [join [dict get $route signal_layers] -] -clock [join [dict get $route clock_layers] -]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use [dict get $eco weak_buffers]
set_dont_use {sg13g2_dlygate*}
dict for {layer adjustment} [dict get $route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# each extraction read at sign-off's corners: the kit's nominal rules with the capacitance times
# eco.cap_factor (1.12 slow, 0.88 fast), as the ECO rounds read them
proc read_scaled_spef {spef} {
  global corners eco
  set in [open $spef]
  set unit_line 0
  for {set number 1} {$number <= 40 && [gets $in line] >= 0} {incr number} {
    if {[string match {\*C_UNIT *} $line]} {
      set unit_line $number
      break
    }
  }
  close $in
  if {$unit_line == 0 || $line ne "*C_UNIT 1 PF"} {
    error "$spef: no '*C_UNIT 1 PF' line in its header"
  }
  foreach corner $corners {
    set factor [format %.4f [dict get $eco cap_factor $corner]]
    set scaled "[file rootname $spef]_$corner.spef"
    exec sed "${unit_line}s/.*/*C_UNIT $factor PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    puts "$corner corner: [file tail $spef] with its capacitance times $factor"
  }
}

# cells that may give way to a resized one: no register, latch, clock gate or diode, and none on a clock net
proc may_yield {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(sdf|df|dl|antenna|lgcp|slgcp)} $master] || [regexp {^(clk|pad_)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# the candidates whose outline lies within the distance (um) of any of the cells' outlines
proc cells_near {insts distance candidates} {
  set reach [expr {round($distance * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set near {}
  foreach candidate $candidates {
    set other [$candidate getBBox]
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$other xMin] <= [$box xMax] + $reach && [$other xMax] >= [$box xMin] - $reach
          && [$other yMin] <= [$box yMax] + $reach && [$other yMax] >= [$box yMin] - $reach} {
        lappend near $candidate
        break
      }
    }
  }
  return $near
}

proc setup_misses {margin} {
  return [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]]
}

remove_fillers
global_route -congestion_iterations 100
global_route -start_incremental
step_time global_route

# timing on the third round's extraction; the placement estimate only sets the parasitics' source for the resizer
estimate_parasitics -placement
read_scaled_spef $build/eco3.spef
puts "before the patch"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "endpoints under the margin of $patch_margin ns: [setup_misses $patch_margin]"

# every cell as it stands
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}

if {[setup_misses $patch_margin] > 0} {
  repair_timing -setup -setup_margin $patch_margin -sequence sizeup -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -skip_size_down -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
}
step_time repair_setup

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  if {![dict exists $before $name]} {
    error "patch: $name was added, and the patch may only resize"
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts "resized: $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
  }
}
puts "patch: [llength $resized] cells resized"

if {[llength $resized] > 0} {
  # room for the larger cells: every other cell held where it is, and if that leaves none, the unchanged logic
  # cells within 10 um and then 20 um of a resized one free to give way (neither a register, a latch, a clock
  # gate, a diode nor a cell on a clock net), within the bound and then twice and four times it, as in the ECO
  # rounds' legalization (flow/eco.tcl)
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set yielding {}
  foreach {reach scale} {0 1 10 1 20 1 20 2 20 4} {
    set bound [lmap limit $patch_move {expr {$scale * $limit}}]
    if {$reach > 0} {
      foreach inst [cells_near $resized $reach $held] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [may_yield $inst]} {
          $inst setPlacementStatus PLACED
          lappend yielding $inst
        }
      }
      puts "patch: [llength [lsort -unique $yielding]] unchanged cells within $reach um free to give way, within $bound um"
    }
    set failed [catch {detailed_placement -max_displacement $bound} message]
    if {!$failed} {
      break
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "patch: no room for the resized cells within $bound um: $message"
  }
  check_placement -verbose
  if {[check_row_orientation] > 0} {
    error "patch: cells against their row's orientation"
  }
  foreach inst [concat $resized $yielding] {
    lassign [dict get $before [$inst getName]] master x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x1 != $x0 || $y1 != $y0} {
      puts [format "moved: %s (%s) %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {hypot([ord::dbu_to_microns [expr {$x1 - $x0}]], [ord::dbu_to_microns [expr {$y1 - $y0}]])}]]
    }
  }
  step_time detailed_placement

  # the nets of every resized or moved cell, routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isCore]} {
      continue
    }
    lassign [dict get $before $name] master x0 y0
    if {$master eq [[$inst getMaster] getName] && [list $x0 $y0] eq [$inst getLocation]} {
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
  puts "patch: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $build/patch_congestion.rpt
  step_time "global_route patch"
  hold_trunk
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $build/patch_drc.rpt -output_maze $build/patch_maze.log -drc_report_iter_step 10 -verbose 1
  step_time "detailed_route patch"
  release_trunk
} else {
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  close [open $build/patch_drc.rpt w]
}

# antennas on the rerouted nets: none may be left, since the patch places no diode
check_antennas -report_file $build/patch_antennas.txt
set antennas 0
set file [open $build/patch_antennas.txt]
while {[gets $file line] >= 0} {
  if {[string match "*VIOLATED*" $line]} {
    incr antennas
  }
}
close $file
if {$antennas > 0} {
  error "patch: $antennas antenna violations on the rerouted nets ($build/patch_antennas.txt)"
}

set markers 0
set drc [open $build/patch_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "router violations $markers"
if {$markers > 0} {
  error "patch: $markers router violations ($build/patch_drc.rpt)"
}
write_db $build/patch.odb

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/patch.spef
read_scaled_spef $build/patch.spef
step_time extraction
set report $build/patch_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/patch_electrical.txt
set violators 0
set file [open $build/patch_electrical.txt]
while {[gets $file line] >= 0} {
  if {[string match "*VIOLATED*" $line]} {
    incr violators
  }
}
close $file
puts "slew, capacitance and fanout misses $violators"
puts "after the patch"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "endpoints under 0 ns: [setup_misses 0.0]"
report_design_area
