# Each SRAM's read-data registers stand in the rows in front of its A_DOUT
# pins, each register in line with its own pin, before global placement.
#
# The read path leaves about 1.3 ns of the period for wire and skew, and the
# pins lie along a 784 um edge whose rows face another SRAM across a pin
# channel. Left to global placement, the registers followed their loads out
# of the channel: in run R10 a median 249.7 um from their pins, and in run
# R12 A_DOUT[51] of gen_mem[2] carried 64.13 fF against its 64 fF limit. The
# registers are found by connection (the flop on each A_DOUT net) and placed
# FIRM, so that global placement works round them and the legaliser keeps
# them. The pins stand 11.24 um apart and a scan flop is 16.8 um wide, so the
# registers take the two rows nearest the edge, each at the free site nearest
# its pin. Sourced inside a procedure by the flow: shared names are global.

set ::read_block [ord::get_db_block]
set ::read_dbu [$::read_block getDbUnitsPerMicron]

# rows and the spans that fixed cells (the pin diodes) already take in them
set ::read_rows {}
set ::read_taken [dict create]
foreach row [$::read_block getRows] {
  set box [$row getBBox]
  lappend ::read_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
foreach inst [$::read_block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::read_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc read_register_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "D" } {
      return $inst
    }
  }
  return ""
}

proc read_register_free { y x0 x1 } {
  if { ![dict exists $::read_taken $y] } {
    return 1
  }
  foreach span [dict get $::read_taken $y] {
    if { $x0 < [lindex $span 1] && [lindex $span 0] < $x1 } {
      return 0
    }
  }
  return 1
}

# the free site nearest the pin in the two rows nearest it that reach its x
proc read_register_place { inst x y } {
  set width [[$inst getMaster] getWidth]
  set reach {}
  foreach r $::read_rows {
    lassign $r row rx0 ry0 rx1 ry1
    if { $rx0 <= $x && $x <= $rx1 } {
      lappend reach [list [expr { abs(($ry0 + $ry1) / 2.0 - $y) }] $r]
    }
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $reach] 0 1] {
    lassign [lindex $entry 1] row rx0 ry0 rx1 ry1 site
    set want [expr { $rx0 + round(($x - $width / 2.0 - $rx0) / double($site)) * $site }]
    for { set step 0 } { $step <= 100 } { incr step } {
      set found 0
      foreach sign {1 -1} {
        set cx [expr { $want + $sign * $step * $site }]
        if { $cx < $rx0 || $cx + $width > $rx1 || ![read_register_free $ry0 $cx [expr { $cx + $width }]] } {
          continue
        }
        set cost [expr { abs($cx + $width / 2.0 - $x) + abs(($ry0 + $ry1) / 2.0 - $y) }]
        if { $best == {} || $cost < [lindex $best 0] } {
          set best [list $cost $cx $ry0 $row]
        }
        set found 1
        break
      }
      if { $found } {
        break
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 91 "read_registers: no free site near ([expr { $x / double($::read_dbu) }], [expr { $y / double($::read_dbu) }]) um for [$inst getName]"
  }
  lassign $best cost cx cy row
  dict lappend ::read_taken $cy [list $cx [expr { $cx + $width }]]
  $inst setOrient [$row getOrient]
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  return $cost
}

set ::read_count 0
set ::read_farthest 0
foreach macro [$::read_block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach iterm [$macro getITerms] {
    if { ![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set register [read_register_of [$iterm getNet]]
    if { $register == "" } {
      utl::error FLW 92 "read_registers: no register on [$macro getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 93 "read_registers: [$macro getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set cost [read_register_place $register $x $y]
    set ::read_farthest [expr { max($::read_farthest, $cost) }]
    incr ::read_count
  }
}
utl::info FLW 94 "read_registers: $::read_count read registers placed FIRM in front of their A_DOUT pins, the farthest [format %.1f [expr { $::read_farthest / double($::read_dbu) }]] um off (x plus y)"
