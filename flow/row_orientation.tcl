# Every standard cell must stand in its row's orientation (R0 or MY in an R0 row, MX or R180 in an MX row): a cell
# flipped against its row puts its VDD pin on the row's VSS rail and its wells against its neighbours' wells.
# check_row_orientation returns the count of cells that do not, after printing up to ten of them.
proc check_row_orientation {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set allowed [dict create R0 {R0 MY} MX {MX R180}]
  set wrong 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $rows $y]} {
      set reason "off every row"
    } elseif {[$inst getOrient] ni [dict get $allowed [dict get $rows $y]]} {
      set reason "[$inst getOrient] in a [dict get $rows $y] row"
    } else {
      continue
    }
    if {$wrong < 10} {
      puts "row orientation: [$inst getName] ([[$inst getMaster] getName]) $reason"
    }
    incr wrong
  }
  puts "row orientation: $wrong cells against their row"
  return $wrong
}
