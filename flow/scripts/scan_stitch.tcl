# Stitches the scan flops into one chain, ordered by location after global
# placement. The chain starts at the net on TDEC_SCAN_START (a port, or an
# INSTANCE/PIN whose net is the entry), runs through the flops of each clock
# root in TDEC_SCAN_DOMAINS in turn, and ends in TDEC_SCAN_END: a port, or an
# input INSTANCE/PIN that is rewired to the chain, or the same output
# INSTANCE/PIN as TDEC_SCAN_START. In that last case the chain is spliced into
# the pin's net: the chain starts at the pin, and the net's loads as they were
# move to a buffer, scan_chain_end, that the chain's last flop drives, so that
# the pin's own connections stay as synthesis made them. Within a root the flops go in
# serpentine order over horizontal bands. Where the chain passes from one root
# to the next, a lockup latch, open while the first root's clock is low, holds
# the bit for half a test clock period.
# Sourced inside a procedure by the flow: shared variables are global.

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set ::scan_roots {}

proc scan_master { name } {
  set master [$::scan_db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 21 "scan_stitch: no cell $name"
  }
  return $master
}

# a port or an INSTANCE/PIN
proc scan_terminal { spec } {
  set bterm [$::scan_block findBTerm $spec]
  if { $bterm != "NULL" } {
    return $bterm
  }
  set iterm [$::scan_block findITerm $spec]
  if { $iterm == "NULL" } {
    utl::error FLW 22 "scan_stitch: no port or pin $spec"
  }
  return $iterm
}

proc scan_terminal_point { terminal } {
  set box [$terminal getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# clock root of a net: back through buffers, inverters and clock gates
proc scan_clock_root { net } {
  if { $net == "NULL" } {
    return ""
  }
  set name [$net getName]
  if { [dict exists $::scan_roots $name] } {
    return [dict get $::scan_roots $name]
  }
  set root ""
  set bterms [$net getBTerms]
  set driver [$net getFirstOutput]
  if { [llength $bterms] > 0 } {
    set root [[lindex $bterms 0] getName]
  } elseif { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(inv|buf|clkbuf|clkinv)_\d+$} $master] } {
      set root [scan_clock_root [[$inst findITerm A] getNet]]
    } elseif { [regexp {^sg13g2_s?lgcp_\d+$} $master] } {
      set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  dict set ::scan_roots $name $root
  return $root
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine order: bands of height sqrt(2 * area / count), which balances the
# bands' length against the zigzag inside a band. The first band is the one
# nearest the entry point, and its first flop the one at that end.
proc scan_serpentine { insts entry } {
  if { [llength $insts] < 2 } {
    return $insts
  }
  set points {}
  foreach inst $insts {
    lappend points [concat [scan_center $inst] [list $inst]]
  }
  set xs [lsort -integer [lmap p $points { lindex $p 0 }]]
  set ys [lsort -integer [lmap p $points { lindex $p 1 }]]
  set x_low [lindex $xs 0]
  set x_high [lindex $xs end]
  set y_low [lindex $ys 0]
  set y_high [lindex $ys end]
  set area [expr { max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low)) }]
  set band [expr { max(1, int(sqrt(2.0 * $area / [llength $insts]))) }]
  set bottom_up [expr { abs([lindex $entry 1] - $y_low) <= abs([lindex $entry 1] - $y_high) }]
  set left_first [expr { abs([lindex $entry 0] - $x_low) <= abs([lindex $entry 0] - $x_high) }]
  set bands {}
  foreach point $points {
    set y [lindex $point 1]
    set index [expr { $bottom_up ? ($y - $y_low) / $band : ($y_high - $y) / $band }]
    dict lappend bands $index $point
  }
  set order {}
  set rightward $left_first
  foreach index [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index 0 [dict get $bands $index]]
    if { !$rightward } {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend order [lindex $point 2]
    }
    set rightward [expr { !$rightward }]
  }
  return $order
}

proc scan_net { name } {
  set net [odb::dbNet_create $::scan_block $name]
  if { $net == "NULL" } {
    utl::error FLW 23 "scan_stitch: net $name exists already"
  }
  return $net
}

proc scan_place { inst point } {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# the Q net of a flop, made if Q is open
proc scan_output { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [scan_net "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# scan flops by clock root
set scan_entry [scan_terminal $::env(TDEC_SCAN_START)]
set scan_exit [scan_terminal $::env(TDEC_SCAN_END)]
set scan_domains [regexp -all -inline {\S+} $::env(TDEC_SCAN_DOMAINS)]
set scan_groups {}
foreach root $scan_domains {
  dict set scan_groups $root {}
}
foreach inst [$::scan_block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match *stage1* [$inst getName]] } {
    utl::error FLW 24 "scan_stitch: [$inst getName] is a synchroniser's first stage"
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $scan_groups $root] } {
    utl::error FLW 25 "scan_stitch: [$inst getName] has clock root '$root', not in TDEC_SCAN_DOMAINS"
  }
  dict lappend scan_groups $root $inst
}

# the chain's entry net; an instance pin at the entry is freed for the exit
set scan_from [$scan_entry getNet]
if { $scan_from == "NULL" } {
  utl::error FLW 26 "scan_stitch: $::env(TDEC_SCAN_START) has no net"
}
# serpentine from the entry net's driver: its pin if it is a macro or a tile
set driver [$scan_from getFirstOutput]
if { $driver != "NULL" && [[$driver getInst] isBlock] } {
  set point [scan_terminal_point $driver]
} elseif { $driver != "NULL" } {
  set point [scan_center [$driver getInst]]
} else {
  set point [scan_terminal_point [lindex [$scan_from getBTerms] 0]]
}
# a splice: the entry net's loads, before any scan input joins it
set scan_splice [expr { [string first / $::env(TDEC_SCAN_END)] >= 0 && [$scan_exit isOutputSignal] }]
if { $scan_splice } {
  if { $::env(TDEC_SCAN_END) != $::env(TDEC_SCAN_START) } {
    utl::error FLW 29 "scan_stitch: output pin $::env(TDEC_SCAN_END) ends the chain only as its start"
  }
  if { [llength [$scan_from getBTerms]] > 0 } {
    utl::error FLW 30 "scan_stitch: $::env(TDEC_SCAN_START) drives a port; a splice moves only pins"
  }
  set scan_loads {}
  foreach iterm [$scan_from getITerms] {
    if { [$iterm isInputSignal] } {
      lappend scan_loads $iterm
    }
  }
  if { [llength $scan_loads] == 0 } {
    utl::error FLW 31 "scan_stitch: $::env(TDEC_SCAN_START) drives nothing to splice into"
  }
}

# the chain, root by root
set scan_report {}
set scan_latches 0
set previous ""
set scan_length 0
set scan_wire 0
foreach root $scan_domains {
  set order [scan_serpentine [dict get $scan_groups $root] $point]
  if { [llength $order] == 0 } {
    continue
  }
  if { $previous != "" } {
    # lockup latch between two roots, open while the previous clock is low
    set latch [odb::dbInst_create $::scan_block [scan_master sg13g2_dllrq_1] "scan_lockup_$scan_latches"]
    set tie [odb::dbInst_create $::scan_block [scan_master sg13g2_tiehi] "scan_lockup_tie_$scan_latches"]
    set high [scan_net "scan_lockup_high_$scan_latches"]
    set latched [scan_net "scan_lockup_q_$scan_latches"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $scan_from
    [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm Q] connect $latched
    scan_place $latch $point
    scan_place $tie $point
    lappend scan_report "lockup latch [$latch getName] after [$previous getName]"
    set scan_from $latched
    incr scan_latches
  }
  foreach inst $order {
    set next [scan_center $inst]
    set scan_wire [expr { $scan_wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1]) }]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $scan_from
    set scan_from [scan_output $inst]
    set point [scan_center $inst]
    set previous $inst
  }
  incr scan_length [llength $order]
  lappend scan_report "root $root: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# the chain's exit
if { $scan_splice } {
  # the entry net's loads move behind the chain, through one buffer
  set buffer [odb::dbInst_create $::scan_block [scan_master sg13g2_buf_1] "scan_chain_end"]
  set end_net [scan_net "scan_chain_end_x"]
  [$buffer findITerm A] connect $scan_from
  [$buffer findITerm X] connect $end_net
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $end_net
  }
  scan_place $buffer $point
  lappend scan_report "spliced: [llength $scan_loads] loads of $::env(TDEC_SCAN_START) moved to scan_chain_end"
} elseif { [string first / $::env(TDEC_SCAN_END)] >= 0 } {
  $scan_exit disconnect
  $scan_exit connect $scan_from
} else {
  # the port was tied low: the tie goes and a buffer drives the port from the chain
  set port_net [$scan_exit getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] || ![$iterm isOutputSignal] } {
      utl::error FLW 28 "scan_stitch: $::env(TDEC_SCAN_END) is driven by [$inst getName], not a tie cell"
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if { [$other getNet] != "NULL" && [$other isOutputSignal] } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [odb::dbInst_create $::scan_block [scan_master sg13g2_buf_1] "scan_out_buffer"]
  [$buffer findITerm A] connect $scan_from
  [$buffer findITerm X] connect $port_net
  scan_place $buffer $point
}

foreach line $scan_report {
  utl::info FLW 21 "scan_stitch: $line"
}
utl::info FLW 22 "scan_stitch: one chain of $scan_length scan flops and $scan_latches lockup latches from $::env(TDEC_SCAN_START) to $::env(TDEC_SCAN_END), [format %.0f [expr { $scan_wire / double([$::scan_block getDbUnitsPerMicron]) }]] um between flops"

# the block's tie cells before the macro pins they drive (tie_place.tcl)
if { [info exists ::env(TDEC_TIE_PLACE)] && $::env(TDEC_TIE_PLACE) } {
  source [file join $::env(TDEC_ROOT) flow scripts tie_place.tcl]
}
