source flow/setup.tcl
read_db $build/scan.odb

# supply connections of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 -core_offsets 6.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 90.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 90.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps over each sram, crossing its Metal4 supply pins
# The offset keeps every VDD strap clear of the ends of the short VDD! and VDDARRAY! pins in both R0
# and MX, where a strap that only grazes a pin end gets no via. VDD straps then lie 10 um above
# each macro's lower edge and every 15 um after, and VSS straps 7.5 um between them.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# straps from each core supply pad to its ring
# Supply enters only at the six core VDD and VSS pads. VDD is the outer ring, so a VDD strap
# joins it on TopMetal2 or through one via, while a VSS strap passes the VDD ring on the other
# top metal and takes a via on the inner ring (and on the pad's TopMetal1 rail at the sides).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set strap_width 10000
set rail_via [$block findVia via6_7_10000_10000_5_5_1960_1960]
set die [$block getDieArea]
set rings {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] eq "RING" && ![$box isVia]} {
        dict lappend rings $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# A rail via where the grid already has a TopVia2 (a TopMetal2 stripe crossing the ring at the pad's
# height) would overlap its cuts at an offset, which breaks TopVia2 width and space (TV2.a, TV2.b).
# Only vias of the same cut layer count: the follow-pin stacks under the side rings end on TopMetal1.
proc rail_via {wire via x y} {
  set half 5000
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box xMax] <= $x - $half || [$box xMin] >= $x + $half
        || [$box yMax] <= $y - $half || [$box yMin] >= $y + $half} {
      continue
    }
    set other [$box getBlockVia]
    if {$other eq "NULL" || $other eq ""} {
      set other [$box getTechVia]
    }
    if {[[$other getTopLayer] getName] eq [[$via getTopLayer] getName]
        && [[$other getBottomLayer] getName] eq [[$via getBottomLayer] getName]} {
      puts "rail via at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um: the grid's [$other getName] is there already"
      return
    }
  }
  odb::dbSBox_create $wire $via $x $y STRIPE
  puts "rail via at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}
# A strap that runs beside a grid stripe of its own net on the same layer, closer than the layer's spacing, leaves a
# notch: run rc4's west VDD strap ended 1.88 um below a TopMetal2 stripe (TM2.b, 2.0 um, at (335.00, 883.94) um). The
# strap is then widened to meet the stripe.
proc strap_create {wire layer x0 y0 x1 y1} {
  set space [$layer getSpacing]
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer} {
      continue
    }
    if {$x1 - $x0 > $y1 - $y0} {
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        if {[$box yMin] >= $y1 && [$box yMin] - $y1 < $space} {
          puts "strap widened by [expr {([$box yMin] - $y1) / 1000.0}] um to meet a stripe at y [expr {[$box yMin] / 1000.0}] um"
          set y1 [$box yMin]
        } elseif {[$box yMax] <= $y0 && $y0 - [$box yMax] < $space} {
          puts "strap widened by [expr {($y0 - [$box yMax]) / 1000.0}] um to meet a stripe at y [expr {[$box yMax] / 1000.0}] um"
          set y0 [$box yMax]
        }
      }
    } elseif {[$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[$box xMin] >= $x1 && [$box xMin] - $x1 < $space} {
        puts "strap widened by [expr {([$box xMin] - $x1) / 1000.0}] um to meet a stripe at x [expr {[$box xMin] / 1000.0}] um"
        set x1 [$box xMin]
      } elseif {[$box xMax] <= $x0 && $x0 - [$box xMax] < $space} {
        puts "strap widened by [expr {($x0 - [$box xMax]) / 1000.0}] um to meet a stripe at x [expr {[$box xMax] / 1000.0}] um"
        set x0 [$box xMax]
      }
    }
  }
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set pad [$inst getBBox]
  set center_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set center_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set half [expr {$strap_width / 2}]
  set horizontal {}
  set vertical {}
  foreach box [dict get $rings $net_name] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      lappend horizontal $box
    } else {
      lappend vertical $box
    }
  }
  lassign [lindex [lsort -integer -index 1 $horizontal] 0] south_x0 south_y0 south_x1 south_y1
  lassign [lindex [lsort -integer -index 1 $horizontal] end] north_x0 north_y0 north_x1 north_y1
  lassign [lindex [lsort -integer -index 0 $vertical] 0] west_x0 west_y0 west_x1 west_y1
  lassign [lindex [lsort -integer -index 0 $vertical] end] east_x0 east_y0 east_x1 east_y1
  # pad rails in the pad's own frame: VDD on TopMetal2 at 141.5 to 156.5 um, VSS on TopMetal1 at 160 to 178 um
  set reach [expr {$net_name eq "VDD" ? 38500 : 20000}]
  set layer [expr {$net_name eq "VDD" ? $top2 : $top1}]
  if {[$pad yMax] <= [$die yMin] + 320000} {
    strap_create $wire $layer [expr {$center_x - $half}] [expr {[$pad yMax] - $reach}] [expr {$center_x + $half}] $south_y1
    if {$net_name eq "VSS"} {
      rail_via $wire $rail_via $center_x [expr {($south_y0 + $south_y1) / 2}]
    }
  } elseif {[$pad yMin] >= [$die yMax] - 320000} {
    strap_create $wire $layer [expr {$center_x - $half}] $north_y0 [expr {$center_x + $half}] [expr {[$pad yMin] + $reach}]
    if {$net_name eq "VSS"} {
      rail_via $wire $rail_via $center_x [expr {($north_y0 + $north_y1) / 2}]
    }
  } elseif {[$pad xMax] <= [$die xMin] + 320000} {
    strap_create $wire $top2 [expr {[$pad xMax] - $reach}] [expr {$center_y - $half}] $west_x1 [expr {$center_y + $half}]
    rail_via $wire $rail_via [expr {($west_x0 + $west_x1) / 2}] $center_y
    if {$net_name eq "VSS"} {
      rail_via $wire $rail_via [expr {[$pad xMax] - $reach / 2 - 1000}] $center_y
    }
  } else {
    strap_create $wire $top2 $east_x0 [expr {$center_y - $half}] [expr {[$pad xMin] + $reach}] [expr {$center_y + $half}]
    rail_via $wire $rail_via [expr {($east_x0 + $east_x1) / 2}] $center_y
    if {$net_name eq "VSS"} {
      rail_via $wire $rail_via [expr {[$pad xMin] + $reach / 2 + 1000}] $center_y
    }
  }
}

# every supply pin reaches a pad
check_power_grid -net VDD -error_file $build/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build/pdn_vss.rpt

write_db $build/pdn.odb
