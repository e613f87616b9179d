# Each signal pin of the loaded block with the master/pin of every cell pin on
# its net inside it, one pin a line, for the antenna areas that
# flow/scripts/lef_antenna.py adds to an abstract. The flow's tile views
# (write_views.tcl) and the hand-off (scripts/handoff.tcl) both write it.
proc tdec_write_pin_loads { path } {
  set file [open $path w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set line [list [$bterm getName] [$bterm getIoType]]
    foreach iterm [$net getITerms] {
      lappend line "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
    puts $file [join $line " "]
  }
  close $file
}
