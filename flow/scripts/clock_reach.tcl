# Buffers each clock net whose register sinks lie farther than TDEC_CLOCK_REACH
# um from its driver (POST_CTS_TCL at the top; run R1's 880 um leaf,
# runs/records/dft_timing.rst). The far registers get a buffer of their own at
# their centre, also where every sink of the net is far (runs R12 to R14:
# clknet_5_0_0_sample_clk, a buf_16 1,000 um from its 6 registers, 175 ps of
# slew at the typical corner). A buffer that can't be inserted stops the flow.
proc ::tdec_clock_reach {reach cell {prefix clkreach}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [llength $loads] < 2 } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if { !$found } {
      continue
    }
    set far {}
    set sx 0
    set sy 0
    foreach iterm $loads {
      if { ![regexp {^sg13g2_(s?dfr|dllr)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { $found && abs($x - $dx) + abs($y - $dy) > $reach * $dbu } {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set x [expr {$sx / [llength $far] / double($dbu)}]
    set y [expr {$sy / [llength $far] / double($dbu)}]
    set name ${prefix}_${count}_
    # one get_pins each: a list of the database's names, with their escaped
    # brackets, finds none of them (trial DFT-C2 lost four of six buffers so)
    set pins {}
    foreach pin $far {
      lappend pins [get_pins $pin]
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}net
    if { [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}*]] != 1 } {
      utl::error FLW 33 "clock_reach: no buffer $name on [$net getName]"
    }
    foreach new [$block getNets] {
      if { [string match ${name}net* [$new getName]] } {
        $new setSigType CLOCK
      }
    }
    # insert_buffer appends a number to the name; the buffer is kept from
    # the timing repair that follows, its supplies connected first, since
    # global_connect skips a kept cell (ODB-0383)
    global_connect
    foreach new [$block getInsts] {
      if { [string match ${name}* [$new getName]] } {
        set_dont_touch [get_cells [$new getName]]
      }
    }
    utl::info FLW 32 "clock_reach: [llength $far] sinks of [$net getName] now on ${name}* at ([format %.1f $x], [format %.1f $y]) um"
    incr count
  }
  return $count
}
::tdec_clock_reach $::env(TDEC_CLOCK_REACH) $::env(TDEC_CLOCK_REACH_CELL) \
  [expr { [info exists ::env(TDEC_CLOCK_REACH_PREFIX)] ? $::env(TDEC_CLOCK_REACH_PREFIX) : "clkreach" }]
