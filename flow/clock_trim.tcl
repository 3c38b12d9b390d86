# core_clk skew inside a unit, trimmed on the routed wires (sourced by flow/eco.tcl in eco.clock_trim_rounds)
# The tree stage balances each unit's taps on placement estimates, and on the routes they part: in run rc11
# core.equalizer's tap means spread from 2.24 to 2.45 ns and core.matched_filter_a's plain tap arrived 0.15 ns
# before its gated ring tree, 0.296 and 0.311 ns of skew against the 0.20 ns target (doc/floorplan.rst). Resizing
# the taps' delay buffers on the global route closed only part of it (trial t21). Here the early flops of each unit
# over eco.clock_trim_limit are lifted into the band below the unit's latest flop: the largest subtree of flops
# alone above them takes a delay cell ahead of its root buffer, and early flops left on a leaf net whose other
# flops leave no room take a cell of their own on that net. The arrivals are read on the extraction that the
# round has loaded, without the derates, and the cells' nets from their placement.

# clock arrival (slow corner, latest) of each flop of core_clk by unit, keyed by the database's pin name
proc trim_unit_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set parts [split [get_full_name $pin] .]
    if {[llength $parts] < 3 || [lindex $parts 0] ne "core"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock trim: no arrival at [get_full_name $pin]"
    }
    dict lappend arrivals [join [lrange $parts 0 1] .] [list [$iterm getName] $arrival $iterm]
  }
  return $arrivals
}

proc trim_drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

# every flop clock pin below a tree buffer, or "" where a sink is anything else (a gate, a latch, a macro)
proc trim_sinks {inst depth} {
  if {$depth > 20} {
    error "clock trim: tree deeper than 20 below [$inst getName]"
  }
  set sinks {}
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    set master [[$load_inst getMaster] getName]
    # a dummy load of the tree builder (clkload*) drives nothing
    if {[regexp {^sg13g2_(buf|inv)_} $master] && [trim_drives_nothing $load_inst]} {
      continue
    }
    if {[regexp {^sg13g2_buf_} $master]} {
      set below [trim_sinks $load_inst [expr {$depth + 1}]]
      if {$below eq ""} {
        return ""
      }
      lappend sinks {*}$below
    } elseif {[[$load getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} $master]} {
      lappend sinks [$load getName]
    } else {
      return ""
    }
  }
  return $sinks
}

# the early and late derates of constraints/interfaces.sdc, which the trim takes off while it reads arrivals, as the
# skew target is read, and sets again after
proc trim_derates {} {
  set sdc [read [set file [open constraints/interfaces.sdc]]]
  close $file
  if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $sdc -> early] ||
      ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $sdc -> late]} {
    error "clock trim: no early and late derates in constraints/interfaces.sdc"
  }
  return [list $early $late]
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock trim: no driver on [$net getName]"
}

proc trim_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property [sta::find_pin $pin] arrival_max_rise}]]
}

proc trim_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property [sta::find_pin $pin] slew_max}]]
}

# A trim cell is chosen by its delay from a table and then measured: the timer's arrivals at its flops with it in
# place, against need and room, and its slew at its loads against the clock slew limit. It is resized through the
# table's cells, faster or slower, until one fits. Up to run rc17 the table gave sg13g2_buf_1 0.15 ns; ahead of a
# tree's sg13g2_buf_16 it added 0.18 to 0.21 ns on rc16's extraction (124 cells), ahead of one flop 0.11 ns and
# ahead of seven 0.24 ns, so the third round's cells lifted their flops past their unit's latest flop.
# cells: the table's cells, fastest first; returns the cell, its added delay and whether it fits
proc trim_fit {inst cells index need room sinks loads before slew_limit} {
  set results {}
  while 1 {
    if {[[$inst getMaster] getName] ne [lindex $cells $index]} {
      replace_cell [$inst getName] [lindex $cells $index]
    }
    set added [expr {[trim_latest $sinks] - $before}]
    set fits [expr {$added <= $room && [trim_slew $loads] <= $slew_limit}]
    dict set results $index [list $added $fits]
    if {!$fits && $index > 0 && ![dict exists $results [expr {$index - 1}]]} {
      incr index -1
      continue
    }
    if {$fits && $added < $need && $index + 1 < [llength $cells] && ![dict exists $results [expr {$index + 1}]]} {
      incr index
      continue
    }
    break
  }
  # the least delay that meets the need, or else the most that fits, or else the fastest tried
  set best ""
  dict for {tried result} $results {
    lassign $result added fits
    if {!$fits} {
      continue
    }
    if {$best eq "" || ($added >= $need && ($best_added < $need || $added < $best_added)) ||
        ($added < $need && $best_added < $need && $added > $best_added)} {
      set best $tried
      set best_added $added
    }
  }
  if {$best eq ""} {
    set best [tcl::mathfunc::min {*}[dict keys $results]]
  }
  if {[[$inst getMaster] getName] ne [lindex $cells $best]} {
    replace_cell [$inst getName] [lindex $cells $best]
  }
  lassign [dict get $results $best] added fits
  return [list [lindex $cells $best] $added $fits]
}

# cells: trim cell and its delay (ns, slow corner) ahead of a tree's buffer in pairs, fastest first
# Every unit over the limit is trimmed in one pass. A subtree may hold flops of several units (leaf clusters are
# shared): the delay must then keep every one of its flops at or below its own unit's latest less the margin, and
# lift the early flops of each unit over the limit to that unit's band.
# Passes follow one another until one inserts nothing, up to passes: a cell ahead of one subtree unloads the net
# that its siblings share, and they arrive earlier.
proc clock_trim {limit margin cells passes slew_limit diameter} {
  set ::trim_count 0
  lassign [trim_derates] early late
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [trim_unit_arrivals]
    # the band's top is each unit's latest flop as the pass finds it. Held at its place before the first pass, with
    # six passes and tighter bands (trials t26a and t26b, on the same input as t25), the units left more early flops
    # unlifted; let to follow over six passes, it rose with each cell that landed later than its estimate, from 2.46
    # to 2.60 ns in the equalizer. Three passes that follow it (trial t25) gave the least skew.
    # A unit whose latest flop lies more than the limit after the median unit's is left to the tree stage, since its
    # band would follow its late tree: in run rc16 the BIST's tree reached 2.900 ns on the second round's extraction,
    # and the trim lifted the BIST's other flops from 2.552 ns toward it.
    set latests [lsort -real [lmap {unit rows} $arrivals {tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]}]]
    set median [lindex $latests [expr {[llength $latests] / 2}]]
    set tops {}
    set over 0
    dict for {unit rows} $arrivals {
      set times [lmap row $rows {lindex $row 1}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      if {$high - $median > $limit} {
        if {$pass == 1} {
          puts [format "clock trim %s: latest flop %.3f ns, %.3f ns after the median unit's, left as it is" $unit $high \
            [expr {$high - $median}]]
        }
        dict set tops $unit $low
        continue
      }
      dict set tops $unit $high
      if {$high - $low > $limit} {
        incr over
      }
      if {$pass > 1 && ($high - $low > $limit - 0.03)} {
        puts [format "clock trim %s before pass %d: %.3f to %.3f ns, %.3f ns of skew" $unit $pass $low $high \
          [expr {$high - $low}]]
      }
    }
    if {$over == 0 || [clock_trim_pass $arrivals $tops $limit $margin $cells $pass $slew_limit $diameter] == 0} {
      break
    }
  }
  set arrivals [trim_unit_arrivals]
  set_timing_derate -early $early
  set_timing_derate -late $late
  dict for {unit rows} $arrivals {
    set times [lmap row $rows {lindex $row 1}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$high - $low > $limit - 0.03} {
      puts [format "clock trim %s after: %.3f to %.3f ns, %.3f ns of skew" $unit $low $high [expr {$high - $low}]]
    }
  }
  puts "clock trim: $::trim_count delay cells"
  return $::trim_count
}

proc clock_trim_pass {arrivals tops limit margin cells pass slew_limit diameter} {
  set block [ord::get_db_block]
  set arrival_of {}
  set unit_of {}
  set latest {}
  set floor {}
  dict for {unit rows} $arrivals {
    set times [lmap row $rows {lindex $row 1}]
    dict set latest $unit [dict get $tops $unit]
    set earliest [tcl::mathfunc::min {*}$times]
    foreach row $rows {
      dict set arrival_of [lindex $row 0] [lindex $row 1]
      dict set unit_of [lindex $row 0] $unit
    }
    if {[dict get $latest $unit] - $earliest > $limit} {
      dict set floor $unit [expr {[dict get $latest $unit] - $limit}]
      puts [format "clock trim pass $pass, %s: %d flops, %.3f to %.3f ns, band %.3f to %.3f" $unit [llength $rows] $earliest \
        [dict get $latest $unit] [dict get $floor $unit] [expr {[dict get $latest $unit] - $margin}]]
    }
  }
  # tree buffers above the early flops of the units over the limit
  set candidates {}
  dict for {unit rows} $arrivals {
    if {![dict exists $floor $unit]} {
      continue
    }
    foreach row $rows {
      if {[lindex $row 1] >= [dict get $floor $unit]} {
        continue
      }
      set net [[lindex $row 2] getNet]
      for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
          break
        }
        dict set candidates [$driver getName] $driver
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  # subtrees of flops alone, largest first
  set subtrees {}
  dict for {name inst} $candidates {
    set sinks [trim_sinks $inst 0]
    if {$sinks ne "" && [llength [lmap sink $sinks {expr {[dict exists $arrival_of $sink] ? [continue] : $sink}}]] == 0} {
      lappend subtrees [list $name [llength $sinks] $sinks]
    }
  }
  set subtrees [lsort -integer -decreasing -index 1 $subtrees]
  puts "clock trim: [dict size $candidates] tree buffers above early flops, [llength $subtrees] with flops alone below"
  set taken {}
  set inserted 0
  foreach subtree $subtrees {
    lassign $subtree name count sinks
    if {[dict exists $taken [lindex $sinks 0]]} {
      continue
    }
    # room above: the least of each flop's own unit latest less margin, less its arrival
    # need below: the most of each early flop's unit floor less its arrival
    set room ""
    set need 0.0
    set low ""
    set high ""
    foreach sink $sinks {
      set unit [dict get $unit_of $sink]
      set arrival [dict get $arrival_of $sink]
      set up [expr {[dict get $latest $unit] - $margin - $arrival}]
      if {$room eq "" || $up < $room} {
        set room $up
      }
      if {[dict exists $floor $unit]} {
        set need [expr {max($need, [dict get $floor $unit] - $arrival)}]
      }
      set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
      set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
    }
    if {$need <= 0.0} {
      continue
    }
    set masters [dict keys $cells]
    set index ""
    foreach {cell delay} $cells {
      if {$index eq "" && $delay >= $need && $delay <= $room} {
        set index [lsearch -exact $masters $cell]
      }
    }
    if {$index eq ""} {
      continue
    }
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    set before [trim_latest $sinks]
    set trim_name "${::target}_clock_trim_$::trim_count"
    incr ::trim_count
    insert_buffer -buffer_cell [lindex $masters $index] -net [sta::find_net [[$input getNet] getName]] \
      -load_pins [list [sta::find_pin [$input getName]]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $trim_name -net_name "${trim_name}_net"
    set trim [trim_driver [$input getNet]]
    lassign [trim_fit $trim $masters $index $need $room $sinks [list [$input getName]] $before $slew_limit] cell added fits
    set units [lsort -unique [lmap sink $sinks {dict get $unit_of $sink}]]
    puts [format "  %s ahead of %s: %d flops (%s) at %.3f to %.3f ns, %.3f ns more (%.3f to %.3f needed)%s" $cell $name \
      $count [join $units ", "] $low $high $added $need $room [expr {$fits ? "" : ", over"}]]
    foreach sink $sinks {
      dict set taken $sink 1
    }
    incr inserted
  }
  # early flops left on a leaf net whose other flops leave no room: a cell of their own on that net, one for each
  # group of them within the tree builder's cluster diameter
  # The tree builder hangs some flops on buffers of its upper levels, far from each other: in run rc16 two flops 200 um
  # apart on one such net took a cell at their centre, whose wires to them added 0.23 ns where 0.17 ns was the room.
  set groups {}
  dict for {unit unit_floor} $floor {
    foreach row [dict get $arrivals $unit] {
      lassign $row sink arrival iterm
      if {$arrival >= $unit_floor || [dict exists $taken $sink]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set net_name [[$iterm getNet] getName]
      set group 0
      while {[dict exists $groups $net_name,$group]} {
        lassign [dict get $groups $net_name,$group] first
        lassign [$first getAvgXY] found first_x first_y
        if {max(abs($x - $first_x), abs($y - $first_y)) <= [ord::microns_to_dbu $diameter]} {
          break
        }
        incr group
      }
      dict lappend groups $net_name,$group $iterm
    }
  }
  set masters [dict keys $cells]
  dict for {key iterms} $groups {
    set net_name [[[lindex $iterms 0] getNet] getName]
    set need 0.0
    set room ""
    set sum_x 0
    set sum_y 0
    set sinks {}
    foreach iterm $iterms {
      set sink [$iterm getName]
      set unit [dict get $unit_of $sink]
      set arrival [dict get $arrival_of $sink]
      set need [expr {max($need, [dict get $floor $unit] - $arrival)}]
      set up [expr {[dict get $latest $unit] - $margin - $arrival}]
      set room [expr {$room eq "" ? $up : min($room, $up)}]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend sinks $sink
    }
    set index ""
    foreach {cell delay} $cells {
      if {$index eq "" && $delay >= $need && $delay <= $room} {
        set index [lsearch -exact $masters $cell]
      }
    }
    if {$index eq ""} {
      puts [format "  no leaf cell for %d flops on %s: %.3f ns needed, %.3f ns of room" [llength $sinks] $net_name $need $room]
      continue
    }
    set before [trim_latest $sinks]
    set trim_name "${::target}_clock_trim_$::trim_count"
    incr ::trim_count
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
    insert_buffer -buffer_cell [lindex $masters $index] -net [sta::find_net $net_name] \
      -load_pins [lmap sink $sinks {sta::find_pin $sink}] -location $location \
      -buffer_name $trim_name -net_name "${trim_name}_net"
    set trim [trim_driver [[lindex $iterms 0] getNet]]
    lassign [trim_fit $trim $masters $index $need $room $sinks $sinks $before $slew_limit] cell added fits
    puts [format "  %s on %s ahead of %d of its flops, %.3f ns more (%.3f to %.3f needed)%s" $cell $net_name \
      [llength $sinks] $added $need $room [expr {$fits ? "" : ", over"}]]
    foreach iterm $iterms {
      dict set taken [$iterm getName] 1
    }
    incr inserted
  }
  # the flops still below their unit's band
  dict for {unit unit_floor} $floor {
    set left 0
    foreach row [dict get $arrivals $unit] {
      if {[lindex $row 1] < $unit_floor && ![dict exists $taken [lindex $row 0]]} {
        incr left
      }
    }
    puts "clock trim $unit: $left early flops left"
  }
  puts "clock trim pass $pass: $inserted delay cells"
  return $inserted
}
