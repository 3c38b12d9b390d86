# ECO on the routed database: electrical, setup and hold repair on the extracted wires, and the clock nets that the
# route left open routed again
# The first round (ECO_ROUND unset or 1) repairs the detailed route (droute.odb) into eco.odb. A second round
# (ECO_ROUND=2) repairs the first round's database on its own extraction into eco2.odb: the first round's buffers
# and resizes were chosen on placement estimates of the nets that it changed, which it then routed. A third round
# (ECO_ROUND=3) repairs the second round's database into eco3.odb, for the electrical misses that the second
# round's reroute leaves: its setup margin is nil, so that it changes little more than the nets that miss.
set corners {slow fast}
source flow/setup.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round ni {1 2 3}} {
  error "ECO_ROUND must be 1, 2 or 3, not $round"
}
set source_stage [dict get {1 droute 2 eco 3 eco2} $round]
set target [dict get {1 eco 2 eco2 3 eco3} $round]
set reroute_list [dict get {1 droute_opens.txt 2 eco_reroute.txt 3 eco2_reroute.txt} $round]
puts "ECO round $round: $source_stage.odb into $target.odb"
read_db $build/$source_stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set cts [dict get $settings cts]
set eco [dict get $settings eco]
set floorplan [dict get $settings floorplan]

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
# The repair sizes the nets that it changes or adds on placement estimates, and the router then takes some of them
# round the SRAM rows. In trial t5 the second round's repair_design put fanout buffers of sg13g2_buf_1 on the BIST
# address, which then drove 0.34 and 0.29 pF of routed wire with slews of 2.1 and 1.8 ns on the worst path (-0.60
# ns). The ECO's repairs take none of eco.weak_buffers. With only those barred (trial t6), repair_design took
# sg13g2_dlygate4sd3_1 for the same fanout buffers, which drove 0.26 pF with 1.6 ns slews (-1.05 ns), so the delay
# cells are barred too while the electrical and setup repairs run, and freed again for hold repair.
set_dont_use [dict get $eco weak_buffers]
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

# the length of each signal net's global route guides, to find the nets that the reroute lengthens
# a length in database units, as a wide integer, in um (ord::dbu_to_microns takes only a 32-bit integer)
proc microns {length} {
  return [expr {double($length) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
  }
  return $length
}
# nets whose guides have grown by over 500 um since the detailed route, in the log
proc report_guide_growth {label} {
  global guided_length
  set block [ord::get_db_block]
  set grown 0
  set worst {none 0 0}
  dict for {name length} $guided_length {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set before [microns $length]
    set after [microns [guide_length $net]]
    if {$after - $before > 500.0} {
      incr grown
    }
    if {$after - $before > [lindex $worst 2] - [lindex $worst 1]} {
      set worst [list $name $before $after]
    }
  }
  puts [format "guides after the %s: %d nets grown by over 500 um; most %s, %.1f -> %.1f um" $label $grown {*}$worst]
}
set guided_length {}
set saved_guides {}
# the signal net that each cell pin was on at the detailed route, by instance and pin name
set earlier_net {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    dict set guided_length [$net getName] [guide_length $net]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set saved_guides [$net getName] $guides
    foreach iterm [$net getITerms] {
      dict set earlier_net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
}

# A rerouted net takes the guides that its pins' nets were routed on at the detailed route, where its new ones are
# eco.guide_growth_um or more longer. The incremental global route of the changed nets, with the rest of the chip's
# demand fixed, sends some of them round the SRAM rows: across runs rc2, rc3, rc4 and trial t3 the same ECO on equal
# detailed routes read -5.16 to -0.93 ns of setup, as 7 to 20 nets came out 1 to 2 mm longer (t3:
# core.noise_a_power[14] from 886 to 3,110 um of guides, 587 to 2,638 um routed). The earlier guides were routed
# without a violation, and the net's own wires, taken out, free their room. A net's earlier guides are those of
# every net that its pins were on, so that a net split by a new buffer, or joined where one was taken out, also
# finds them. Most such nets have a pin that moved (a cell gave way by at most 18 um, or was resized or placed) or
# is new, outside those guides: each gets a patch from the pin to the nearest point of the earlier Metal2 or Metal3
# guides, on Metal1 to Metal3 with the vias between them. A pin farther than eco.guide_reach_um from them leaves
# the net on its new guides.
proc pin_outside {pin guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1
    if {[$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0} {
      return 0
    }
  }
  return 1
}

# the point of the earlier Metal2 and Metal3 guides nearest to a pin's centre, and its distance, in database units
proc nearest_guide_point {pin guides} {
  set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1
    if {[$layer getName] ni {Metal2 Metal3}} {
      continue
    }
    set px [expr {min(max($cx, $x0), $x1)}]
    set py [expr {min(max($cy, $y0), $y1)}]
    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

proc create_guide {net layer via_layer x0 y0 x1 y1 congested term} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $created setIsConnectedToTerm $term
}

proc keep_earlier_guides {touched growth reach} {
  global saved_guides earlier_net
  set tech [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  set metal2 [$tech findLayer Metal2]
  set metal3 [$tech findLayer Metal3]
  set reach [expr {round($reach * [$tech getDbUnitsPerMicron])}]
  set kept 0
  set patched 0
  set far 0
  foreach {name net} $touched {
    set sources {}
    foreach iterm [$net getITerms] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $earlier_net $key] && [dict get $earlier_net $key] ni $sources} {
        lappend sources [dict get $earlier_net $key]
      }
    }
    if {![llength $sources]} {
      continue
    }
    set guides {}
    foreach source $sources {
      lappend guides {*}[dict get $saved_guides $source]
    }
    set before 0
    set gcell {}
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1
      incr before [expr {max($x1 - $x0, $y1 - $y0)}]
      if {$gcell eq {} || min($x1 - $x0, $y1 - $y0) < $gcell} {
        set gcell [expr {min($x1 - $x0, $y1 - $y0)}]
      }
    }
    if {[microns [expr {[guide_length $net] - $before}]] < $growth} {
      continue
    }
    # a patch for each pin outside the earlier guides
    set patches {}
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {![pin_outside $pin $guides]} {
        continue
      }
      set nearest [nearest_guide_point $pin $guides]
      if {$nearest eq {} || [lindex $nearest 0] > $reach} {
        set patches far
        break
      }
      lassign $nearest distance px py
      set half [expr {$gcell / 2}]
      lappend patches [list [expr {min([$pin xMin], $px) - $half}] [expr {min([$pin yMin], $py) - $half}] \
        [expr {max([$pin xMax], $px) + $half}] [expr {max([$pin yMax], $py) + $half}]]
    }
    if {$patches eq "far"} {
      incr far
      continue
    }
    $net clearGuides
    foreach guide $guides {
      create_guide $net {*}$guide
    }
    foreach patch $patches {
      create_guide $net $metal1 $metal2 {*}$patch 0 1
      create_guide $net $metal2 $metal2 {*}$patch 0 0
      create_guide $net $metal2 $metal3 {*}$patch 0 0
      create_guide $net $metal3 $metal3 {*}$patch 0 0
    }
    incr kept
    incr patched [llength $patches]
  }
  puts "nets routed again on their earlier guides: $kept, with $patched patches to pins outside them; $far more with a pin beyond reach keep the new ones"
}

# guides that follow a net's routed wire, where the chip-wide global route gives it a detour
# The global route at each round's start routes every net afresh, blind to the wires already routed, and sends some
# nets round the SRAM rows. A net whose wire the detailed router then rips up and routes again, though none of its
# pins changed, follows that detour: in trial t22 the third round took core.estimate_b_data[48], 724 um routed, along
# its 4,824 um of guides to 3,048 um, and its driver (sg13g2_sdfrbpq_1) missed its capacitance limit by 0.23 pF.
# Each net whose guides are eco.stale_guide_ratio times its wire and eco.stale_guide_um longer gets guides on its
# own wire instead: a box one global-routing cell wide round each segment on the segment's layer, and one on each
# layer of each via.
# the wire's length in database units, and its guide boxes
proc wire_guides {net half} {
  set tech [[ord::get_db] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set boxes {}
  set length 0
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$previous eq ""} {
        error "wire of [$net getName]: a via without a point before it"
      }
      set lower $layer
      set layer [$decoder getLayer]
      lassign $previous x y
      set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      # the layer below carries the via to the one above
      set bottom [expr {[$lower getRoutingLevel] < [$layer getRoutingLevel] ? $lower : $layer}]
      set top [expr {$bottom eq $lower ? $layer : $lower}]
      lappend boxes [list $bottom $top {*}$box] [list $top $top {*}$box]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      set start [expr {$previous eq "" ? [list $x $y] : $previous}]
      lassign $start x0 y0
      incr length [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend boxes [list $layer $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
        [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
      set previous [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
      set start [expr {$previous eq "" ? [list $x $y] : $previous}]
      lassign $start x0 y0
      incr length [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend boxes [list $layer $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
        [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
      set previous [list $x $y]
    }
  }
  return [list $length $boxes]
}
proc follow_wires {ratio extra} {
  global saved_guides guided_length
  set block [ord::get_db_block]
  # half a global-routing cell: the narrower side of the guides, at its most common
  set sides {}
  set looked 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr sides [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      incr looked
    }
    if {$looked > 5000} {
      break
    }
  }
  if {$looked == 0} {
    error "no guides to take the global-routing cell from"
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
  set half [expr {$side / 2}]
  set extra [expr {round($extra * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set count 0
  set saved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set guided [guide_length $net]
    if {$guided <= $extra} {
      continue
    }
    lassign [wire_guides $net $half] wire boxes
    if {$guided <= $ratio * $wire + $extra} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    set guides {}
    foreach box $boxes {
      lassign $box layer via_layer x0 y0 x1 y1
      set term 0
      foreach pin $pins {
        if {[$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0} {
          set term 1
          break
        }
      }
      lappend guides [list $layer $via_layer $x0 $y0 $x1 $y1 0 $term]
    }
    $net clearGuides
    foreach guide $guides {
      create_guide $net {*}$guide
    }
    # and for the rest of the round, as its guides before the repair
    dict set saved_guides [$net getName] $guides
    dict set guided_length [$net getName] [guide_length $net]
    incr saved [expr {$guided - [guide_length $net]}]
    incr count
  }
  puts [format "guides on the routed wire for %d nets whose guides were over %s times their wire and %.0f um more, %.0f um of guides fewer" \
    $count $ratio [microns $extra] [microns $saved]]
}

remove_fillers
global_route -congestion_iterations 100
set incremental [expr {![info exists ::env(ECO_GROUTE)] || $::env(ECO_GROUTE) eq "incremental"}]
if {$incremental} {
  global_route -start_incremental
}
step_time global_route

# Sign-off takes the kit's extraction rules as nominal and reads the slow corner with 1.12 times their capacitance
# (max RC) and the fast corner with 0.88 times (min RC), by the SPEF's capacitance unit. The ECO reads the same
# scaled copies of each extraction. With the nominal SPEF at both corners, the ECO of run real13 saw -0.78 ns and 50
# failing endpoints where sign-off saw -1.03 ns and 404 on the same database.
# With a scale, each corner's factor is multiplied by it.
proc read_scaled_spef {spef {scale 1.0}} {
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
    set factor [format %.4f [expr {[dict get $eco cap_factor $corner] * $scale}]]
    set scaled "[file rootname $spef]_$corner.spef"
    exec sed "${unit_line}s/.*/*C_UNIT $factor PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    puts "$corner corner: [file tail $spef] with its capacitance times $factor"
  }
}

# timing on the routed wires, from the detailed route's extraction
# Nets that the repair changes or adds are estimated from their placement.
estimate_parasitics -placement
read_scaled_spef $build/$source_stage.spef
puts "before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffers that the two steps below raise in place wait until repair_design has run. A cell raised (odb swapMaster or
# replace_cell alike) before the stage's first resizer command leaves the estimator's parasitics invalid, and the next
# insert_buffer stops with EST-0104: run rc8's second round stopped so, where its first round had inserted a buffer
# before its first raise. A hold repair to -100 ns ahead of them, which changes nothing, then stopped repair_design
# with RSZ-0074 on a net whose global route it could not follow.
set deferred_raises {}

# a strong buffer beside each weak driver of a long routed net
# Nets between the correlator channels and the rows below them are routed round the SRAM rows: one o21ai_1 of
# the weight generator drives 1.7 mm for an HPWL of 332 um, with a 6 ns slew. repair_design sizes such a net by
# its Steiner tree and does not see the detour, so a buffer beside the driver takes every load.
# The report names instances as the timing graph prints them, core.derotator_a.derot_q1[9]$_DFFE_PN0P_, while the
# database keeps the brackets escaped: until trial t8 the ECO found 9 of the 54 nets that trial t7's second round
# reported, and left the registers' nets with capacitance misses as they were.
proc find_reported_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  return $inst
}
# a point for a new cell beside a pin: the pin itself, or for a macro's pin the point just outside the macro's halo
# on the side nearest the pin, since no row runs under a macro or its halo
proc beside_pin {iterm} {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set gap [expr {[dict get $::floorplan halo] + 1.0}]
  set sides [list \
    [expr {$x - [ord::dbu_to_microns [$box xMin]]}] [list [expr {[ord::dbu_to_microns [$box xMin]] - $gap}] $y] \
    [expr {[ord::dbu_to_microns [$box xMax]] - $x}] [list [expr {[ord::dbu_to_microns [$box xMax]] + $gap}] $y] \
    [expr {$y - [ord::dbu_to_microns [$box yMin]]}] [list $x [expr {[ord::dbu_to_microns [$box yMin]] - $gap}]] \
    [expr {[ord::dbu_to_microns [$box yMax]] - $y}] [list $x [expr {[ord::dbu_to_microns [$box yMax]] + $gap}]]]
  set best ""
  foreach {distance point} $sides {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location $point
    }
  }
  return $location
}
# The report names a macro's pins with their bus index, core.taps_a.collar.macro/A_DOUT[29], so the pin's name is
# taken up to the first blank: until run rc7 the ECO read only word characters there and left the SRAM output
# that missed its capacitance limit at sign-off (70.9 fF against 64 fF) as it was. A macro's output takes a buffer
# beside the macro like any weak driver.
# A driver as strong as the buffer keeps its net, since a buffer beside it only adds a stage. Where such a net's
# loads miss the slew limit, the wire's own resistance is the cause: in run rc11 a repeater (sg13g2_buf_8) drove
# 1,615 um to nine BIST data inputs of two correlator SRAMs, 0.635 ns against their limit of 0.595 ns at sign-off,
# and no round changed it. In the rounds named in eco.load_buffer_rounds, each instance's missing inputs on such a
# net take a buffer of their own beside them (for an SRAM, just outside its halo), which the long wire then drives.
proc buffer_routed_violators {report cell} {
  set block [ord::get_db_block]
  set nets {}
  set missing_loads {}
  set lost {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![string match "*VIOLATED*" $line] || ![regexp {^\s*(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      continue
    }
    set inst [find_reported_inst $block $inst_name]
    if {$inst eq "NULL"} {
      lappend lost $inst_name
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL"} {
      lappend lost "$inst_name/$pin_name"
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
      if {[$iterm isInputSignal]} {
        dict lappend missing_loads [$net getName] $iterm
      }
    }
  }
  close $file
  if {[llength $lost] > 0} {
    error "[llength $lost] reported instances not in the database: [lrange $lost 0 4]"
  }
  set count 0
  set raised 0
  set load_side 0
  set load_side_nets 0
  set load_rounds [dict get $::eco load_buffer_rounds]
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
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    # a driver as strong as the buffer keeps its net; missing loads take a buffer beside them
    set master [[$driver getInst] getMaster]
    if {[$master getType] ni {CORE BLOCK} || [regexp {_(8|16)$} [$master getName]]} {
      if {$::round ni $load_rounds || ![dict exists $missing_loads [$net getName]]} {
        continue
      }
      set groups {}
      foreach iterm [dict get $missing_loads [$net getName]] {
        dict lappend groups [[$iterm getInst] getName] $iterm
      }
      dict for {inst_name iterms} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach iterm [lsort -unique $iterms] {
          lassign [beside_pin $iterm] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins [sta::find_pin [$iterm getName]]
        }
        set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $pins \
          -location $location -buffer_name "${::target}_load_$load_side" -net_name "${::target}_load_${load_side}_net"
        puts "buffer ${::target}_load_$load_side beside [llength $pins] inputs of $inst_name on [$net getName]"
        incr load_side
      }
      incr load_side_nets
      continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend ::deferred_raises [[$driver getInst] getName]
      incr raised
      continue
    }
    set location [beside_pin $driver]
    insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $loads \
      -location $location -buffer_name "${::target}_drive_$count" -net_name "${::target}_drive_${count}_net"
    incr count
  }
  puts "strong buffers behind $count routed nets with slew or capacitance misses, $raised buffers to be raised to $cell"
  puts "buffers beside the missing loads of strong drivers: $load_side on $load_side_nets nets"
  return $count
}
# The nets are found on the extraction with eco.violator_cap_margin more capacitance, and buffered on the plain one:
# in trial t12 sign-off's extraction gave a collar's read data net 303.6 fF against its driver's limit of 300 fF,
# where the ECO's own read under the limit. repair_design, which follows, sizes by the Steiner tree and misses such
# a net too.
# The wire capacitance of a probe net, the longest of the first 300 driven signal nets (or more, until one has 5 fF),
# shows that each read replaces the one before.
proc wire_capacitance {net} {
  with_output_to_variable report [list report_net -digits 6 [get_full_name $net]]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "no wire capacitance in report_net of [get_full_name $net]"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}
set probe_net ""
set probe_plain 0.0
set looked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set sta_net [get_nets -of_objects [sta::find_pin [[lindex [$net getITerms] 0] getName]]]
  set capacitance [wire_capacitance $sta_net]
  if {$capacitance > $probe_plain} {
    set probe_net $sta_net
    set probe_plain $capacitance
  }
  if {[incr looked] >= 5000 || ($looked >= 300 && $probe_plain >= 0.005)} {
    break
  }
}
if {$probe_net eq "" || $probe_plain < 0.005} {
  error "no probe net with 5 fF of wire among the first $looked signal nets"
}
set scale [expr {1.0 + [dict get $eco violator_cap_margin]}]
read_scaled_spef $build/$source_stage.spef $scale
set probe_scaled [wire_capacitance $probe_net]
report_check_types -max_slew -max_capacitance -violators > $build/${::target}_violators.txt
read_scaled_spef $build/$source_stage.spef
set probe_again [wire_capacitance $probe_net]
puts [format "probe net %s: %.6f pF of wire, %.6f pF with the margin, %.6f pF again" [get_full_name $probe_net] \
  $probe_plain $probe_scaled $probe_again]
if {abs($probe_scaled / $probe_plain - $scale) > 0.01 || abs($probe_again / $probe_plain - 1.0) > 0.001} {
  error "the extraction's capacitance did not follow its scale on the probe net"
}
buffer_routed_violators $build/${::target}_violators.txt [dict get $eco drive_buffer]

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
# A buffer is raised to the drive buffer's size in place, since a buffer behind it only lengthens the chain: in
# run rc7's second round the worst path ran through 23 buffers of one fanout tree, seven of them added by the
# two rounds behind fanout buffers of sg13g2_buf_1 to buf_4 (-0.36 ns).
# A driver of the smallest size takes the buffer from a lower load, eco.critical_weak_net_pf: in trial t7 an
# sg13g2_a221oi_1 of the weight generator drove 93 fF with a 1.84 ns slew, and an o21ai_1 77 fF with 1.17 ns, on
# the worst path (-0.556 ns), both under eco.critical_net_pf.
proc buffer_critical_nets {cell min_capacitance weak_capacitance max_paths} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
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
  set raised 0
  dict for {net_name driver} $candidates {
    # the timing graph's net, whose name is not escaped as the database's can be
    set sta_net [get_nets -of_objects [sta::find_pin [$driver getName]]]
    set limit [expr {[regexp {_1$} [[[$driver getInst] getMaster] getName]] ? $weak_capacitance : $min_capacitance}]
    if {[net_capacitance $sta_net] < $limit} {
      continue
    }
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend ::deferred_raises [[$driver getInst] getName]
      incr raised
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $cell -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "${::target}_critical_$count" -net_name "${::target}_critical_${count}_net"
    incr count
  }
  puts "strong buffers behind $count of [dict size $candidates] driven nets on failing paths, $raised buffers to be raised to $cell"
  return $count
}
buffer_critical_nets [dict get $eco drive_buffer] [dict get $eco critical_net_pf] [dict get $eco critical_weak_net_pf] \
  [dict get $eco critical_paths]
step_time critical_nets

# One-time insertions of the first round, which a second round, on the first round's routed wires, leaves as
# they are.
if {$round == 1} {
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
}
source flow/lockup.tcl
source flow/row_orientation.tcl
if {$round == 1} {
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
    # Run rc4 left the link from a capture FIFO's Gray read pointer into its synchronizer's first stage 12 ps short
    # of hold in scan mode at the fast corner behind one delay cell, so each link gets eco.scan_link_delay_cells.
    for {set stage 0} {$stage < [dict get $eco scan_link_delay_cells]} {incr stage} {
      insert_buffer -buffer_cell [dict get $eco delay_cell] -net [sta::find_net [[$scan_pin getNet] getName]] \
        -load_pins [list [sta::find_pin [$scan_pin getName]]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "scan_link_delay_${links}_$stage" -net_name "scan_link_delay_${links}_${stage}_net"
    }
    incr links
  }
  puts "scan links between clock domains: $links, each behind [dict get $eco scan_link_delay_cells] delay cells"

  # a delay cell on each register that captures another clock domain's register directly or through one or two
  # gates
  # In scan mode the SPI and sample flops take core_clk through the clock muxes and short trees, ahead of the core
  # registers at the ends of the core clock's tree. Their functional crossings to the core registers then need hold
  # in scan mode, while functional timing takes these crossings as asynchronous and repairs no hold on them. The
  # crossings are bounded by one core clock period in every mode, which leaves room for the delay; a register whose
  # bound leaves less than eco.crossing_setup_slack keeps its path as it is. In run real13 the SPI port's write data
  # reached core.registers.write_data_held through two gates, missed by the one-gate search, and missed scan-mode
  # hold by up to 14 ps. The other direction needs it too: in run real15 the core-side read pointers of the capture
  # FIFOs (core.capture_a.sample_fifo.read_gray) missed scan-mode hold by 0.111 ns at the fast corner and 0.184 ns at
  # the slow corner at the first stage of their synchronizers into the adc_clk domain, on 14 endpoints, so every
  # register whose data comes from a register of another domain gets the delay, whichever domain captures.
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
  set crossing_cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master])} {
      continue
    }
    set capture [clock_domain $inst]
    if {$capture eq "unknown"} {
      continue
    }
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
      continue
    }
    set foreign 0
    foreach source [crossing_source_domains [$data_pin getNet] [dict get $eco crossing_levels]] {
      if {$source ne "unknown" && $source ne $capture} {
        set foreign 1
      }
    }
    if {!$foreign} {
      continue
    }
    # Trial t3 left the capture FIFO's Gray read pointer 11 ps short of hold in scan mode at the fast corner at its
    # synchronizer's first stage behind one delay cell, so each crossing gets up to eco.crossing_delay_cells, each
    # only while the setup slack at the pin is still eco.crossing_setup_slack or more.
    set cells 0
    for {set stage 0} {$stage < [dict get $eco crossing_delay_cells]} {incr stage} {
      set slack [get_property [sta::find_pin [$data_pin getName]] slack_max]
      if {[string is double -strict $slack] && $slack < [dict get $eco crossing_setup_slack]} {
        puts "crossing into [$inst getName] left with $stage delay cells: setup slack $slack ns"
        break
      }
      lassign [$data_pin getAvgXY] found x y
      insert_buffer -buffer_cell [dict get $eco delay_cell] -net [sta::find_net [[$data_pin getNet] getName]] \
        -load_pins [list [sta::find_pin [$data_pin getName]]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "crossing_delay_${crossings}_$stage" -net_name "crossing_delay_${crossings}_${stage}_net"
      incr cells
    }
    if {$cells > 0} {
      incr crossings
      incr crossing_cells $cells
    }
  }
  puts "registers that capture another clock domain: $crossings, behind $crossing_cells delay cells"
}

# a stronger driver for each net that the extraction gives in pieces
# Run rc4's detailed route left net5172 with its driver apart from its eight loads in the extraction, while lvs
# found it whole; routed again from the same pin (trial t4) it came out the same. The driver's next size has
# other pin shapes, and so other access points and another first wire. flow/spef_pieces.py lists such nets.
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp {^(.*_)(\d+)$} [$candidate getName] -> other other_size] && $other eq $stem && $other_size > $size
          && ($best eq "" || $other_size < [lindex $best 0])} {
        set best [list $other_size [$candidate getName]]
      }
    }
  }
  return [lindex $best 1]
}
set pieces_file $build/${source_stage}_pieces.txt
if {![file exists $pieces_file]} {
  error "$pieces_file is missing"
}
set pieces [open $pieces_file]
while {[gets $pieces name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name in $pieces_file is not in the database"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [next_size [$driver getMaster]] eq ""} {
    puts "net $name in pieces: no driver with a next size, routed again as it is"
    continue
  }
  set larger [next_size [$driver getMaster]]
  puts "net $name in pieces: driver [$driver getName] from [[$driver getMaster] getName] to $larger"
  replace_cell [$driver getName] $larger
}
close $pieces

# clock pins whose routed slew misses
# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner. In run real15 the tree under one
# of the BIST controller's clock gates reached five flops on both sides of a macro row, 484 ps at the typical corner
# (core.bist.drain_count[0]/CLK): the tree builder sized it from placement, and the router's detour round the row is
# longer. Each clock net with a register clock pin over eco.clock_slew_slow_ns at the slow corner, on the detailed
# route's wires, gets a stronger driver: a smaller clock buffer is raised to eco.clock_drive_buffer, and any other
# driver (a clock gate, a clock multiplexer, a buffer already as strong) gets that buffer beside the pins that miss,
# at their centre, driving them alone.
proc repair_clock_slew {limit cell} {
  set block [ord::get_db_block]
  set misses {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend misses [[$iterm getNet] getName] $iterm
  }
  puts [format "clock pins: worst slew %.3f ns at the slow corner, %d nets with pins over %.3f ns" $worst [dict size $misses] $limit]
  set strength [string range $cell [expr {[string last _ $cell] + 1}] end]
  set raised 0
  set added 0
  dict for {net_name iterms} $misses {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "clock net $net_name: no driving cell, left as it is"
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^sg13g2_buf_(\d+)$} [$master getName] -> size] && $size < $strength} {
      puts "clock net $net_name: [[$driver getInst] getName] raised from [$master getName] to $cell, [llength $iterms] pins over the limit"
      replace_cell [[$driver getInst] getName] $cell
      incr raised
      continue
    }
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [sta::find_pin [$iterm getName]]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]
    puts "clock net $net_name: $cell at ($x, $y) ahead of [llength $iterms] pins, driver [[$driver getInst] getName] ([$master getName])"
    insert_buffer -buffer_cell $cell -net [sta::find_net $net_name] -load_pins $pins -location [list $x $y] \
      -buffer_name "${::target}_clock_$added" -net_name "${::target}_clock_${added}_net"
    set new_net [[lindex $iterms 0] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setSourceType NETLIST
      }
    }
    incr added
  }
  puts "clock nets: $raised drivers raised, $added buffers added"
}
repair_clock_slew [dict get $eco clock_slew_slow_ns] [dict get $eco clock_drive_buffer]
step_time clock_slew

# electrical, setup and hold repair
set test_pins [get_ports {test_mode scan_en bist_en}]
unset_case_analysis $test_pins
set_dont_use {sg13g2_dlygate*}
repair_design -slew_margin [dict get $eco slew_margin] -cap_margin [dict get $eco cap_margin]
set_case_analysis 0 $test_pins
step_time repair_design
foreach name [lsort -unique $deferred_raises] {
  if {[$block findInst $name] eq "NULL"} {
    error "buffer $name, to be raised, is gone after repair_design"
  }
  replace_cell $name [dict get $eco drive_buffer]
}
puts "buffers raised to [dict get $eco drive_buffer] after repair_design: [llength [lsort -unique $deferred_raises]]"
# core_clk skew inside units, trimmed on this round's extraction (flow/clock_trim.tcl)
if {$round in [dict get $eco clock_trim_rounds]} {
  source flow/clock_trim.tcl
  unset_dont_use {sg13g2_dlygate*}
  clock_trim [dict get $eco clock_trim_limit] [dict get $eco clock_trim_margin] [dict get $eco clock_trim_cells] \
    [dict get $eco clock_trim_passes] [dict get $eco clock_slew_slow_ns] [dict get $cts cluster_diameter]
  set_dont_use {sg13g2_dlygate*}
  step_time clock_trim
}
# Setup repair here sizes and swaps only. With buffering it strung 435 of its 508 buffers into chains, one of
# 30 buffers on a single path, and removing them is not possible inside the incremental global route. Taking a
# buffer out there stopped run real15 with GRT-0703, so buffers stay.
# The margin is set per round (eco.setup_margin). In run rc8 the two rounds' repairs ended on the
# flow's view (+0.003 and +0.103 ns) and the rerouted, re-extracted database then read -0.14 and -0.23 ns: the
# legalization of the resized cells and the reroute of their nets and neighbours cost 0.14 to 0.33 ns. Trial t15
# repeated trial t14's second round with a margin of 0.35 ns: 210 cells raised where t14 raised 20, and sign-off's
# setup went from -0.179 to +0.130 ns with hold at +0.052 ns.
set setup_margin [lindex [dict get $eco setup_margin] [expr {$round - 1}]]
if {![string is double -strict $setup_margin]} {
  error "eco.setup_margin has no margin for round $round"
}
puts "setup repair margin for round $round: $setup_margin ns"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
step_time repair_setup

unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin [dict get $cts hold_margin]
step_time repair_hold

# a delay cell ahead of each macro input with less hold slack than eco.macro_hold_margin
# In run rc7 the flow's last extraction gave the taps_a SRAM's A_DIN[23] +0.05 ns of hold at the fast corner and
# sign-off's -0.008 ns; trial t12 read -0.018 ns there, while register-to-register checks repaired to the same
# cts.hold_margin passed at sign-off. The cause of the difference at the macro pins is not settled. The delay cell
# (eco.macro_hold_cell) adds 0.08 to 0.12 ns at the fast corner, and goes in only where the pin's setup slack is
# eco.macro_hold_setup_slack or more.
proc delay_macro_inputs {cell margin setup_room max_paths} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $max_paths -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path_end pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] getType] ne "BLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set pins [$iterm getName] $iterm
  }
  set count 0
  set short 0
  dict for {name iterm} $pins {
    set sta_pin [sta::find_pin $name]
    set setup [get_property $sta_pin slack_max]
    if {![string is double -strict $setup] || $setup < $setup_room} {
      puts "macro input $name left without a delay cell: setup slack $setup ns"
      incr short
      continue
    }
    insert_buffer -buffer_cell $cell -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list $sta_pin] \
      -location [beside_pin $iterm] -buffer_name "${::target}_macro_hold_$count" -net_name "${::target}_macro_hold_${count}_net"
    incr count
  }
  puts "macro inputs under [format %.3f $margin] ns of hold slack: [dict size $pins], $count behind a delay cell, $short without setup room"
  return $count
}
delay_macro_inputs [dict get $eco macro_hold_cell] [dict get $eco macro_hold_margin] [dict get $eco macro_hold_setup_slack] 2000
step_time macro_hold

# one legalization, bounded or not; the cells that it could not place, empty when it placed all
# The cells come from the legalizer's report file, since its log stops naming them after 1,000 lines.
proc legalize {bound} {
  global build
  set report $build/${::target}_legalization.json
  file delete $report
  if {$bound eq ""} {
    set failed [catch {detailed_placement -report_file_name $report} message]
  } else {
    set failed [catch {detailed_placement -max_displacement $bound -report_file_name $report} message]
  }
  if {!$failed} {
    return {}
  }
  if {![string match *DPL-0036* $message]} {
    error "legalization: $message"
  }
  set file [open $report]
  set failures [dict get [::json::json2dict [read $file]] DPL category Placement_failures violations]
  close $file
  set stuck {}
  foreach failure $failures {
    foreach source [dict get $failure sources] {
      set inst [[ord::get_db_block] findInst [dict get $source name]]
      if {$inst eq "NULL"} {
        error "legalization: no instance [dict get $source name]"
      }
      lappend stuck $inst
    }
  }
  if {[llength $stuck] == 0} {
    error "legalization failed without naming a cell"
  }
  return $stuck
}

# unchanged cells within a distance (um) of the given ones
proc cells_near {insts distance candidates} {
  set reach [ord::microns_to_dbu $distance]
  set bins {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict set bins [expr {$x / $reach}],[expr {$y / $reach}] 1
  }
  set found {}
  foreach inst $candidates {
    lassign [$inst getLocation] x y
    set bin_x [expr {$x / $reach}]
    set bin_y [expr {$y / $reach}]
    foreach bin [list $bin_x,$bin_y [expr {$bin_x - 1}],$bin_y [expr {$bin_x + 1}],$bin_y $bin_x,[expr {$bin_y - 1}] \
        $bin_x,[expr {$bin_y + 1}] [expr {$bin_x - 1}],[expr {$bin_y - 1}] [expr {$bin_x + 1}],[expr {$bin_y + 1}] \
        [expr {$bin_x - 1}],[expr {$bin_y + 1}] [expr {$bin_x + 1}],[expr {$bin_y - 1}]] {
      if {[dict exists $bins $bin]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# a cell that may give way: logic off the clock network, no register, latch or antenna diode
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

# cells of the group held where another cell has returned to its own place start again from where the repair put
# them, so that their move stays within the bound
# Cells that return stand where a legal placement had them, so they never overlap each other.
proc free_overlaps {inst group start} {
  set box [$inst getBBox]
  foreach other $group {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getPlacementStatus] eq "LOCKED" && [$other_box yMin] == [$box yMin]
        && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      $other setPlacementStatus PLACED
      put_back $other [dict get $start [$other getName]]
    }
  }
}

# A cell's place is its location and its orientation. detailed_placement flips a cell that it moves into a row of
# the other orientation, so a cell sent back to an earlier place takes that place's orientation with it; run rc2
# sent cells back by location alone and left 377 of them flipped against their rows, with their VDD pins on the
# VSS rails (sign-off's grid, lvs and drc items).
proc place_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient]]
}

proc put_back {inst place} {
  lassign $place x y orient
  # setOrient keeps the cell's origin and so moves its lower-left corner: the orientation first, then the location
  $inst setOrient $orient
  $inst setLocation $x $y
}

# Legalization with room made: the unchanged logic cells within 20 um of a cell without room may give way, within
# the same bound. One that then finds no room, or has moved further than the bound over several passes, returns to
# where it stood and is held, and after 100 passes all of them do. Once no such cell returns, a resized cell still
# without room is taken back: the cell returns to its master and place and is held. What is left without room is
# returned. Every held cell stands where a legal placement had it, so held cells never overlap.
proc legalize_with_room {group stuck bound before start locked revertable yielding_name reverted_name} {
  upvar $yielding_name yielding $reverted_name reverted
  set home {}
  foreach inst $locked {
    dict set home [$inst getName] [place_of $inst]
  }
  lassign [lmap limit $bound {ord::microns_to_dbu $limit}] reach_x reach_y
  set freed 0
  for {set round 0} {[llength $stuck] > 0} {incr round} {
    # cells of the group that found room are held there, so that later passes do not carry them further
    foreach inst $group {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $stuck} {
        $inst setPlacementStatus LOCKED
      }
    }
    if {!$freed} {
      set freed [llength $yielding]
      foreach inst [cells_near $stuck 20.0 $locked] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [may_yield $inst]} {
          $inst setPlacementStatus PLACED
          lappend yielding $inst
        }
      }
      set freed [expr {[llength $yielding] - $freed + 1}]
      puts "[llength $stuck] cells without room within the bound; [expr {$freed - 1}] unchanged cells near them free to give way"
    } else {
      set returned 0
      foreach inst $yielding {
        lassign [dict get $start [$inst getName]] x0 y0
        lassign [$inst getLocation] x1 y1
        if {[$inst getPlacementStatus] ne "LOCKED" && ($round >= 100 || $inst in $stuck || abs($x1 - $x0) > $reach_x
            || abs($y1 - $y0) > $reach_y)} {
          put_back $inst [dict get $home [$inst getName]]
          $inst setPlacementStatus LOCKED
          free_overlaps $inst $group $start
          set yielding [lsearch -all -inline -not -exact $yielding $inst]
          incr returned
        }
      }
      if {$returned == 0} {
        set left {}
        foreach inst $stuck {
          if {$inst ni $revertable} {
            lappend left $inst
            continue
          }
          set name [$inst getName]
          lassign [dict get $before $name] master x y
          puts "resize of $name to [[$inst getMaster] getName] taken back: no room within the bound"
          replace_cell $name $master
          put_back $inst [dict get $start $name]
          $inst setPlacementStatus LOCKED
          incr reverted
          free_overlaps $inst $group $start
        }
        if {[llength $left] == [llength $stuck]} {
          return $stuck
        }
      }
    }
    set stuck [legalize $bound]
  }
  return {}
}

# Unchanged cells are locked while the new and resized ones are legalized, so that only they move, and no further
# than eco.max_move (x and y, um) from where the repair put them. In runs real13 and real14 the unbounded
# legalization moved a sized-up flop 246.5 and 296.3 um from its place; in real14 its clock pin then missed the
# clock slew limit. Resized cells go first, with the new ones held where the repair put them, and then the new ones,
# with the resized ones held; both with room made where needed. A new cell still without room is placed within
# twice and four times the bound, with every other cell held, and only then without a bound, and counted.
proc legalize_changed {before bound} {
  set block [ord::get_db_block]
  set locked {}
  set resized {}
  set new {}
  set start {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    dict set start $name [place_of $inst]
    if {![dict exists $before $name]} {
      lappend new $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set yielding {}
  set reverted 0
  set unchanged [lmap inst $locked {expr {[dict exists $before [$inst getName]] ? $inst : [continue]}}]
  legalize_with_room $resized [legalize $bound] $bound $before $start $unchanged $resized yielding reverted
  foreach inst [concat $resized $yielding] {
    $inst setPlacementStatus LOCKED
  }
  foreach inst $new {
    $inst setPlacementStatus PLACED
  }
  set stuck [legalize_with_room $new [legalize $bound] $bound $before $start $unchanged {} yielding reverted]
  foreach inst $yielding {
    $inst setPlacementStatus LOCKED
  }
  set beyond [llength $stuck]
  if {$beyond > 0} {
    foreach inst $new {
      if {$inst ni $stuck} {
        $inst setPlacementStatus LOCKED
      }
    }
    foreach scale {2 4 0} {
      if {$scale == 0} {
        puts "[llength $stuck] new cells without room within 4 times the bound, placed without one"
        set stuck [legalize ""]
      } else {
        puts "[llength $stuck] new cells without room within the bound, placed within $scale times it"
        set stuck [legalize [lmap limit $bound {expr {$scale * $limit}}]]
      }
      if {[llength $stuck] == 0} {
        break
      }
    }
    # Still without room: the unchanged cells within 20 um that may move give way, as last resort.
    if {[llength $stuck] > 0} {
      foreach inst $stuck {
        puts "without room: [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um"
      }
      set freed 0
      foreach inst [cells_near $stuck 20.0 $unchanged] {
        if {[may_yield $inst]} {
          $inst setPlacementStatus PLACED
          lappend yielding $inst
          incr freed
        }
      }
      puts "[llength $stuck] new cells without room; $freed unchanged cells near them free to give way"
      set stuck [legalize $bound]
      if {[llength $stuck] > 0} {
        set stuck [legalize [lmap limit $bound {expr {4 * $limit}}]]
      }
    }
    if {[llength $stuck] > 0} {
      error "legalization: [llength $stuck] new cells without room"
    }
  }
  foreach inst [concat $locked $resized $new $yielding] {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  if {[check_row_orientation] > 0} {
    error "legalization left cells against their row's orientation"
  }
  # the largest move, straight line, of a changed cell and of an unchanged one that gave way
  foreach kind {changed yielding} cells [list [concat $resized $new] [lsort -unique $yielding]] {
    set largest($kind) 0.0
    set largest_name($kind) none
    set moved($kind) 0
    set far($kind) 0
    foreach inst $cells {
      lassign [dict get $start [$inst getName]] x0 y0
      lassign [$inst getLocation] x1 y1
      set move [expr {hypot([ord::dbu_to_microns [expr {$x1 - $x0}]], [ord::dbu_to_microns [expr {$y1 - $y0}]])}]
      if {$move > 0} {
        incr moved($kind)
      }
      if {$move > 20.0} {
        incr far($kind)
      }
      if {$move > $largest($kind)} {
        set largest($kind) $move
        set largest_name($kind) [$inst getName]
      }
    }
  }
  puts [format "legalization: %d resized and %d new cells, largest move %.1f um (%s), %d moved over 20 um; %d resizes taken back, %d new cells placed beyond the bound; %d unchanged cells gave way, largest move %.1f um (%s)" \
    [llength $resized] [llength $new] $largest(changed) $largest_name(changed) $far(changed) $reverted $beyond \
    $moved(yielding) $largest(yielding) $largest_name(yielding)]
}

# nets of every cell that was resized, moved or added since the state given
proc touched_nets {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $touched
}

# the given nets' wires taken out and routed again
# core_clk trunk held on Metal4 and Metal5 while the changed nets are routed, as in detailed routing
source flow/trunk.tcl

proc route_again {touched round} {
  global build incremental
  # while the wires are still there: a net routed again, whose pins the repair did not change, is not routed afresh
  # by the incremental global route and keeps its guides from the round's start (trial t24 routed
  # core.estimate_b_data[48] along them again, though its wire had taken guides of its own in trial t25)
  follow_wires [dict get $::eco stale_guide_ratio] [dict get $::eco stale_guide_um]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$round round: [dict size $touched] nets routed again"
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $build/${::target}_congestion.rpt
  } else {
    global_route -congestion_iterations 100 -congestion_report_file $build/${::target}_congestion.rpt
  }
  step_time "global_route $round round"
  report_guide_growth "$round round's global route"
  keep_earlier_guides $touched [dict get $::eco guide_growth_um] [dict get $::eco guide_reach_um]
  report_guide_growth "$round round's guides kept"
  hold_trunk
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  follow_wires [dict get $::eco stale_guide_ratio] [dict get $::eco stale_guide_um]
  detailed_route -output_drc $build/${::target}_drc.rpt -output_maze $build/${::target}_maze.log -drc_report_iter_step 10 -verbose 1
  step_time "detailed_route $round round"
}

legalize_changed $before [dict get $eco max_move]
step_time detailed_placement

# a drive buffer beside each raised buffer whose raise the legalization took back
# Such a buffer keeps its master and its routed load: in trial t13 fanout5965, an sg13g2_buf_1 marked to be raised,
# stayed so with 349.2 fF against the 300 fF default limit at sign-off. The new buffer takes every load; the
# placement estimate stands in for the parasitics, since the cells have moved since the extraction was read.
set drive [dict get $eco drive_buffer]
set taken_back {}
foreach name [lsort -unique $deferred_raises] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![regexp {_(8|16)$} [[$inst getMaster] getName]]} {
    lappend taken_back $inst
  }
}
if {[llength $taken_back] > 0} {
  estimate_parasitics -placement
  set before_beside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict set before_beside [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  set count 0
  foreach inst $taken_back {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    insert_buffer -buffer_cell $drive -net [sta::find_net [[$output getNet] getName]] -load_pins $loads \
      -location [beside_pin $output] -buffer_name "${::target}_beside_$count" -net_name "${::target}_beside_${count}_net"
    incr count
  }
  puts "raises taken back: [llength $taken_back], a $drive beside $count of them"
  legalize_changed $before_beside [dict get $eco max_move]
  step_time beside_taken_back
}

# the wires of every net that touches a changed cell, of every clock net left open, and of every net that the
# detailed route's extraction gives in pieces (droute_opens.txt; flow/spef_pieces.py) are routed again
set touched [touched_nets $before]
set opens [open $build/$reroute_list]
while {[gets $opens name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "open net $name is not in the database"
  }
  dict set touched $name $net
}
close $opens
route_again $touched first

# antenna rounds on the changed nets, as in detailed routing
# repair_antennas reports success whether or not it placed a diode, so the rounds stop when the count of diodes
# stays the same, or after eco.antenna_diode_rounds. In trial t7 rounds three to five placed one or two diodes
# each and left one violation.
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

for {set round 0} {$round < [dict get $eco antenna_diode_rounds]} {incr round} {
  remove_fillers
  set diodes [count_diodes]
  report_guide_growth "antenna round [expr {$round + 1}]'s detailed route"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  report_guide_growth "antenna round [expr {$round + 1}]'s diodes"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  if {[count_diodes] == $diodes} {
    break
  }
  follow_wires [dict get $::eco stale_guide_ratio] [dict get $::eco stale_guide_um]
  detailed_route -output_drc $build/${::target}_drc.rpt -output_maze $build/${::target}_maze.log -drc_report_iter_step 10 -verbose 1
  step_time "antenna round [expr {$round + 1}]"
}

# a buffer beside each gate that the diodes leave over the ratio
# Sign-off credits a diode only where it joins the gate's wire below the layer in question, and the router joined
# some through Metal4: in trial t7 the BIST address into one collar stayed at ratio 366 on Metal3 (limit 200)
# through five rounds. A buf_8 beside such a gate ends the long wire on its own input, whose gate area is 3.2 times
# that of a register's data input (0.7254 against 0.2262 um2).
proc antenna_violations {report} {
  check_antennas -report_file $report
  set pins {}
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$pin eq ""} {
        error "$report: a violation outside a pin's entry"
      }
      dict set pins $pin 1
    }
  }
  close $file
  return [dict keys $pins]
}
proc report_iterm {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna report: no instance for $name"
  }
  set pin [string range $name [expr {$slash + 1}] end]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "antenna report: no pin $name"
  }
  return $iterm
}
set left [antenna_violations $build/${::target}_antennas_diodes.txt]
if {[llength $left] > 0} {
  remove_fillers
  if {$incremental} {
    global_route -start_incremental
  }
  set before_buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict set before_buffers [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  # the timing graph's parasitics no longer match the routed nets, and insert_buffer needs them to
  estimate_parasitics -placement
  set count 0
  foreach name $left {
    set iterm [report_iterm $block $name]
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} {
      puts "antenna: $name left as it is, on a [[$iterm getNet] getSigType] net"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [dict get $eco drive_buffer] -net [sta::find_net [[$iterm getNet] getName]] \
      -load_pins [sta::find_pin [$iterm getName]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "${::target}_antenna_$count" -net_name "${::target}_antenna_${count}_net"
    incr count
  }
  puts "antenna: buffers beside $count of [llength $left] gates that the diodes left over the ratio"
  legalize_changed $before_buffers [dict get $eco max_move]
  route_again [touched_nets $before_buffers] antenna

  # one more diode round for the nets that the buffers' reroute took over the ratio
  # In run rc7's first round the buffer's neighbours gave way, and one of their nets came back at ratio 258.
  if {[llength [antenna_violations $build/${::target}_antennas_buffers.txt]] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    follow_wires [dict get $::eco stale_guide_ratio] [dict get $::eco stale_guide_um]
    detailed_route -output_drc $build/${::target}_drc.rpt -output_maze $build/${::target}_maze.log -drc_report_iter_step 10 -verbose 1
    step_time "antenna round after the buffers"
  }
}
release_trunk
check_antennas -report_file $build/${::target}_antennas.txt
write_db $build/$target.odb


# violations left by the router
set markers 0
set drc [open $build/${::target}_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "router violations $markers"

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$target.spef
read_scaled_spef $build/$target.spef
step_time extraction
set report $build/${::target}_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
foreach corner $corners {
  puts "$corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${::target}_electrical.txt
set violators 0
set file [open $build/${::target}_electrical.txt]
while {[gets $file line] >= 0} {
  if {[string match "*VIOLATED*" $line]} {
    incr violators
  }
}
close $file
puts "slew, capacitance and fanout misses $violators"
puts "after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
