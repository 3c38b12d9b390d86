# Channel membership through placement
#
# The floorplan makes one EXCLUSIVE region for each channel between facing SRAM rows, with a group of the
# unit's cells (see floorplan.tcl); global placement keeps each group inside its region and, mostly, other
# cells out. The regions bind global placement only: repair and legalization afterwards put cells of other
# units and their buffers into the channels (trial t19: 15 core.weights cells and 77 fanout buffers, the worst
# of them 0.42 pF away from its load below the SRAM rows; 211 core.weights cells in run rc10's placement).
# The detailed placer's own region handling stopped with DPL-0017 on such cells, so the regions are taken
# off after global placement and the boxes and members of the channels that hold a whole unit (the two
# correlator channels) are kept here instead. channel_legalize stands in for each legalization:
#   - each cell that placement added (scan lockups, fanout and repair buffers) joins the channel that most
#     of its neighbours belong to, or none (channel_vote);
#   - members left outside their channel move to its nearest point; every other cell that stands in a
#     channel moves to the row site outside the channels nearest to the centre of its neighbours outside
#     them, and one that repair put on a macro or its halo to the nearest free row site (channel_keep);
#   - the detailed placer legalizes the other cells with hard blockages over the channels and the members
#     held, then the members with the other cells held;
#   - channel_report counts members outside their channel and other cells inside one.
# place.tcl fails if any other cell stands in a channel after the last legalization.

# nets with more pins than this are left out of the vote: a reset or test net says nothing about where a
# cell belongs
set channel_vote_pin_limit 64

proc channel_is_movable {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isFixed] || [$master isFiller]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# Takes the regions off the database and keeps their boxes and members, with the names of all cells that
# exist now; cells named later are the ones that placement added.
proc channel_take_regions {} {
  set block [ord::get_db_block]
  set ::channel_boxes [dict create]
  set ::channel_member [dict create]
  set ::channel_known [dict create]
  foreach inst [$block getInsts] {
    dict set ::channel_known [$inst getName] 1
  }
  set unit_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict incr unit_cells [join [lrange [split [$inst getName] .] 0 1] .]
    }
  }
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set name [$region getName]
    set members {}
    set units [dict create]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
        dict incr units [join [lrange [split [$inst getName] .] 0 1] .]
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    # Only a channel that holds a whole unit is kept: a collar channel of the coefficient stack holds part
    # of the equalizer, whose other cells stand around the stack and may use the channel's free rows.
    set unit [lindex [dict keys $units] 0]
    if {[dict size $units] != 1 || [dict get $units $unit] != [dict get $unit_cells $unit]} {
      puts "channels: $name holds part of [dict keys $units] and is not kept after global placement"
      continue
    }
    dict set ::channel_boxes $name $box
    foreach member $members {
      dict set ::channel_member $member $name
    }
  }
  if {[dict size $::channel_boxes] == 0} {
    error "channel_take_regions: the database has no channel regions"
  }
  puts [format "channels: %d regions taken off, %d members" [dict size $::channel_boxes] [dict size $::channel_member]]
}

proc channel_of {inst} {
  set name [$inst getName]
  if {[dict exists $::channel_member $name]} {
    return [dict get $::channel_member $name]
  }
  return ""
}

proc channel_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the channel whose box holds a point, or ""
proc channel_at {x y} {
  dict for {name box} $::channel_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# the cells that share a net with a cell
proc channel_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $::channel_vote_pin_limit} {
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {$other ne $inst && [[$other getMaster] isCore]} {
        lappend neighbours $other
      }
    }
  }
  return $neighbours
}

# Each added cell joins the channel that holds more of its neighbours than are outside every channel, and
# more than any other channel does. Passes repeat so that a buffer tree joins from its leaves to its root.
proc channel_vote {label} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $::channel_known [$inst getName]] && [channel_is_movable $inst]} {
      lappend added [list $inst [channel_neighbours $inst]]
    }
  }
  set joined [dict create]
  set undecided $added
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    set remaining {}
    foreach entry $undecided {
      lassign $entry inst neighbours
      set votes [dict create]
      set outside 0
      foreach other $neighbours {
        set name [channel_of $other]
        if {$name eq ""} {
          incr outside
        } else {
          dict incr votes $name
        }
      }
      set best ""
      set best_votes 0
      dict for {name count} $votes {
        if {$count > $best_votes} {
          set best $name
          set best_votes $count
        }
      }
      if {$best ne "" && $best_votes > $outside} {
        dict set ::channel_member [$inst getName] $best
        dict incr joined $best
        incr changed
      } else {
        lappend remaining $entry
      }
    }
    set undecided $remaining
    if {$changed == 0} {
      break
    }
  }
  # a cell decided once keeps its answer
  foreach entry $added {
    dict set ::channel_known [[lindex $entry 0] getName] 1
  }
  puts [format "channel vote %s: %d added cells, %s joined a channel" $label [llength $added] \
    [expr {[dict size $joined] ? $joined : "none"}]]
}

# row pieces outside every channel, as {x0 x1 y}
proc channel_free_rows {} {
  set block [ord::get_db_block]
  set pieces {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    dict for {name box} $::channel_boxes {
      lassign $box x0 y0 x1 y1
      if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span s0 s1
        if {$s1 <= $x0 || $s0 >= $x1} {
          lappend cut $span
          continue
        }
        if {$s0 < $x0} {
          lappend cut [list $s0 $x0]
        }
        if {$s1 > $x1} {
          lappend cut [list $x1 $s1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lappend pieces [list {*}$span [$row_box yMin]]
    }
  }
  return $pieces
}

# whether a point lies on a row piece outside the channels
proc channel_on_free_row {rows x y} {
  set index [expr {int(floor(double($y - [dict get $rows origin]) / [dict get $rows height]))}]
  if {![dict exists $rows $index]} {
    return 0
  }
  foreach span [dict get $rows $index] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc channel_keep {label} {
  channel_vote $label
  set block [ord::get_db_block]
  set pieces [channel_free_rows]
  # the pieces by row index, for channel_on_free_row
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set origin [lindex [lsort -integer -index 2 $pieces] 0 2]
  set rows [dict create origin $origin height $row_height]
  foreach piece $pieces {
    lassign $piece s0 s1 row_y
    dict lappend rows [expr {($row_y - $origin) / $row_height}] [list $s0 $s1]
  }
  set pulled 0
  set pushed 0
  set farthest_pull 0
  set farthest_push 0
  foreach inst [$block getInsts] {
    if {![channel_is_movable $inst]} {
      continue
    }
    set cell [$inst getBBox]
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    lassign [channel_centre $inst] cx cy
    set home [channel_of $inst]
    set here [channel_at $cx $cy]
    if {$home ne "" && $here ne $home} {
      # a member outside its channel: to the channel's nearest point
      lassign [dict get $::channel_boxes $home] x0 y0 x1 y1
      set x [expr {min(max([$cell xMin], $x0), $x1 - $width)}]
      set y [expr {min(max([$cell yMin], $y0), $y1 - $height)}]
      set farthest_pull [expr {max($farthest_pull, abs($x - [$cell xMin]) + abs($y - [$cell yMin]))}]
      $inst setLocation $x $y
      incr pulled
    } elseif {$home eq "" && ($here ne "" || ![channel_on_free_row $rows $cx $cy])} {
      # another cell in a channel: to the nearest free row site to its neighbours outside the channels;
      # a cell that repair put on a macro or its halo: to the nearest free row site
      set sum_x 0
      set sum_y 0
      set count 0
      if {$here ne ""} {
        foreach other [channel_neighbours $inst] {
          lassign [channel_centre $other] ox oy
          if {[channel_of $other] eq "" && [channel_at $ox $oy] eq ""} {
            set sum_x [expr {$sum_x + $ox}]
            set sum_y [expr {$sum_y + $oy}]
            incr count
          }
        }
      }
      if {$count > 0} {
        set target_x [expr {$sum_x / $count - $width / 2}]
        set target_y [expr {$sum_y / $count - $height / 2}]
      } else {
        set target_x [$cell xMin]
        set target_y [$cell yMin]
      }
      set best ""
      foreach piece $pieces {
        lassign $piece s0 s1 row_y
        if {$s1 - $s0 < $width} {
          continue
        }
        set x [expr {min(max($target_x, $s0), $s1 - $width)}]
        set distance [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y]
        }
      }
      if {$best eq ""} {
        error "channel_keep: no row outside the channels for [$inst getName]"
      }
      lassign $best distance x y
      set farthest_push [expr {max($farthest_push, abs($x - [$cell xMin]) + abs($y - [$cell yMin]))}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr pushed
    }
  }
  puts [format "channel keep %s: %d members moved into their channel (farthest %.1f um), %d other cells moved out of the channels or off the macros (farthest %.1f um)" \
    $label $pulled [ord::dbu_to_microns $farthest_pull] $pushed [ord::dbu_to_microns $farthest_push]]
}

# members outside their channel and other cells inside one, by channel and unit; returns the count of the
# second kind
proc channel_report {label} {
  set block [ord::get_db_block]
  set counts [dict create]
  dict for {name box} $::channel_boxes {
    dict set counts $name [dict create members 0 outside 0 foreign 0 units {}]
  }
  set foreign_total 0
  foreach inst [$block getInsts] {
    if {![channel_is_movable $inst]} {
      continue
    }
    lassign [channel_centre $inst] cx cy
    set home [channel_of $inst]
    set here [channel_at $cx $cy]
    if {$home ne ""} {
      dict with counts $home {
        incr members
        if {$here ne $home} {
          incr outside
        }
      }
    } elseif {$here ne ""} {
      set parts [split [$inst getName] .]
      set unit [expr {[llength $parts] > 2 ? [join [lrange $parts 0 1] .] : "added"}]
      dict with counts $here {
        incr foreign
        dict incr units $unit
      }
      incr foreign_total
    }
  }
  dict for {name count} $counts {
    puts [format "channel %s %s: %d members, %d outside; %d other cells inside %s" $label $name \
      [dict get $count members] [dict get $count outside] [dict get $count foreign] [dict get $count units]]
  }
  return $foreign_total
}

# Legalization in two passes, so that the detailed placer cannot put a cell back across a channel's edge:
# first every other cell, with hard blockages over the channels and the members held in place; then the
# members, with every other cell held in place.
proc channel_legalize {label} {
  channel_keep $label
  set block [ord::get_db_block]
  set members {}
  set others {}
  foreach inst [$block getInsts] {
    if {![channel_is_movable $inst]} {
      continue
    }
    if {[channel_of $inst] ne ""} {
      lappend members $inst
    } else {
      lappend others $inst
    }
  }
  set blockages {}
  dict for {name box} $::channel_boxes {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  foreach inst $members {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $others {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
  return [channel_report $label]
}
