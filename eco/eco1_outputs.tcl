# ECO 1 (resets): the netlist and the DEF of the ECO's database, as the flow's
# final report writes them (ORFS final_report.tcl: routing obstructions
# dropped before the DEF, physical-only cells left out of the netlist), and the
# slew of the ECO's nets at the slow corner on the flow's extraction.
#
# Environment: TDEC_ROOT, TDEC_ECO1_DIR (holds final.odb and eco1_nets.txt from
# eco1_layout.tcl; gets final.def, final.v, final.spef and eco1_outputs.rpt),
# TDEC_SDC, SLOW_LIB_FILES, RCX_RULES.

set out_dir $::env(TDEC_ECO1_DIR)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $out_dir/final.odb
read_sdc $::env(TDEC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $out_dir/eco1_outputs.rpt w]
proc note { text } {
  puts $::report $text
  puts $text
}

# physical-only masters, by ORFS's rule (util.tcl, find_physical_only_masters):
# a physical LEF class, or no Liberty cell and no signal pin
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      set physical 0
      foreach pattern {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
        if { [string match $pattern $type] } {
          set physical 1
        }
      }
      if { !$physical && [get_lib_cells -quiet */[$master getName]] == {} } {
        set signal 0
        foreach mterm [$master getMTerms] {
          if { [lsearch {POWER GROUND} [$mterm getSigType]] < 0 } {
            set signal 1
          }
        }
        if { $signal } {
          utl::warn FLW 231 "eco1: master [$master getName] has signal pins but no Liberty cell"
        } else {
          set physical 1
        }
      }
      if { $physical } {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
note "outputs: [llength $obstructions] routing obstructions dropped before the DEF"
write_def $out_dir/final.def
write_verilog $out_dir/final.v -remove_cells [physical_only_masters]

# the flow's extraction, at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
proc slew_of { pin } {
  return [get_property $pin slew_max]
}
set names [split [string trim [read [open $out_dir/eco1_nets.txt]]] "\n"]
set worst 0.0
set worst_pin ""
foreach name $names {
  set net [get_nets -quiet $name]
  if { $net == "" } {
    continue
  }
  note [format "net %s: %.1f fF of wire, %.1f fF of pins" $name \
          [expr { [$net wire_capacitance [sta::cmd_scene] max] * 1e15 }] \
          [expr { [$net pin_capacitance [sta::cmd_scene] max] * 1e15 }]]
  if { [string match eco1_control_rst_n_\[0-9\]* $name] } {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] == "input" && [slew_of $pin] > $worst } {
        set worst [slew_of $pin]
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
set nand_out ""
foreach pin [get_pins -quiet -of_objects [get_nets eco1_control_rst_n_b]] {
  if { [get_property $pin direction] == "output" } {
    set nand_out $pin
  }
}
if { $nand_out == "" || $worst_pin == "" } {
  utl::error FLW 232 "eco1: the ECO's nets eco1_control_rst_n_* are not in [file normalize $out_dir/final.odb]"
}
note [format "slew at the slow corner, flow's extraction: NAND output %.3f ns; RESET_B pins at most %.3f ns (%s)" \
        [slew_of $nand_out] $worst $worst_pin]
close $report
