# Bad input for flow/channels.tcl: the chip before placement (regions present, cells not placed) with one
# core.weights cell put in the middle of a correlator channel. channel_report must count exactly that cell;
# with no cell placed it must count none.
source flow/channels.tcl
read_db $::env(CHANNELS_ODB)
channel_take_regions
if {[channel_report unplaced] != 0} {
  error "channel_report counts other cells in a channel before any cell is placed"
}
set block [ord::get_db_block]
set channel [lindex [dict keys $::channel_boxes] 0]
lassign [dict get $::channel_boxes $channel] x0 y0 x1 y1
set intruder ""
foreach inst [$block getInsts] {
  if {[string match core.weights.* [$inst getName]] && [channel_is_movable $inst]} {
    set intruder $inst
    break
  }
}
if {$intruder eq ""} {
  error "no core.weights cell to place"
}
$intruder setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$intruder setPlacementStatus PLACED
puts "placed [$intruder getName] in $channel"
set foreign [channel_report intruder]
if {$foreign != 1} {
  error "channel_report counted $foreign other cells in the channels, where one was placed there"
}
puts "CHANNELS BAD INPUT CAUGHT"
