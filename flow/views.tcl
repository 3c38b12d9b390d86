# hand-off views of the routed chip
# Each Liberty timing model is written in a session with its corner alone loaded, since with several corners
# loaded a model can take another corner's delays. The slow corner's session writes the corner-free views
# (abstract LEF and netlist) and the SPEF of every corner. A session with VIEW_MODE writes that mode's SDC alone.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
set views $build/views
file mkdir $views

# constraints of one mode, as the timer reads them on the routed netlist
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views/kencur_dfe_$mode.sdc
  step_time "sdc $mode"
  exit
}
read_sdc constraints/func.sdc

# SPEF at sign-off's corners
# The platform's extraction rules are nominal only, so the chip is extracted once and the slow and fast
# files scale its capacitance unit by 1.12 and 0.88, as sign-off does.
if {$view_corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/kencur_dfe_typ.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $views/kencur_dfe_typ.spef]
    set target [open $views/kencur_dfe_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT 1 PF} $line]} {
        puts $target "*C_UNIT $scale PF"
        set scaled 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      error "kencur_dfe_typ.spef has no capacitance unit of 1 PF"
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/kencur_dfe.lef
  write_verilog -remove_cells {bondpad_70x70} $views/kencur_dfe.v
  step_time "lef, netlist and spef"
}
set spef $views/kencur_dfe_$view_corner.spef
if {![file exists $spef]} {
  error "$spef is written by the slow corner's session, which runs first"
}
read_spef -corner $view_corner $spef
write_timing_model -scene $view_corner -library_name kencur_dfe_$view_corner -cell_name kencur_dfe $views/kencur_dfe_$view_corner.lib
step_time "liberty $view_corner"
report_worst_slack -max
report_worst_slack -min
