source flow/setup.tcl
read_db $build/grid.odb

# no routing blockage may outlive the stage that set it
set stray 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} {
    incr stray
  }
}
if {$stray > 0} {
  error "$stray routing obstructions left in grid.odb"
}

global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {bondpad_70x70} $build/final.v

# die size for the seal ring
set die [[ord::get_db_block] getDieArea]
set sizes [open $build/die.txt w]
puts $sizes [format "%.3f %.3f" [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]] \
  [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]]
close $sizes
report_design_area
