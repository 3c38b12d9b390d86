yosys -import
package require json

set build $::env(FLOW_BUILD)
set design [::json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set period_ps $::env(CORE_PERIOD_PS)

# kit cells and macros as black boxes
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
foreach lib [concat [list $stdcell_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach dir [dict get $design inc] {
    lappend slang_args -I $dir
  }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# coarse synthesis, keeping one module for each unit of the core
synth -top $top -booth -run :fine
set core [string trim [tee -q -s result.string select -list-mod dfe_core*]]
set units [tee -q -s result.string select -list-mod $core/* %M]
foreach unit [split [string trim $units] "\n"] {
  if {$unit ne "" && ![string match "sg13g2_*" $unit] && ![string match "RM_IHPSG13_*" $unit]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# Each SRAM collar keeps its own input registers. Flattened into its unit, the registers of the four
# coefficient collars take the same BIST inputs and were merged into one set that drove every macro
# of the stack across 630 um.
setattr -mod -set keep_hierarchy 1 *sram_collar*
flatten

# carries by a parallel prefix, because the default ripple carry makes the multipliers' final adders too slow
# The prefix map's loop index reads as a latch while its process is converted, and is then removed.
logger -nowarn {Latch inferred for signal `\$paramod\\_80_lcu_han_carlson}
synth -top $top -run fine: -extra-map +/choices/han-carlson.v
yosys rename -wire
opt -purge

# mapping
set dont_use [list -dont_use sg13g2_IOPad* -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 \
  -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2]
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# ABC maps for three quarters of the period, which the flops, the uncertainty and the derate leave
# to logic. Its own buffering strings long chains on high-fanout nets, so it is left out and placement
# builds buffer trees instead.
set logic_delay_ps [expr {int($period_ps * 0.75)}]
abc -liberty $stdcell_lib {*}$dont_use -constr $build/abc.constr -D $period_ps \
  -script "+strash;dch;map -B 0.9 -D $logic_delay_ps;topo;stime -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# one tie cell for each constant pin, because a single tie cannot drive the SRAMs' many tied pins
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# cells of each unit before flattening
tee -q -o $build/synth_stat.json stat -json -liberty $stdcell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -o $build/synth_stat.txt stat -liberty $stdcell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# Cells of each unit take public names before flattening, so that the flat netlist names every cell
# after its unit (core.correlator_a.c123) and the floorplan can give each unit a placement region.
yosys rename -enumerate -pattern c% */t:*

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $build/synth.v
