# Last round of the block's ECO: clock nets whose flops lie far apart. The
# tree's reach step (clock_reach.tcl) gave one buffer in run R20 six flops
# 1,602 um apart (u_ingest.pin_user at x = 31 um and u_ingest.pin_valid at
# x = 1,514 um): 213 ps of clock slew at the typical corner against 150 ps.
# The flops of a clock net whose span (width plus height of their box)
# exceeds TDEC_ECO_LAST_CLOCK_SPAN um are split at the widest gap along the
# box's longer side. The part nearest the driver stays. Each flop of the other
# moves to the nearest leaf net (flops alone) of the same root with room
# under the tree's fanout of 8 whose driver lies
# within TDEC_ECO_LAST_CLOCK_SPAN / 4 of it, so that its latency is its
# neighbours'. A flop that finds no such net stays on its net, and the round
# gives it a clock buffer of its own midway along its wire (eco.tcl): in run
# R26, u_ingest.pin_user stood 1,100 um from the other five flops of its net
# with no leaf net within reach, at 212 ps of slew. The moves come before the
# round sets up its parasitics (eco.tcl); the nets they change are listed in
# ::mend_nets for the round's routing, the flops left in ::mend_far.

proc mend_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the net's driver through buffers and inverters up to the first other cell
proc mend_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set next [$iterm getNet]
      }
    }
    if { $next == "" } {
      return [$inst getName]
    }
    set net $next
  }
  return ""
}

proc mend_flops { net } {
  set flops {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]] } {
      lappend flops $iterm
    }
  }
  return $flops
}

proc mend_xy { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

proc mend_centre { iterms } {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [mend_xy $iterm] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  return [list [expr { $sx / [llength $iterms] }] [expr { $sy / [llength $iterms] }]]
}

proc mend_clock_spread { span } {
  set block [ord::get_db_block]
  set ::mend_nets {}
  set ::mend_far {}
  # clock nets with their root, driver place and load count
  set drivers {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [list $net [mend_clock_root $net] [mend_xy $iterm]]
      }
    }
  }
  set moves 0
  foreach entry $drivers {
    lassign $entry net root
    set flops [mend_flops $net]
    if { [llength $flops] < 2 } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $flops {
      lassign [mend_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $width + $height <= $span } {
      continue
    }
    # split at the widest gap along the longer side
    set axis [expr { $width >= $height ? 0 : 1 }]
    set order [lsort -real -index 1 [lmap iterm $flops { list $iterm [lindex [mend_xy $iterm] $axis] }]]
    set gap 0.0
    set cut 1
    for { set i 1 } { $i < [llength $order] } { incr i } {
      set d [expr { [lindex $order $i 1] - [lindex $order [expr { $i - 1 }] 1] }]
      if { $d > $gap } {
        set gap $d
        set cut $i
      }
    }
    set parts [list [lmap pair [lrange $order 0 [expr { $cut - 1 }]] { lindex $pair 0 }] \
                    [lmap pair [lrange $order $cut end] { lindex $pair 0 }]]
    # the part nearest the driver stays on its net
    lassign $entry net root driver_xy
    lassign $driver_xy dx dy
    set nearest ""
    set nearest_distance 1e30
    foreach part $parts {
      lassign [mend_centre $part] cx cy
      set distance [expr { abs($dx - $cx) + abs($dy - $cy) }]
      if { $distance < $nearest_distance } {
        set nearest $part
        set nearest_distance $distance
      }
    }
    set rests {}
    foreach part $parts {
      if { $part eq $nearest } {
        continue
      }
      # each flop to the nearest leaf net of the same root with room
      set rest {}
      foreach iterm $part {
        lassign [mend_xy $iterm] fx fy
        set best ""
        set best_distance [expr { $span / 4.0 }]
        foreach other $drivers {
          lassign $other other_net other_root other_xy
          if { $other_net == $net || $other_root ne $root } {
            continue
          }
          set loads [expr { [llength [$other_net getITerms]] - 1 }]
          if { $loads + 1 > 8 || [llength [mend_flops $other_net]] != $loads } {
            continue
          }
          lassign $other_xy ox oy
          set distance [expr { abs($ox - $fx) + abs($oy - $fy) }]
          if { $distance < $best_distance } {
            set best $other_net
            set best_distance $distance
          }
        }
        if { $best == "" } {
          lappend rest $iterm
          continue
        }
        set name [[$iterm getInst] getName]
        $iterm disconnect
        $iterm connect $best
        lappend ::mend_nets [$net getName] [$best getName]
        utl::info FLW 93 [format "last round: %s: %s moved to %s, its driver %.1f um away" \
                            [$net getName] $name [$best getName] $best_distance]
        incr moves
      }
      lappend rests $rest
    }
    # flops that found no net stay, and are buffered later
    foreach rest $rests {
      if { [llength $rest] > 0 } {
        utl::warn FLW 94 "last round: [$net getName]: [join [lmap iterm $rest { [$iterm getInst] getName }] {, }] found no leaf net with room and stay"
        foreach iterm $rest {
          lappend ::mend_far [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}$driver_xy]
        }
      }
    }
  }
  return $moves
}
