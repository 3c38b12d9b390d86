source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog $build/synth.v
link_design kencur_dfe

set db [ord::get_db]
set block [ord::get_db_block]
set floorplan [dict get $settings floorplan]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# pad order
set pad_order {}
set csv [open flow/pad_order.csv]
gets $csv
while {[gets $csv line] >= 0} {
  lassign [split $line ,] edge position instance
  dict lappend pad_order $edge [list $position $instance]
}
close $csv
foreach edge [dict keys $pad_order] {
  dict set pad_order $edge [lmap entry [lsort -integer -index 0 [dict get $pad_order $edge]] {lindex $entry 1}]
}

# sizes of the kit's pad cells
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set pad_width [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set pad_height [microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set corner_size [microns [[$db findMaster sg13g2_Corner] getWidth]]
set bondpad_size [microns [[$db findMaster bondpad_70x70] getHeight]]
set horizontal_pitch 0.42

# die width from the south pad row
set io_offset [expr {$bondpad_size + [dict get $floorplan seal_ring]}]
set pad_gap [dict get $floorplan pad_gap]
set south_pads [llength [dict get $pad_order south]]
set die_width [expr {2 * ($io_offset + $corner_size) + $south_pads * $pad_width + ($south_pads + 1) * $pad_gap}]
set core_inset [expr {$io_offset + $pad_height + [dict get $floorplan core_margin]}]
set core_x0 [snap_up $core_inset $site_width]
set core_x1 [snap_down [expr {$die_width - $core_inset}] $site_width]
set core_width [expr {$core_x1 - $core_x0}]

# cell area at placement
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
      set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
      incr flops
    }
  }
}
set placed_cell_area [expr {($cell_area + $scan_growth) * [dict get $floorplan repair_growth]}]
set utilization_height [expr {($placed_cell_area + $macro_area) / [dict get $floorplan utilization] / $core_width}]

# macro columns, top down
# Each entry of the plan names wrapper instances by a pattern, and the macros that the netlist
# holds are found by it and take the entry's orientations in turn, in the order of their index.
set halo [dict get $floorplan halo]
proc macro_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach part [split [$inst getName] ./] {
      if {[string match $pattern $part]} {
        regexp {(\d*)$} $part -> index
        lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
      }
    }
  }
  if {[llength $found] == 0} {
    error "no macro matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set columns {}
foreach entry [dict get $floorplan macros] {
  set orientations [dict get $entry orientations]
  set index 0
  foreach inst [macro_instances [dict get $entry instances]] {
    dict lappend columns [dict get $entry column] [list $inst [lindex $orientations [expr {$index % [llength $orientations]}]]]
    incr index
  }
}
set column_heights {}
dict for {column macros} $columns {
  set height 0.0
  set above ""
  foreach macro $macros {
    lassign $macro inst orientation
    if {$above eq "R0" && $orientation eq "MX"} {
      set height [expr {$height + [dict get $floorplan [expr {$column eq "coefficients" ? "coefficient_channel" : "correlator_channel"}]]}]
    } elseif {$above ne ""} {
      set height [expr {$height + [dict get $floorplan back_to_back]}]
    }
    set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
    set above $orientation
  }
  dict set column_heights $column $height
}
set stack_height [expr {[dict get $column_heights coefficients] + $halo + [dict get $floorplan coefficient_channel]}]

# core height from utilization, at least the coefficient stack with room for its lowest wrappers
set core_height [expr {max($utilization_height, $stack_height)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_y0 [snap_up $core_inset $row_height]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {ceil($core_y1 + $core_inset)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $horizontal_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

proc pad_cell {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad] && [string first "$name." [$inst getName]] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "pad $name matches [llength $found] pad cells"
  }
  return [lindex $found 0]
}
proc place_pad_row {row names start end} {
  set count [llength $names]
  set pitch [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    place_pad -row $row -location [expr {round($start + ($index + 0.5) * $pitch - $::pad_width / 2)}] [pad_cell $name]
    incr index
  }
}

set ring_start [expr {$io_offset + $corner_size}]
set south_pitch [expr {$pad_width + $pad_gap}]
set index 0
foreach name [dict get $pad_order south] {
  place_pad -row IO_SOUTH -location [expr {$ring_start + $pad_gap + $index * $south_pitch}] [pad_cell $name]
  incr index
}

# core_clk sits over the gap between branch A and the equalizer strip
set branch_a_width [microns [[[lindex [dict get $columns branch_a] 0 0] getMaster] getWidth]]
set branch_b_width [microns [[[lindex [dict get $columns branch_b] 0 0] getMaster] getWidth]]
set column_gap [dict get $floorplan column_gap]
set clock_gap_x [expr {$core_x0 + 3 * $column_gap + $branch_b_width + $branch_a_width - $column_gap / 2}]
set north [dict get $pad_order north]
set clock_index [lsearch -glob $north *core_clk*]
place_pad_row IO_NORTH [lrange $north 0 [expr {$clock_index - 1}]] $ring_start [expr {$clock_gap_x - $pad_width}]
place_pad -row IO_NORTH -location [expr {round($clock_gap_x - $pad_width / 2)}] [pad_cell [lindex $north $clock_index]]
place_pad_row IO_NORTH [lrange $north [expr {$clock_index + 1}] end] [expr {$clock_gap_x + $pad_width}] [expr {$die_width - $ring_start}]
place_pad_row IO_WEST [dict get $pad_order west] $ring_start [expr {$die_height - $ring_start}]
place_pad_row IO_EAST [dict get $pad_order east] $ring_start [expr {$die_height - $ring_start}]

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# macros
set column_x [dict create \
  branch_b [expr {$core_x0 + $column_gap}] \
  branch_a [expr {$core_x0 + 2 * $column_gap + $branch_b_width}]]
set channels {}
dict for {column macros} $columns {
  set y [expr {$core_y1 - $halo}]
  set above ""
  set above_inst ""
  foreach macro $macros {
    lassign $macro inst orientation
    set master [$inst getMaster]
    if {$above eq "R0" && $orientation eq "MX"} {
      set y [expr {$y - [dict get $floorplan [expr {$column eq "coefficients" ? "coefficient_channel" : "correlator_channel"}]]}]
    } elseif {$above ne ""} {
      set y [expr {$y - [dict get $floorplan back_to_back]}]
    }
    set y [expr {$y - [microns [$master getHeight]]}]
    if {[dict exists $column_x $column]} {
      set x [dict get $column_x $column]
    } else {
      set x [expr {$core_x1 - $halo - [microns [$master getWidth]]}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] [snap_down $y $horizontal_pitch]] \
      -orientation $orientation -exact
    if {$above eq "R0" && $orientation eq "MX"} {
      lappend channels [list $column $above_inst $inst]
    }
    set above $orientation
    set above_inst $inst
  }
}

# placement regions in the channels between facing macros
# A channel holds the logic that works at its macros' pins and nothing else, so that no net of
# another unit has to cross a macro row. In a correlator column that is the whole correlator with its
# two SRAM collars; in the coefficient stack, the two collars alone. Global placement keeps each
# region's cells inside it and all other cells out; place.tcl removes the regions once it has run,
# so that later repairs and the tree may put buffers wherever their nets need them.
proc wrapper_of {inst} {
  return [join [lrange [split [$inst getName] .] 0 end-1] .]
}
proc unit_of {inst} {
  return [join [lrange [split [$inst getName] .] 0 1] .]
}
# Two channels side by side, across the gap between their columns, share that gap: each region reaches to its
# middle. Left open, the gap was the only free ground between the correlator channels, and in run rc8 global
# placement put 184 cells of core.weights there (with 59 fanout buffers and 86 correlator cells), 200 to 300 um
# above the rest of the unit, on the far side of the SRAM rows. Nets between them crossed the rows through the gap
# or round its ends: rc9's second ECO round ended at -0.66 ns on such a net (0.55 pF behind a buf_16), and 40 of
# the unit's flops there spread its clock tree over both sides of the rows.
proc channel_box {channel} {
  global halo
  lassign $channel column upper lower
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  return [list [expr {max([$upper_box xMin], [$lower_box xMin])}] \
    [expr {[$lower_box yMax] + [ord::microns_to_dbu $halo]}] \
    [expr {min([$upper_box xMax], [$lower_box xMax])}] \
    [expr {[$upper_box yMin] - [ord::microns_to_dbu $halo]}]]
}
set channel_boxes [lmap channel $channels {channel_box $channel}]
set gap_limit [ord::microns_to_dbu [expr {[dict get $floorplan column_gap] + 1.0}]]
for {set left 0} {$left < [llength $channel_boxes]} {incr left} {
  for {set right 0} {$right < [llength $channel_boxes]} {incr right} {
    lassign [lindex $channel_boxes $left] lx0 ly0 lx1 ly1
    lassign [lindex $channel_boxes $right] rx0 ry0 rx1 ry1
    if {$ly0 != $ry0 || $ly1 != $ry1 || $rx0 < $lx1 || $rx0 - $lx1 > $gap_limit} {
      continue
    }
    set middle [expr {($lx1 + $rx0) / 2}]
    lset channel_boxes $left 2 $middle
    lset channel_boxes $right 0 $middle
    puts [format "channels %d and %d share the gap from %.2f to %.2f um" $left $right [microns $lx1] [microns $rx0]]
  }
}
set region_report {}
foreach channel $channels box $channel_boxes {
  lassign $channel column upper lower
  set members [dict get $floorplan channels $column]
  if {$members eq "unit"} {
    set prefixes [list "[unit_of $upper]."]
    set name [lindex [split [unit_of $upper] .] end]
  } elseif {$members eq "collars"} {
    set prefixes [list "[wrapper_of $upper].collar." "[wrapper_of $lower].collar."]
    set name "[lindex [split [wrapper_of $upper] .] end]_[lindex [split [wrapper_of $lower] .] end]"
  } else {
    error "channel members of column $column must be unit or collars, not $members"
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block "channel_$name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "channel_$name"]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr count
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        break
      }
    }
  }
  if {$count == 0} {
    error "channel_$name has no cells: no instance name starts with $prefixes"
  }
  set region_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  lappend region_report [format "region channel_%s %.1f x %.1f um, %d cells, %.0f um2 (%.0f%% before scan)" $name \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $count $area [expr {100.0 * $area / $region_area}]]
}

# rows stop a halo short of every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

set report [open $build/floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f), %d rows" $core_width [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 $rows]
puts $report [format "standard cells %.0f um2, scan growth %.0f um2 over %d flops, at placement %.0f um2" $cell_area $scan_growth $flops $placed_cell_area]
puts $report [format "macros %.0f um2" $macro_area]
puts $report [format "height from utilization %.1f um, from the coefficient stack %.1f um" $utilization_height $stack_height]
foreach line $region_report {
  puts $report $line
}
dict for {column height} $column_heights {
  puts $report [format "column %s %.2f um" $column $height]
}
close $report
puts [read [open $build/floorplan.txt]]

write_db $build/floorplan.odb
