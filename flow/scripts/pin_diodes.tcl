# Antenna diodes at the tile's input pins, before its global route. The
# block's wire to a tile input joins the tile's gates at the pin's layer; a
# diode just inside the pin joins the net there too, so that every gate behind
# the pin, hold buffers added later among them, has a diode on its net from
# that layer up. One sg13g2_antennanp per input, the clock's too, on the row next to the
# pin's edge, under the pin; detailed placement then legalises them.

# The flow sources this file inside a procedure.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [$master getHeight]
set count 0
set skipped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { [llength [$net getITerms]] == 0 } {
    lappend skipped [$bterm getName]
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if { !$found } {
    utl::error FLW 80 "pin_diodes: input [$bterm getName] has no placed pin"
  }
  if { abs($y - [$die yMin]) < abs($y - [$die yMax]) } {
    set y [$core yMin]
  } else {
    set y [expr { [$core yMax] - $row_height }]
  }
  set x [expr { max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth])) }]
  set diode [odb::dbInst_create $block $master pin_diode_$count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}
if { [llength $skipped] > 0 } {
  utl::info FLW 81 "pin_diodes: no diode at inputs without a load: $skipped"
}
utl::info FLW 82 "pin_diodes: $count antenna diodes at the tile's input pins"
detailed_placement
global_connect
check_placement -verbose

# The layer settings of the level again: the global route that follows reads
# them from the router (as in tile_diodes.tcl).
if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
