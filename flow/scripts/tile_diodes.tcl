# Antenna diodes at the tiles' edges. The tile's abstract carries no gate or
# diffusion area, so the router's antenna repair can't see the gates behind a
# tile input, nor count the tile's driver on a net that it drives. An
# sg13g2_antennanp goes beside each tile input pin, and beside each gate that a
# tile output drives; detailed placement then legalises them.

# First the diodes at the block's own input pins and its SRAMs' pins, placed
# with the rows (pin_diodes.tcl), in a scope of their own.
proc tdec_pin_diodes { script } {
  source $script
}
tdec_pin_diodes [file join [file dirname [info script]] pin_diodes.tcl]

# The flow sources this file inside a procedure; add_diode shares these.
global block diode_master count

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode { net x y } {
  global block diode_master count
  set diode [odb::dbInst_create $block $diode_master tile_diode_$count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}

foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] != "tdec_lane" } {
    continue
  }
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm getIoType] == "INPUT" } {
      # just outside the tile's halo, facing the pin
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set x [$tile_box xCenter]
        set y [$tile_box yCenter]
      }
      set margin [ord::microns_to_dbu [expr { $::env(TDEC_HALO) + 1.0 }]]
      if { abs($y - [$tile_box yMin]) < abs($y - [$tile_box yMax]) } {
        set y [expr { [$tile_box yMin] - $margin }]
      } else {
        set y [expr { [$tile_box yMax] + $margin }]
      }
      add_diode $net $x $y
    } elseif { [$iterm getIoType] == "OUTPUT" } {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { [$load getIoType] != "INPUT" || [[$inst getMaster] isBlock] } {
          continue
        }
        set box [$inst getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
utl::info FLW 40 "tile_diodes: $count antenna diodes at the tiles' pins and their loads"
detailed_placement
global_connect

# The layer settings of the level, sourced again here: the global route that
# follows reads them from the router, not from the database.
if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
# The flow's repair at global route follows this script and reads
# SETUP_SLACK_MARGIN: the block's margin there is its own (config.mk), not the
# one of the repair after the tree.
if { [info exists ::env(TDEC_GRT_SETUP_MARGIN)] } {
  set ::env(SETUP_SLACK_MARGIN) $::env(TDEC_GRT_SETUP_MARGIN)
  utl::info FLW 71 "tile_diodes: setup margin $::env(TDEC_GRT_SETUP_MARGIN) ns for the repair at global route"
}
