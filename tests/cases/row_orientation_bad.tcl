# Bad input for flow/row_orientation.tcl: the placed chip with one logic cell flipped against its row. The check
# must count exactly that cell; on the placed chip as built it must count none.
source flow/row_orientation.tcl
read_db $::env(ORIENTATION_ODB)
if {[check_row_orientation] != 0} {
  error "the placed chip as built has cells against their rows"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore] && [[$inst getMaster] getType] eq "CORE"} {
    set flipped [expr {[$inst getOrient] in {R0 MY} ? "MX" : "R0"}]
    set location [$inst getLocation]
    $inst setOrient $flipped
    $inst setLocation {*}$location
    puts "flipped [$inst getName] to $flipped"
    break
  }
}
set wrong [check_row_orientation]
if {$wrong != 1} {
  error "the check counted $wrong cells against their rows, where one was flipped"
}
puts "ROW ORIENTATION BAD INPUT CAUGHT"
