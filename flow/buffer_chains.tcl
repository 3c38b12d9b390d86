# Setup repair strings chains of dozens of small buffers between neighbouring gates, each buffer
# driving only the next. The chains are removed and the paths repaired again without new buffers.
proc remove_buffer_chains {setup_margin {parasitics -placement}} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match rebuffer* [$driver getName]] && [llength [$input getITerms]] == 2} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "removing [llength $chained] chained repair buffers"
  # remove_buffers without names strips every buffer, the clock trees too
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
  }
}
