# repair_timing can string dozens of rebuffer cells along a path and then give
# up on it; a rebuffer that drives one buffer only adds delay. This returns
# the names of such rebuffer cells, for remove_buffers. remove_buffers with
# no names would strip every buffer, the clock tree too, so callers run it
# only on a list that is not empty. Used after the tree (post_cts.tcl) and in
# the ECO (eco.tcl).
proc tdec_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [[$iterm getInst] getMaster]
      }
    }
    if { [llength $loads] == 1 && [llength [$net getBTerms]] == 0 &&
         [regexp {^sg13g2_buf_\d+$} [[lindex $loads 0] getName]] } {
      lappend chained [$inst getName]
    }
  }
  return $chained
}
