# Antenna diodes at a level's input pins and at its SRAMs' input pins.
#
# A wire from outside joins the level's gates at the pin's layer, and
# an SRAM input carries the macro's own wiring, which the router's antenna
# check leaves out. A diode that joins such a net at the pin's layer or below
# protects every gate on it, hold buffers added later among them. The kit's
# deck credits a diode only where a low metal joins it, so each diode stands
# on the row nearest its pin, in line with it (trial T2: two tile diodes that
# the legaliser moved 16 and 24 um were joined only through Metal5).
#
# Sourced twice. After the rows are cut (POST_TAPCELL_TCL) it places the
# diodes, FIXED and not yet connected, so that placement works round them.
# Before global route (PRE_GLOBAL_ROUTE_TCL), after every buffer and repair
# of placement and tree, it connects each to its pin's net; a diode whose SRAM
# pin is on a tie cell's net, or on none, is removed.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$master getWidth]

# A plain name: a SPEF reader takes no backslash (run R12: STA-1670 on
# "macro_diode_u_sbuf_gen_mem\_3\__u_mem_u_macro_A_BIST_MEN", from the SRAM's
# escaped gen_mem\[3\]).
proc tdec_diode_name { kind parts } {
  return "${kind}_diode_[string map {\\ {} [ _ ] _ / _ . _} [join $parts _]]"
}

# The macros' own wiring behind each input pin, as their LEFs give it
# (ANTENNAMAXAREACAR, the largest over the layers): the kit's 256x32 SRAM has
# 24 inputs at 10 or more (address and control, up to 70.2), the rest (data
# and bit masks) under 10.
set ::tdec_macro_car [dict create]
foreach lef [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }] {
  set macro ""
  set pin ""
  set file [open $lef]
  while { [gets $file line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAMAXAREACAR {
        set key [list $macro $pin]
        set value [lindex $words 1]
        if { ![dict exists $::tdec_macro_car $key] || [dict get $::tdec_macro_car $key] < $value } {
          dict set ::tdec_macro_car $key $value
        }
      }
    }
  }
  close $file
}
set ::tdec_macro_car_min 10.0

# the macros' signal input pins that a diode serves: not clocks, and with
# their own wiring at tdec_macro_car_min or more
proc tdec_macro_inputs { block } {
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$iterm getIoType] != "INPUT" || [$mterm getSigType] ni {SIGNAL} || [string match *CLK* [$mterm getName]] } {
        continue
      }
      set key [list [[$inst getMaster] getName] [$mterm getName]]
      if { ![dict exists $::tdec_macro_car $key] || [dict get $::tdec_macro_car $key] < $::tdec_macro_car_min } {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

set diodes [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] *_diode_*]
if { [llength $diodes] == 0 } {
  # --- placement: rows nearest each pin, in line with it ---
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  proc tdec_place_diode { block master name x y } {
    upvar rows rows taken taken diode_width width
    # the four rows that reach x and whose middle lies nearest y
    set reach {}
    foreach r $rows {
      if { [lindex $r 1] <= $x && $x <= [lindex $r 3] } {
        lappend reach [list [expr { abs(([lindex $r 2] + [lindex $r 4]) / 2.0 - $y) }] $r]
      }
    }
    set near [lrange [lsort -real -index 0 $reach] 0 3]
    set best {}
    foreach entry $near {
      lassign [lindex $entry 1] row rx0 ry0 rx1 ry1 site
      set want [expr { $rx0 + round(($x - $width / 2.0 - $rx0) / double($site)) * $site }]
      set found_here 0
      for { set step 0 } { $step <= 40 && !$found_here } { incr step } {
        foreach sign {1 -1} {
          set cx [expr { $want + $sign * $step * $site }]
          if { $cx < $rx0 || $cx + $width > $rx1 } {
            continue
          }
          set free 1
          foreach span [expr { [dict exists $taken $ry0] ? [dict get $taken $ry0] : {} }] {
            if { $cx < [lindex $span 1] && [lindex $span 0] < $cx + $width } {
              set free 0
              break
            }
          }
          if { $free } {
            set cost [expr { abs($cx + $width / 2.0 - $x) + abs(($ry0 + $ry1) / 2.0 - $y) }]
            if { $best == {} || $cost < [lindex $best 0] } {
              set best [list $cost $cx $ry0 $row]
            }
            set found_here 1
            break
          }
        }
      }
    }
    if { $best == {} } {
      utl::error FLW 83 "pin_diodes: no free site near ($x, $y) for $name"
    }
    lassign $best cost cx cy row
    dict lappend taken $cy [list $cx [expr { $cx + $width }]]
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient [$row getOrient]
    $diode setLocation $cx $cy
    $diode setPlacementStatus "FIRM"
    return $cost
  }
  set count 0
  set farthest 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    # every input, scan_in too, whose loads come with the scan chain
    if { [$bterm getIoType] != "INPUT" || ($net != "NULL" && [$net getSigType] ni {SIGNAL CLOCK}) } {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if { !$found } {
      utl::error FLW 80 "pin_diodes: input [$bterm getName] has no placed pin"
    }
    # a pin on a side edge: the rows begin at the core's edge
    set core [$block getCoreArea]
    set x [expr { max([$core xMin], min($x, [$core xMax])) }]
    set y [expr { max([$core yMin], min($y, [$core yMax])) }]
    set cost [tdec_place_diode $block $master [tdec_diode_name pin [list [$bterm getName]]] $x $y]
    set farthest [expr { max($farthest, $cost) }]
    incr count
  }
  set macro_count 0
  foreach iterm [tdec_macro_inputs $block] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 84 "pin_diodes: macro pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set cost [tdec_place_diode $block $master \
      [tdec_diode_name macro [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] $x $y]
    incr macro_count
  }
  utl::info FLW 82 "pin_diodes: $count diodes placed at the input pins (farthest [format %.1f [expr { $farthest / double([$block getDbUnitsPerMicron]) }]] um off), $macro_count at the macros' input pins"
} else {
  # --- connection, before global route ---
  set connected 0
  set removed {}
  foreach bterm [$block getBTerms] {
    set inst [$block findInst [tdec_diode_name pin [list [$bterm getName]]]]
    if { $inst == "NULL" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      continue
    }
    [$inst findITerm A] connect $net
    incr connected
  }
  foreach iterm [tdec_macro_inputs $block] {
    set inst [$block findInst [tdec_diode_name macro [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]]
    if { $inst == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if { $net != "NULL" } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
          set tied 1
        }
      }
    }
    if { $net == "NULL" || $tied || [$net getSigType] != "SIGNAL" } {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      continue
    }
    [$inst findITerm A] connect $net
    incr connected
  }
  set open 0
  foreach name $diodes {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [[$inst findITerm A] getNet] == "NULL" } {
      incr open
    }
  }
  if { $open > 0 } {
    utl::error FLW 85 "pin_diodes: $open placed diodes have no pin to serve"
  }
  utl::info FLW 86 "pin_diodes: $connected diodes connected, [llength $removed] removed at unused inputs or tied or open macro pins: $removed"
  global_connect
  check_placement -verbose
}
