# core_clk trunk wiring on Metal4 and Metal5
#
# The detailed router moves a trunk net's wires to Metal2 and Metal3 whatever its guides, its non-default rule or
# a FIXED wire type say. The trunk nets are therefore wired here before detailed routing and held as special nets,
# which the router leaves alone, with blockages of twice the spacing along their wires. Once routing is done they
# are made ordinary nets again, with the same wiring, so that extraction and the checks read them.
#
# Each net rises from its driver's pin to Metal5, runs on Metal5 to a Metal4 column of its own clear of the
# power grid's via stacks, down that column past every load, and on Metal5 again to each load, where it drops to
# the load's pin.

proc trunk_nets {} {
  global settings
  set block [ord::get_db_block]
  set level_nets [list [[[$block findInst pad_core_clk.kit_cell] findITerm p2c] getNet]]
  set nets {}
  for {set level 0} {$level < [dict get $settings cts trunk_levels]} {incr level} {
    set next {}
    foreach net $level_nets {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set level_nets $next
  }
  return $nets
}

proc snap {value} {
  return [expr {int(round($value / 5.0)) * 5}]
}

# a point on the pin for the via stack, and the lowest layer there
# A cell pin gets its via on the Metal1 box that holds the via's enclosure, on a tall box at the end away from
# the cell's other signal pin, so that the input and the output of a buffer never share a Metal5 track.
proc pin_point {iterm} {
  set best ""
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set name [$layer getName]
    if {$name eq "Metal1" && $width >= 210 && $height >= 290} {
      set score [expr {$height * 10}]
    } elseif {$name eq "Metal1" && $width >= 290 && $height >= 210} {
      set score $width
    } elseif {$name eq "Metal2" && $width >= 210 && $height >= 290} {
      set score [expr {$height * 100}]
    } else {
      continue
    }
    if {$best eq "" || $score > [lindex $best 0]} {
      set best [list $score $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$best eq ""} {
    error "no pin shape for a via on [$iterm getName]"
  }
  lassign $best score layer x0 y0 x1 y1
  set x [snap [expr {($x0 + $x1) / 2.0}]]
  set y [snap [expr {($y0 + $y1) / 2.0}]]
  if {$y1 - $y0 > 1000} {
    set cell [[$iterm getInst] getBBox]
    set away [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach other [[$iterm getInst] getITerms] {
      if {$other ne $iterm && ([$other isInputSignal] || [$other isOutputSignal])} {
        set away [lindex [$other getAvgXY] 2]
      }
    }
    set y [expr {abs($y1 - $away) > abs($y0 - $away) ? [snap [expr {$y1 - 300}]] : [snap [expr {$y0 + 300}]]}]
  }
  return [list $layer $x $y [expr {$y1 - $y0 > $x1 - $x0}]]
}

# vias from a pin's layer up to Metal5; the first one's long landing runs along the pin
proc stack_vias {layer tall} {
  set vias {}
  if {$layer eq "Metal1"} {
    lappend vias [expr {$tall ? "Via1_YY_s" : "Via1_XY_s"}]
  }
  lappend vias Via2_YX_s Via3_XY_s Via4_YX
  return $vias
}

# x ranges of the power grid's via stacks, from the vertical straps above Metal5
proc grid_columns {} {
  set columns {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
          lappend columns [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $columns
}

# the Metal4 column nearest to x that keeps clear of the grid's stacks and of the columns already taken
proc free_column {x columns taken clearance} {
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * 480}] [expr {$x - $step * 480}]] {
      set free 1
      foreach column $columns {
        lassign $column x0 x1
        if {$candidate > $x0 - $clearance && $candidate < $x1 + $clearance} {
          set free 0
        }
      }
      foreach other $taken {
        if {abs($candidate - $other) < $clearance} {
          set free 0
        }
      }
      if {$free} {
        return [snap $candidate]
      }
    }
  }
  error "no free Metal4 column near $x"
}

# shapes of one trunk net: {wire LAYER X0 Y0 X1 Y1} on the centre line and {via NAME X Y}
proc trunk_shapes {net columns taken} {
  upvar $taken taken_columns
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "trunk net [$net getName] has no driver or no load"
  }
  set shapes {}
  if {[string match PAD* [[[$driver getInst] getMaster] getType]]} {
    # A pad's core-side pin lies inside the pad's Metal2 and Via2 obstruction, which covers the whole cell: a via
    # there cut-shorts with the pad's own shapes (run rc2, Via2 at the core clock pad). The pin's Metal2 is carried
    # out across the pad's edge, and the vias stand outside the pad.
    lassign [pad_exit $driver] layer x y tall edge_x edge_y
    lappend shapes [list wire Metal2 $edge_x $edge_y $x $y]
  } else {
    lassign [pin_point $driver] layer x y tall
  }
  set column [free_column $x $columns $taken_columns 5000]
  lappend taken_columns $column
  foreach via [stack_vias $layer $tall] {
    lappend shapes [list via $via $x $y]
  }
  lappend shapes [list wire Metal5 $x $y $column $y]
  lappend shapes [list via Via4_YX $column $y]
  set low $y
  set high $y
  foreach load $loads {
    lassign [pin_point $load] load_layer load_x load_y load_tall
    set low [expr {min($low, $load_y)}]
    set high [expr {max($high, $load_y)}]
    lappend shapes [list via Via4_YX $column $load_y]
    lappend shapes [list wire Metal5 $column $load_y $load_x $load_y]
    foreach via [stack_vias $load_layer $load_tall] {
      lappend shapes [list via $via $load_x $load_y]
    }
  }
  lappend shapes [list wire Metal4 $column $low $column $high]

  # no wire of no length, and each via once
  set unique {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "wire" && [lindex $shape 2] == [lindex $shape 4] && [lindex $shape 3] == [lindex $shape 5]} {
      continue
    }
    if {[lsearch -exact $unique $shape] < 0} {
      lappend unique $shape
    }
  }
  # no Via4 where no Metal5 wire starts or ends: where the Metal4 column stands on a pin's own x, the pin's stack
  # meets the column on Metal4, and a Via4 there would leave a Metal5 landing under the minimum area (run rc2: M5.d
  # at the core clock pad's stack and at the root buffer's)
  set ends {}
  foreach shape $unique {
    if {[lindex $shape 0] eq "wire" && [lindex $shape 1] eq "Metal5"} {
      lassign $shape kind layer x0 y0 x1 y1
      lappend ends "$x0,$y0" "$x1,$y1"
    }
  }
  set kept {}
  foreach shape $unique {
    if {[lindex $shape 0] eq "via" && [lindex $shape 1] eq "Via4_YX" && "[lindex $shape 2],[lindex $shape 3]" ni $ends} {
      continue
    }
    lappend kept $shape
  }
  return $kept
}

# where a trunk leaves a pad: the pin's Metal2 runs out across the pad's core-side edge to a point 1 um outside it
# returns the point's layer, x and y, its shape (tall or wide) and the point on the pad's edge
proc pad_exit {iterm} {
  set cell [[$iterm getInst] getBBox]
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] ne "Metal2"} {
      continue
    }
    set x [snap [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [snap [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[$box yMin] == [$cell yMin]} {
      return [list Metal2 $x [expr {[$cell yMin] - 1000}] 1 $x [$cell yMin]]
    }
    if {[$box yMax] == [$cell yMax]} {
      return [list Metal2 $x [expr {[$cell yMax] + 1000}] 1 $x [$cell yMax]]
    }
    if {[$box xMin] == [$cell xMin]} {
      return [list Metal2 [expr {[$cell xMin] - 1000}] $y 0 [$cell xMin] $y]
    }
    if {[$box xMax] == [$cell xMax]} {
      return [list Metal2 [expr {[$cell xMax] + 1000}] $y 0 [$cell xMax] $y]
    }
  }
  error "no Metal2 pin shape on the edge of [[$iterm getInst] getName] for [$iterm getName]"
}

# a layer's width and spacing in the trunk's non-default rule, or the layer's own where the rule has none
# (Metal2, at a pad's exit)
proc trunk_layer_rule {rule layer} {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return [list [$layer getWidth] [$layer getSpacing]]
  }
  return [list [$layer_rule getWidth] [$layer_rule getSpacing]]
}

# the trunk as special nets, with spacing blockages
# A second call while the trunk is held does nothing. In run rc7 the ECO's antenna step held it again, and the
# first set of blockages, no longer listed, stayed in the database as 8 obstructions that the trunk's rewired
# shapes then crossed (9 shorts in sign-off's routing item).
proc hold_trunk {} {
  global held_trunk
  if {[info exists held_trunk] && [llength $held_trunk] > 0} {
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set columns [grid_columns]
  set taken {}
  set held_trunk {}
  foreach net [trunk_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      error "trunk net [$net getName] has no non-default rule"
    }
    set shapes [trunk_shapes $net $columns taken]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set blockages {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
        continue
      }
      lassign $shape kind layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      lassign [trunk_layer_rule $rule $layer] width spacing
      set half [expr {$width / 2}]
      set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      odb::dbSBox_create $swire $layer {*}$box NONE
      set blockage [odb::dbObstruction_create $block $layer {*}$box]
      $blockage setMinSpacing $spacing
      lappend blockages $blockage
    }
    # The router reads a special net's guides too, and stops on guides that no longer reach a pin.
    $net clearGuides
    $net setSpecial
    lappend held_trunk [list $net $shapes $blockages]
    puts "trunk [$net getName] held on Metal4 and Metal5: [llength $shapes] shapes"
  }
}

# the held trunk as ordinary nets with the same wiring, without its blockages
proc release_trunk {} {
  global held_trunk
  set tech [[ord::get_db] getTech]
  foreach held $held_trunk {
    lassign $held net shapes blockages
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set rule [$net getNonDefaultRule]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        set via [$tech findVia $name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        continue
      }
      lassign $shape kind layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {[$rule getLayerRule $layer] eq "NULL"} {
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      }
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y1
    }
    $encoder end
    puts "trunk [$net getName] released with its wiring"
  }
  set held_trunk {}
}
