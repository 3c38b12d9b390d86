# Design-rule patch on the routed database: the clock pins over sign-off's clock slew limit at the typical corner,
# and the signal pins over their Liberty capacitance or slew limit at the slow corner, that the setup patch leaves,
# mended on its extraction with only the changed nets routed again: patch.odb into drv.odb, and a second pass
# (DRV_PASS=2) drv.odb into drv2.odb
#
# In run rc16 the third ECO round's clock trim (flow/clock_trim.tcl) hung up to 7 flops on a sg13g2_buf_1 of its
# own after that round's clock slew repair had run: 30 register clock pins read 155 to 215 ps at the typical
# corner, against 150. Two read data nets of core.correlator_a's lag collar carried 625.5 and 622.7 fF at the slow
# corner against their driver's 600 fF, each with one load 400 um away in core.weights, where that load's input
# slewed 2.63 ns against 2.51. Here:
# - a net with a pin over its capacitance or slew limit, on an extraction with drv_cap_margin more capacitance,
#   gets a buffer beside its driver that takes the loads farther than drv_far_um from it (all of its loads if none
#   is), so that the long wire hangs on the buffer;
# - the driver of each clock net with a register clock pin over drv_clock_slew_ns at the typical corner, a clock
#   buffer, is raised one size at a time until none of its pins is over;
# - a cell that changed or was added moves to the nearest free sites with every other cell held, and the nets of
#   each changed, added or moved cell are routed again.
# The router's repairs round the new cells can lengthen a neighbour: in the first pass on rc16's database
# core.estimate_a_data[26], which no pass changed, went from 0.50 to 0.63 pF. The second pass mends what the
# first leaves on its own extraction, and fails if a miss is left after it, or if a clock net's driver is not a
# buffer.
set corners {slow typ fast}
source flow/setup.tcl
source flow/trunk.tcl
source flow/row_orientation.tcl

# DRV_CHECK=STAGE runs the final checks alone on that stage's database and extraction
set check_only [info exists ::env(DRV_CHECK)]
set drv_pass 1
if {[info exists ::env(DRV_PASS)]} {
  set drv_pass $::env(DRV_PASS)
}
set source_stage [dict get {1 patch 2 drv} $drv_pass]
set target [dict get {1 drv 2 drv2} $drv_pass]
if {$check_only} {
  set source_stage $::env(DRV_CHECK)
}
read_db $build/$source_stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set eco [dict get $settings eco]
set route [dict get $settings route]

# sign-off's clock slew limit at the typical corner is 150 ps; 0.135 ns leaves 10% for the reroute
set drv_clock_slew_ns 0.135
# the extra capacitance with which the nets over their limits are found; sign-off's extraction of the routed
# database equals the flow's, so this covers the changed nets' reroute alone
set drv_cap_margin 0.03
set drv_far_um 100.0
set drv_buffer sg13g2_buf_4
# how far a changed cell may move to find room, x and y in um (the ECO rounds' eco.max_move)
set drv_move [dict get $eco max_move]

set_routing_layers -signal [join [dict get $route signal_layers] -] -clock [join [dict get $route clock_layers] -]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use [dict get $eco weak_buffers]
set_dont_use {sg13g2_dlygate*}
dict for {layer adjustment} [dict get $route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the extraction read at each corner: the kit's nominal rules, with the capacitance times eco.cap_factor at the
# slow and fast corners (1.12 and 0.88, as the ECO rounds read them) and as it is at the typical one, each times
# the extra factor given
proc read_corner_spefs {spef extra} {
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
    set factor 1.0
    if {[dict exists $eco cap_factor $corner]} {
      set factor [dict get $eco cap_factor $corner]
    }
    set factor [format %.4f [expr {$factor * $extra}]]
    set scaled "[file rootname $spef]_drv_$corner.spef"
    exec sed "${unit_line}s/.*/*C_UNIT $factor PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    puts "$corner corner: [file tail $spef] with its capacitance times $factor"
  }
}

# the pins that a report_check_types report marks VIOLATED, in its sections of the given kinds, without the pads
# (their limits lie below the board load, which signoff/kencur_dfe.toml lists)
proc violating_pins {report kinds} {
  set pins {}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
      set section $kind
      continue
    }
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {$section eq ""} {
      error "drv: a VIOLATED line outside a section: $line"
    }
    set name [lindex [split [string trim $line]] 0]
    if {$section ni $kinds || [string match pad_* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "drv: no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc micron_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "drv: no shape for pin [$iterm getName]"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# a new cell's point beside a driver pin, for a macro's pin just outside its halo on the pin's side, since no row
# runs under a macro or its halo
proc beside_driver {iterm} {
  lassign [micron_xy $iterm] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    return [list $x $y]
  }
  set gap [expr {[dict get $::settings floorplan halo] + 1.0}]
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set sides [list [expr {$x - $x0}] [list [expr {$x0 - $gap}] $y] [expr {$x1 - $x}] [list [expr {$x1 + $gap}] $y] \
    [expr {$y - $y0}] [list $x [expr {$y0 - $gap}]] [expr {$y1 - $y}] [list $x [expr {$y1 + $gap}]]]
  set best ""
  foreach {distance point} $sides {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location $point
    }
  }
  return $location
}

# clock pins of registers over the limit at the typical corner, keyed by net name
# report_slews is read pin by pin: a -clock_path max_transition does not reach register clock pins in
# report_check_types, and get_property gives the slew over every corner at once.
proc clock_slew_misses {limit} {
  set misses {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable report [list report_slews -scenes typ -digits 4 $pin]
    set slews [regexp -all -inline {\d+\.\d+} [lrange [split [string trim $report]] 1 end]]
    if {[llength $slews] != 4} {
      error "drv: no slews of [get_full_name $pin] in '$report'"
    }
    if {[tcl::mathfunc::max {*}$slews] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend misses [[$iterm getNet] getName] [get_full_name $pin]
    }
  }
  return $misses
}

# the final checks on an extraction: no signal pin over its capacitance or slew limit (with the plain
# capacitance), no register clock pin over the clock limit at the typical corner. The fanout misses that OpenSTA
# lists count the tree builder's dummy loads, which sign-off does not, and are left to sign-off.
proc check_limits {stage} {
  global build drv_clock_slew_ns
  read_corner_spefs $build/$stage.spef 1.0
  with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000}
  set file [open $build/${stage}_limits.txt w]
  puts $file $electrical
  close $file
  set left [llength [violating_pins $electrical {slew capacitance}]]
  set clock_left [dict size [clock_slew_misses $drv_clock_slew_ns]]
  puts "signal pins over their limits, without the pads: $left"
  puts "clock nets with register pins over $drv_clock_slew_ns ns at the typical corner: $clock_left"
  if {$left > 0 || $clock_left > 0} {
    puts "FAIL drv: $left signal pins and $clock_left clock nets over their limits on $stage.spef ($build/${stage}_limits.txt)"
    return 0
  }
  puts "drv: $stage.spef within the limits"
  return 1
}

if {$check_only} {
  if {![check_limits $source_stage]} {
    exit 1
  }
  exit 0
}

remove_fillers
global_route -congestion_iterations 100
global_route -start_incremental
step_time global_route
estimate_parasitics -placement

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}

# signal nets over their limits, found with the extra capacitance
read_corner_spefs $build/$source_stage.spef [expr {1.0 + $drv_cap_margin}]
with_output_to_variable report {report_check_types -max_slew -max_capacitance -scenes slow -violators -max_count 100000}
set nets {}
foreach pin [violating_pins $report {slew capacitance}] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  puts "miss at [get_full_name $pin] on [$net getName]"
  dict set nets [$net getName] $net
}
read_corner_spefs $build/$source_stage.spef 1.0
puts "before the design-rule patch"
report_worst_slack -max
report_worst_slack -min
report_tns

set added 0
dict for {name net} $nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "drv: net $name has no driving cell"
  }
  lassign [micron_xy $driver] dx dy
  set far {}
  set all {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [micron_xy $iterm] x y
    lappend all $iterm
    if {abs($x - $dx) + abs($y - $dy) > $drv_far_um} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    set far $all
  }
  set pins [lmap iterm $far {sta::find_pin [$iterm getName]}]
  insert_buffer -buffer_cell $drv_buffer -net [sta::find_net $name] -load_pins $pins -location [beside_driver $driver] \
    -buffer_name ${target}_buffer_$added -net_name ${target}_buffer_${added}_net
  puts "net $name: $drv_buffer ${target}_buffer_$added beside [[$driver getInst] getName] takes [llength $far] of [llength $all] loads"
  incr added
}
puts "drv: $added buffers added"

# clock buffers raised until their pins meet the limit at the typical corner
set raised {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses [clock_slew_misses $drv_clock_slew_ns]
  puts "clock pass $pass: [dict size $misses] nets with register clock pins over $drv_clock_slew_ns ns at the typical corner"
  if {[dict size $misses] == 0} {
    break
  }
  dict for {name pins} $misses {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq ""} {
      error "drv: clock net $name has no driving cell"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] || $size >= 16} {
      error "drv: clock net $name is driven by [[$inst getMaster] getName] [$inst getName], which has no larger buffer"
    }
    set larger sg13g2_buf_[expr {$size == 1 ? 2 : 2 * $size}]
    puts "clock net $name: [$inst getName] from [[$inst getMaster] getName] to $larger, [llength $pins] pins over"
    replace_cell [$inst getName] $larger
    dict set raised [$inst getName] 1
  }
}
if {[dict size [clock_slew_misses $drv_clock_slew_ns]] > 0} {
  error "drv: clock pins over $drv_clock_slew_ns ns after four passes"
}
puts "drv: [dict size $raised] clock buffers raised"

# every cell that changed or was added
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "drv: [llength $changed] cells changed or added"

if {[llength $changed] > 0} {
  # room for them with every other cell held, within the bound and then twice and four times it
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && $inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach scale {1 2 4} {
    set bound [lmap limit $drv_move {expr {$scale * $limit}}]
    set failed [catch {detailed_placement -max_displacement $bound} message]
    if {!$failed} {
      break
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "drv: no room for the changed cells within $bound um: $message"
  }
  check_placement -verbose
  if {[check_row_orientation] > 0} {
    error "drv: cells against their row's orientation"
  }
  step_time detailed_placement

  # the nets of every changed, added or moved cell, routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isCore]} {
      continue
    }
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x0 y0
      if {$master eq [[$inst getMaster] getName] && [list $x0 $y0] eq [$inst getLocation]} {
        continue
      }
      if {[list $x0 $y0] ne [$inst getLocation]} {
        puts [format "moved: %s (%s)" $name [[$inst getMaster] getName]]
      }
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
  puts "drv: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $build/${target}_congestion.rpt
  step_time "global_route drv"
  hold_trunk
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $build/${target}_drc.rpt -output_maze $build/${target}_maze.log -drc_report_iter_step 10 -verbose 1
  step_time "detailed_route drv"
  release_trunk
} else {
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  close [open $build/${target}_drc.rpt w]
}

# antenna diodes on the rerouted nets, in up to three rounds, as the ECO rounds place them; none may be left
proc antenna_count {report} {
  check_antennas -report_file $report
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*VIOLATED*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
for {set round 1} {$round <= 3 && [antenna_count $build/${target}_antennas.txt] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  hold_trunk
  detailed_route -output_drc $build/${target}_drc.rpt -output_maze $build/${target}_maze.log -drc_report_iter_step 10 -verbose 1
  release_trunk
  step_time "antenna round $round"
}
set antennas [antenna_count $build/${target}_antennas.txt]
if {$antennas > 0} {
  error "drv: $antennas antenna violations on the rerouted nets ($build/${target}_antennas.txt)"
}
set markers 0
set drc [open $build/${target}_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "router violations $markers"
if {$markers > 0} {
  error "drv: $markers router violations ($build/${target}_drc.rpt)"
}
write_db $build/$target.odb

# a pass that changed nothing keeps its source's extraction
if {[llength $changed] > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$target.spef
} else {
  file copy -force $build/$source_stage.spef $build/$target.spef
}
set within [check_limits $target]
step_time extraction
set report $build/${target}_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_tns >> $report
puts "after the design-rule patch"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
if {!$within && $drv_pass == 2} {
  file rename -force $build/$target.odb $build/${target}_failed.odb
  error "drv: limits missed after the second pass"
}
