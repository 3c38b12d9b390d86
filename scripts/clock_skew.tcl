# Insertion delay and skew of core_clk per unit, at the slow corner without derates
#
# usage: CLOCK_DB=DATABASE [CLOCK_SPEF=SPEF] openroad -no_init -exit scripts/clock_skew.tcl
#
# The SPEF is sign-off's slow extraction of the final database, or the flow's estimate (build/flow/groute_slow.spef
# after global routing). Without one the wires are estimated from the placement with Metal4's resistance and
# capacitance. The figures count from the core_clk port. A unit is the first two parts of a
# register's name (core.equalizer), and its SRAM clock pins are judged apart from its flops.

# targets, derived in doc/floorplan.rst
set unit_skew_limit 0.20
set insertion_limit 2.60
set chip_skew_limit 0.50
set sram_lead_limit 1.50

set corners {slow}
source flow/setup.tcl

set failures 0
proc record {name passed detail} {
  if {!$passed} {
    incr ::failures
  }
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
}

set database $::env(CLOCK_DB)
if {![file exists $database]} {
  record read 0 "no database $database"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    record read 0 "no SPEF $::env(CLOCK_SPEF)"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set source "SPEF $::env(CLOCK_SPEF)"
} else {
  # as the tree stage balances: clock wires on Metal4 and Metal5, not at the platform's figure for a wire of no layer
  set_wire_rc -signal -layer Metal4
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set source "placement estimate, Metal4 wires"
}
puts "core_clk arrivals at the slow corner, $source"

# arrivals by unit
set pins [all_registers -clock core_clk -clock_pins]
if {[llength $pins] == 0} {
  record "clock pins" 0 "no register clock pin on core_clk"
  exit 1
}
set flops {}
set srams {}
set unknown 0
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || $arrival > 1e10} {
    incr unknown
    continue
  }
  set cell [get_cells -of_objects $pin]
  set unit [join [lrange [split [get_full_name $cell] .] 0 1] .]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    dict lappend srams $unit $arrival
  } else {
    dict lappend flops $unit $arrival
  }
}
record "arrivals" [expr {$unknown == 0}] "[llength $pins] clock pins, $unknown without an arrival"

puts [format "%-28s %6s %8s %8s %8s %8s %10s" unit flops earliest latest skew mean "SRAM pins"]
set all {}
set flop_range {}
dict for {unit arrivals} $flops {
  set sorted [lsort -real $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sram_text ""
  if {[dict exists $srams $unit]} {
    set sram_sorted [lsort -real [dict get $srams $unit]]
    set sram_text [format "%.3f-%.3f" [lindex $sram_sorted 0] [lindex $sram_sorted end]]
  }
  puts [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f %10s" $unit [llength $arrivals] $earliest $latest \
    [expr {$latest - $earliest}] $mean $sram_text]
  dict set flop_range $unit [list $earliest $latest]
  lappend all {*}$arrivals
}
set sorted [lsort -real $all]
set chip_earliest [lindex $sorted 0]
set chip_latest [lindex $sorted end]
puts [format "%-28s %6d %8.3f %8.3f %8.3f" chip [llength $all] $chip_earliest $chip_latest [expr {$chip_latest - $chip_earliest}]]

# judged against the targets
dict for {unit range} $flop_range {
  lassign $range earliest latest
  set skew [expr {$latest - $earliest}]
  record "skew $unit" [expr {$skew <= $unit_skew_limit}] [format "%.3f ns, limit %.2f" $skew $unit_skew_limit]
}
record "insertion delay" [expr {$chip_latest <= $insertion_limit}] \
  [format "latest flop %.3f ns, limit %.2f" $chip_latest $insertion_limit]
record "chip skew" [expr {$chip_latest - $chip_earliest <= $chip_skew_limit}] \
  [format "%.3f ns over every flop, limit %.2f" [expr {$chip_latest - $chip_earliest}] $chip_skew_limit]

# An SRAM clock may lead its unit's flops, for the read path, but never trail them.
dict for {unit arrivals} $srams {
  set sorted [lsort -real $arrivals]
  if {![dict exists $flop_range $unit]} {
    record "sram clock $unit" 0 "no flop of the unit to compare with"
    continue
  }
  set earliest_flop [lindex [dict get $flop_range $unit] 0]
  set lead [expr {$earliest_flop - [lindex $sorted end]}]
  set longest_lead [expr {$earliest_flop - [lindex $sorted 0]}]
  record "sram clock $unit" [expr {$lead >= 0.0 && $longest_lead <= $sram_lead_limit}] \
    [format "%d pins lead the earliest flop by %.3f to %.3f ns, allowed 0 to %.2f" \
      [llength $arrivals] $lead $longest_lead $sram_lead_limit]
}

puts "$failures failed"
exit [expr {$failures > 0}]
