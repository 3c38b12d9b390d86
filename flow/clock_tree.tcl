# core_clk: trunk, branches and taps placed from the floorplan, leaf trees by the tree builder
# The SRAM rows block Metal1 to Metal4, and the stock tree builder joins its buffers by wires round them. Every
# zone of sinks here lies between the macros, and every buffer above the taps stands clear of them.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tree [dict get $settings cts tree]
set halo [ord::microns_to_dbu [dict get $settings floorplan halo]]
set core [$block getCoreArea]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

# a buffer ahead of the given loads of a net, found again from its first load, since insert_buffer may
# change the names that it is given
# The tree builder skips a net driven by one of its buffer cells that timing repair inserted, so the buffer
# is marked as part of the netlist.
proc add_buffer {cell net iterms x y name} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
  set new_net [[lindex $iterms 0] getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $inst setSourceType NETLIST
      return $inst
    }
  }
  error "no buffer found ahead of [[lindex $iterms 0] getName]"
}

# sinks on the pad's net
set pad_net [[[$block findInst pad_core_clk.kit_cell] findITerm p2c] getNet]
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
}
puts "core_clk: [llength $sinks] sinks on [$pad_net getName]"

# channels between facing macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channels {}
foreach lower $macros {
  set best ""
  foreach upper $macros {
    if {[$upper xMin] >= [$lower xMax] || [$upper xMax] <= [$lower xMin] || [$upper yMin] < [$lower yMax]} {
      continue
    }
    if {$best eq "" || [$upper yMin] < [$best yMin]} {
      set best $upper
    }
  }
  if {$best ne "" && [$best yMin] - [$lower yMax] > 3 * $halo} {
    lappend channels [list [expr {[$lower xMin] - $halo}] [expr {[$lower yMax] - $halo}] \
      [expr {[$lower xMax] + $halo}] [expr {[$best yMin] + $halo}]]
  }
}

# spine below the pad
# The spine runs down from the pad, just east of the halo of the branch column under it.
lassign [[[$block findInst pad_core_clk.kit_cell] findITerm p2c] getAvgXY] found pad_x pad_y
set spine_x $pad_x
foreach box $macros {
  if {$pad_x >= [$box xMin] - $halo && $pad_x <= [$box xMax] + $halo} {
    set spine_x [expr {max($spine_x, [$box xMax] + $halo + [ord::microns_to_dbu 10])}]
  }
}

# zone of a sink: the channel that holds it, or else its side of the spine and, below or above a macro column,
# that column
# A sink below or above a macro column is zoned apart from the open strip beside it, so that no zone's box, and
# so no leaf tree, reaches round the end of a macro.
set column_edges [lsort -unique -integer [lmap box $macros {$box xMin}]]
proc sink_zone {x y} {
  global channels macros halo spine_x column_edges
  for {set index 0} {$index < [llength $channels]} {incr index} {
    lassign [lindex $channels $index] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return channel_$index
    }
  }
  set side [expr {$x < $spine_x ? "west" : "east"}]
  foreach box $macros {
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo} {
      append side [lsearch $column_edges [$box xMin]]
      break
    }
  }
  return $side
}

# zones: one for each channel, and zones of about equal sink count for the rest
set zones {}
set sides {}
set gates {}
foreach sink $sinks {
  lassign $sink iterm x y
  if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $sink
    continue
  }
  set zone [sink_zone $x $y]
  if {[string match channel_* $zone]} {
    dict lappend zones $zone $sink
  } else {
    dict lappend sides $zone $sink
  }
}

# The rest is cut into zones of about equal sink count, on each side of the spine, by halving the longer
# side of the sinks' box each time.
proc split_zone {members parts} {
  if {$parts <= 1 || [llength $members] < 2} {
    return [list $members]
  }
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set members [lsort -integer -index $axis $members]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $members] * $first / double($parts)))}]
  return [concat [split_zone [lrange $members 0 [expr {$cut - 1}]] $first] \
    [split_zone [lrange $members $cut end] [expr {$parts - $first}]]]
}

set zone_size [dict get $tree zone_sinks]
dict for {side members} $sides {
  set parts [expr {max(1, int(round([llength $members] / double($zone_size))))}]
  set index 0
  foreach zone [split_zone $members $parts] {
    dict set zones ${side}_$index $zone
    incr index
  }
}

# tap buffers at the centre of their sinks
set taps {}
dict for {zone members} $zones {
  if {[llength $members] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set tap [add_buffer [dict get $tree tap_cell] $pad_net [lmap member $members {lindex $member 0}] $x $y clock_tap_$zone]
  lappend taps [list [$tap findITerm A] [string match channel_* $zone] $x $y]
  puts [format "tap %s: %d sinks at (%.0f, %.0f)" [$tap getName] [llength $members] [microns $x] [microns $y]]
}

# Clock gates hang on the branches beside the taps, since the tree that each of them drives is as deep as a
# tap's tree.
foreach gate $gates {
  lassign $gate iterm x y
  set in_channel 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set in_channel 1
    }
  }
  lappend taps [list $iterm $in_channel $x $y]
}

# buffers stay out of the macros and their halos
# A point inside one moves out on the spine's side, where every channel opens, or else to the nearest free edge.
proc free_point {x y} {
  global macros halo core spine_x
  set best ""
  foreach box $macros {
    if {$x <= [$box xMin] - $halo || $x >= [$box xMax] + $halo || $y <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} {
      continue
    }
    set margin [ord::microns_to_dbu 2]
    foreach candidate [list [list [expr {[$box xMin] - $halo - $margin}] $y] [list [expr {[$box xMax] + $halo + $margin}] $y] \
        [list $x [expr {[$box yMin] - $halo - $margin}]] [list $x [expr {[$box yMax] + $halo + $margin}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
        continue
      }
      set blocked 0
      foreach other $macros {
        if {$cx > [$other xMin] - $halo && $cx < [$other xMax] + $halo && $cy > [$other yMin] - $halo && $cy < [$other yMax] + $halo} {
          set blocked 1
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$cy == $y && abs($cx - $spine_x) < abs($x - $spine_x)} {
        set distance 0
      }
      if {!$blocked && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $cx $cy $distance]
      }
    }
    return [lrange $best 0 1]
  }
  return [list $x $y]
}

# one buffer at the free point nearest the centre of its loads; items are {input x y}
proc drive_items {items cell name} {
  global pad_net
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
  lassign [free_point $x $y] x y
  set buffer [add_buffer $cell $pad_net [lmap item $items {lindex $item 0}] $x $y $name]
  puts [format "%s at (%.0f, %.0f): %s" [$buffer getName] [microns $x] [microns $y] \
    [join [lmap item $items {[[lindex $item 0] getInst] getName}] {, }]]
  return [list [$buffer findITerm A] $x $y]
}

# regions: the channels west of the spine, those east of it, the band west of it and the rest east of it
# Within a region the taps are joined in groups of at most branch_fanout by buffers at their centres, level by
# level, and the last ones by the region's own buffer.
set regions {}
foreach tap $taps {
  lassign $tap iterm in_channel x y
  set region [expr {$x < $spine_x ? ($in_channel ? "channels_west" : "band_west") : ($in_channel ? "channels_east" : "east")}]
  dict lappend regions $region [list $iterm $x $y]
}
set branch_fanout [dict get $tree branch_fanout]
set region_buffers {}
dict for {region items} $regions {
  set level 0
  while {[llength $items] > $branch_fanout} {
    set next {}
    set index 0
    foreach group [split_zone $items [expr {int(ceil([llength $items] / double($branch_fanout)))}]] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
      } else {
        lappend next [drive_items $group [dict get $tree branch_cell] clock_branch_${region}_${level}_$index]
      }
      incr index
    }
    set items $next
    incr level
  }
  lappend region_buffers [drive_items $items [dict get $tree branch_cell] clock_region_$region]
}
if {[llength $region_buffers] > [dict get $settings cts cluster_size]} {
  error "[llength $region_buffers] regions, more than the fanout limit"
}

# root below the pad
set root_y [expr {[$core yMax] - [ord::microns_to_dbu 15]}]
set root [add_buffer [dict get $tree root_cell] $pad_net [lmap item $region_buffers {lindex $item 0}] \
  $spine_x $root_y clock_root]
puts [format "root %s at (%.0f, %.0f) on %s" [$root getName] [microns $spine_x] [microns $root_y] [$pad_net getName]]

# a clock gate whose flops lie round a macro
# The tree builder spreads one tree over a gate's flops and moves the gate to the centre of their box. In run rc16
# the BIST controller's flops stood below branch A's column and in the strip east of it, and the gate moved 206 um
# into the correlator A channel, so the tree's first net ran round the SRAM rows: 0.15 ns on placement estimates,
# 0.41 ns routed, and the BIST's flops arrived 0.3 ns after the rest of the chip. A gate whose flops' box covers
# part of a macro instead drives a buffer beside it, which drives a tap in each zone at the centre of the zone's
# flops, and the tree builder builds the trees below those taps.
set gate_taps {}
foreach gate $gates {
  set gate_inst [[lindex $gate 0] getInst]
  set output [$gate_inst getFirstOutput]
  set groups {}
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [sink_zone $x $y] [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set covered 0
  foreach macro $macros {
    if {[$macro xMin] < [tcl::mathfunc::max {*}$xs] && [$macro xMax] > [tcl::mathfunc::min {*}$xs] &&
        [$macro yMin] < [tcl::mathfunc::max {*}$ys] && [$macro yMax] > [tcl::mathfunc::min {*}$ys]} {
      set covered 1
    }
  }
  if {!$covered || [dict size $groups] < 2} {
    continue
  }
  lassign [$output getAvgXY] found x y
  set name [join [lrange [split [$gate_inst getName] .] 1 end-1] _]
  set drive [add_buffer [dict get $tree branch_cell] [$output getNet] \
    [concat {*}[lmap {zone members} $groups {lmap member $members {lindex $member 0}}]] $x $y clock_drive_$name]
  set zone_taps {}
  dict for {zone members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lassign [free_point $x $y] x y
    set tap [add_buffer [dict get $tree tap_cell] [[$drive findITerm X] getNet] [lmap member $members {lindex $member 0}] \
      $x $y clock_tap_${name}_$zone]
    lappend zone_taps [$tap findITerm A]
    puts [format "gate %s: tap %s for %d flops at (%.0f, %.0f)" [$gate_inst getName] [$tap getName] [llength $members] \
      [microns $x] [microns $y]]
  }
  dict set gate_taps [$gate_inst getName] $zone_taps
}

# nets for the tree builder: the taps, the outputs of the clock gates and of the test clock multiplexers
set leaf_nets {}
foreach tap $taps {
  set inst [[lindex $tap 0] getInst]
  if {[string match clock_tap_* [$inst getName]]} {
    lappend leaf_nets [[$inst findITerm X] getNet]
  }
}
dict for {gate zone_taps} $gate_taps {
  foreach iterm $zone_taps {
    lappend leaf_nets [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match sg13g2_*lgcp_* $master] && ![dict exists $gate_taps [$inst getName]]) ||
      [string match *clock_mux.kit_cell [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend leaf_nets [$iterm getNet]
      }
    }
  }
}
set leaf_nets [lmap net $leaf_nets {$net getName}]

# leaf trees
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size [dict get $settings cts cluster_size] \
  -sink_clustering_max_diameter [dict get $settings cts cluster_diameter] \
  -distance_between_buffers [dict get $settings cts buffer_distance] -apply_ndr none -repair_clock_nets \
  -clk_nets $leaf_nets
step_time clock_tree_synthesis

# The tree builder's repair of long clock nets splits the root's net with a buffer, and the trunk would then end
# short of the regions, so such buffers are taken out again.
set region_names [lmap item $region_buffers {[[lindex $item 0] getInst] getName}]
while 1 {
  set extra {}
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $region_names [$inst getName]] < 0} {
      lappend extra [$inst getName]
    }
  }
  if {[llength $extra] == 0} {
    break
  }
  puts "root net: buffers [join $extra {, }] taken out"
  remove_buffers {*}$extra
}

# balance
# The trees under the taps and clock gates differ in depth and wire. Each tree whose flops' mean arrival lies
# a buffer stage (balance_step) or more before the latest tree's gets a chain of buffers ahead of it, as many as
# the difference holds whole stages, and the trees are measured again against the same target. The buffers
# load their neighbours' nets a little, so the latest tree moves too, and chasing it would only add stages.
# Whole stages keep every tree at or before the latest one: rounded to the nearest stage, 13 of 34 trees on rc16's
# placement ended up to 0.061 ns after it, two of them the BIST's zone trees, which then routed 0.07 ns after every
# other unit.
proc tree_flops {iterm} {
  set flops {}
  set nets [list [[[$iterm getInst] getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set output [[$load getInst] getFirstOutput]
          if {$output ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[string match sg13g2_*df* $master]} {
          lappend flops [sta::find_pin [$load getName]]
        }
      }
    }
    set nets $next
  }
  return $flops
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# Clock wires are routed on Metal4 and Metal5, with about a quarter of the resistance that the platform estimates
# for a wire of no layer, so the trees are balanced with Metal4's figures, and the platform's are restored after.
set_propagated_clock [get_clocks core_clk]
set_wire_rc -signal -layer Metal4
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
set roots {}
foreach tap $taps {
  set iterms [list [lindex $tap 0]]
  if {[dict exists $gate_taps [[[lindex $iterms 0] getInst] getName]]} {
    set iterms [dict get $gate_taps [[[lindex $iterms 0] getInst] getName]]
  }
  foreach iterm $iterms {
    set flops [tree_flops $iterm]
    if {[llength $flops] > 0} {
      lappend roots [list $iterm $flops]
    }
  }
}
set step [dict get $settings cts tree balance_step]
set round 0
while 1 {
  set means [lmap root $roots {mean_arrival [lindex $root 1]}]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}$means]
  }
  set early {}
  foreach root $roots mean $means {
    set stages [expr {int(floor(($latest - $mean) / $step))}]
    if {$stages > 0} {
      lappend early [lindex $root 0] $stages
    }
  }
  puts [format "balance round %d: tree means %.3f to %.3f ns, %d trees early" $round \
    [tcl::mathfunc::min {*}$means] $latest [expr {[llength $early] / 2}]]
  if {[llength $early] == 0 || $round == [dict get $settings cts tree balance_rounds]} {
    break
  }
  foreach {iterm stages} $early {
    lassign [$iterm getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell [dict get $settings cts tree balance_cell] -net [sta::find_net [[$iterm getNet] getName]] \
        -load_pins [sta::find_pin [$iterm getName]] -location [list [microns $x] [microns $y]] \
        -buffer_name clock_delay -net_name clock_delay_net
    }
  }
  estimate_parasitics -placement
  incr round
}
foreach root $roots mean $means {
  puts [format "tree %s: %d flops, mean arrival %.3f ns" [[[lindex $root 0] getInst] getName] \
    [llength [lindex $root 1]] $mean]
}

# the test input of each clock multiplexer ahead of the taps' balancing
# In scan mode the adc_clk and spi_sclk trees take core_clk through their clock multiplexers, whose test input
# (A1) the tree builder hangs on a leaf of the nearest tap, behind the balancing buffers ahead of that tap. In run
# rc5 the sample capture registers then took core_clk at 3.807 ns at the slow corner in scan mode, against a mean
# of 2.481 ns over the port registers: 1.326 ns of port register skew, where sign-off allows 1.2. Each test input
# is taken instead from the branch net ahead of the tap and its balancing buffers, by a buffer of its own beside
# the branch's driver, and the leaf buffers that then drive nothing are taken out.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set test_buffers {}
set multiplexers {}
foreach inst [$block getInsts] {
  if {[string match *clock_mux.kit_cell [$inst getName]]} {
    lappend multiplexers $inst
  }
}
foreach inst $multiplexers {
  set test_input [$inst findITerm A1]
  set leaf_chain {}
  set driver [net_driver [$test_input getNet]]
  while {$driver ne "" && ![string match clock_tap_* [$driver getName]]} {
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "[$inst getName]/A1: [$driver getName] on the way to a tap is no buffer"
    }
    lappend leaf_chain $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq ""} {
    error "[$inst getName]/A1 reaches no clock tap"
  }
  set tap $driver
  set branch_net [[$tap findITerm A] getNet]
  set driver [net_driver $branch_net]
  while {$driver ne "" && [string match clock_delay* [$driver getName]]} {
    set branch_net [[$driver findITerm A] getNet]
    set driver [net_driver $branch_net]
  }
  if {$driver eq ""} {
    error "no driver ahead of [$tap getName]'s balancing buffers"
  }
  set name clock_test_[llength $test_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tree tap_cell]] $name]
  set test_net [odb::dbNet_create $block ${name}_net]
  $test_net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm X] connect $test_net
  $test_input disconnect
  $test_input connect $test_net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType NETLIST
  lappend test_buffers $name
  set removed {}
  foreach leaf $leaf_chain {
    set output [[$leaf findITerm X] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    lappend removed [$leaf getName]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $output
  }
  puts [format "%s/A1 from %s ahead of %s, by %s; leaf buffers taken out: %s" [$inst getName] \
    [$branch_net getName] [$tap getName] [$buffer getName] [expr {[llength $removed] ? [join $removed {, }] : "none"}]]
}

source $platform/setRC.tcl
estimate_parasitics -placement
step_time clock_balance
