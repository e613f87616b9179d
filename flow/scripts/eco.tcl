# Incremental timing and electrical ECO on a routed database: the repair reads
# sign-off's extraction, and only the nets that it changes are routed again.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TDEC_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(TDEC_SDC)
set_propagated_clock [all_clocks]
# The repair estimates the nets it changes with the flow's RC fitted to
# sign-off's extraction, capacitance scaled 1.12 at the slow corner as
# sign-off scales it (set_rc.tcl). With the platform's values, run R8's first
# round read +0.244 ns in its own view and -0.705 ns at sign-off; trial E11,
# a third round with the fitted RC, came to -0.108 ns.
source $::env(TDEC_ROOT)/flow/scripts/set_rc.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set t_start [clock seconds]
proc eco_time { what } {
  utl::info FLW 52 [format "eco: %s at %d s" $what [expr { [clock seconds] - $::t_start }]]
}

# The incremental global router of OpenROAD 26Q2 can stop with GRT-0183,
# "heap underflow during 3D maze routing", when its 3D search for a changed
# net finds no free edge inside the region that it reroutes (OpenROAD issue
# 10273). eco_end_incremental runs -end_incremental; on GRT-0183, and on no
# other error, it runs it once more, which closes the incremental session,
# and marks the stop (::eco_grt_stopped). After the stop the router's state
# in this process serves no further route: in run R30's second block round
# the second pass below gave none of 82 changed nets a guide, and a full
# route in the same process ended with GRT-0172 (trial T30h). The round's
# changed nets then take their guides from a full global route of the round's
# database in processes of their own (eco_full_guides); eco_unguided below
# then checks each changed net's guides against its pins.
set ::eco_grt_stopped 0
proc eco_end_incremental { what args } {
  if { ![catch { global_route -end_incremental {*}$args } message] } {
    return
  }
  if { ![string match "*GRT-0183*" $message] } {
    error $message $::errorInfo
  }
  utl::warn FLW 120 "eco: $what stopped with $message; -end_incremental once more; the changed nets that no guide reaches take full routes' guides"
  global_route -end_incremental {*}$args
  set ::eco_grt_stopped 1
}

# The guides of NETS from a full global route of this database in an
# OpenROAD process of its own (eco_full_guides.tcl), made twice: with the
# level's capacity margins and with infinite capacity. The database is
# written as it stands, the changed nets' wires removed. Each listed net
# takes the first route's guides unless they run over 1.5 times the length
# of the second's (and over 50 um) and the second's cross no macro: then
# the second's, its shortest tree. The infinite-capacity route passes over
# the tiles and SRAMs as if they were free. In run R32's second block round
# the first route alone gave the 216 changed nets 43,265 um of guides
# against 31,514 um with infinite capacity (net12974 2,887 um for 806 um),
# and the round ended at -2.551 ns by the flow's extraction; the second
# alone left the detailed route at 326 violations after its eighth
# iteration (trial T32b); the second for the 15 nets that ran 1.5 times
# over it, 8 of them across a tile or an SRAM on Metal4, left it at 260
# after its twelfth (R32, fe1b939). WHAT names the route in the log.
proc eco_guide_length { lines } {
  set length 0
  foreach line $lines {
    lassign $line name layer via x0 y0 x1 y1
    set length [expr { $length + max($x1 - $x0, $y1 - $y0) }]
  }
  return $length
}
# whether a guide of LINES overlaps a macro's box (a tile or an SRAM)
proc eco_guides_over_macros { lines macros } {
  foreach line $lines {
    lassign $line name layer via x0 y0 x1 y1
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if { $x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0 } {
        return 1
      }
    }
  }
  return 0
}
proc eco_full_guides { what nets } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set base $::env(TDEC_ECO_DIR)/full_guides_[incr ::eco_full_guides_count]
  write_db $base.odb
  set file [open $base.nets w]
  puts $file [join [lmap net $nets { $net getName }] "\n"]
  close $file
  eco_time "full global routes for $what started"
  set ::env(TDEC_FULL_GUIDES_IN) $base.odb
  set ::env(TDEC_FULL_GUIDES_NETS) $base.nets
  set guides [dict create]
  foreach mode {capacity infinite} {
    set ::env(TDEC_FULL_GUIDES_MODE) $mode
    set ::env(TDEC_FULL_GUIDES_OUT) $base.$mode.guides
    file delete -force $base.$mode.guides
    if { [catch { exec openroad -exit -no_init -no_splash -threads [ord::thread_count] \
                    $::env(TDEC_ROOT)/flow/scripts/eco_full_guides.tcl > $base.$mode.log 2>@1 } message] \
           || ![file exists $base.$mode.guides] } {
      utl::error FLW 130 "eco: the full global route ($mode) for $what failed ($base.$mode.log): [string range $message 0 300]"
    }
    set file [open $base.$mode.guides]
    while { [gets $file line] >= 0 } {
      dict lappend guides [list $mode [lindex $line 0]] $line
    }
    close $file
  }
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  set shortest {}
  foreach net $nets {
    set name [$net getName]
    set capacity [expr { [dict exists $guides [list capacity $name]] ? [dict get $guides [list capacity $name]] : {} }]
    set infinite [expr { [dict exists $guides [list infinite $name]] ? [dict get $guides [list infinite $name]] : {} }]
    set lines $capacity
    set long_c [eco_guide_length $capacity]
    set long_i [eco_guide_length $infinite]
    if { [llength $infinite] > 0 && $long_c > 1.5 * max($long_i, 50 * $dbu)
         && ![eco_guides_over_macros $infinite $macros] } {
      set lines $infinite
      lappend shortest [format "%s %.0f/%.0f um" $name [expr { double($long_c) / $dbu }] [expr { double($long_i) / $dbu }]]
    }
    $net clearGuides
    foreach line $lines {
      lassign $line name layer_name via_name x0 y0 x1 y1 term jumper
      set layer [$tech findLayer $layer_name]
      set via [expr { $via_name == "NULL" ? "NULL" : [$tech findLayer $via_name] }]
      if { $layer == "NULL" || $via == "" } {
        utl::error FLW 133 "eco: guide line not understood: $line"
      }
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via $box $jumper]
      $guide setIsConnectedToTerm $term
      incr count
    }
  }
  if { $count == 0 && [llength $nets] > 0 } {
    utl::error FLW 134 "eco: the full global routes for $what gave no guide"
  }
  utl::warn FLW 135 "eco: $count guides of [llength $nets] changed nets taken from full global routes for $what, [llength $shortest] on their shortest trees: $shortest"
}

# Fill cells out, decap kept (remove_fillers also takes the decap placed
# before routing: run R1 lost all of the tile's that way). This comes before
# the parasitics are read: in run R8 the block's second round, whose input
# had its fill joined to the supplies, stopped at EST-0104 (inconsistent
# parasitics state) in repair_design after removing the fill later.
set fills 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fills
  }
}
utl::info FLW 53 "eco: $fills fill cells removed"

# Last round: clock nets with far flops (last_mend.tcl). Their flops move to
# other nets in the database before the parasitics are set up: a move after
# them left the estimator inconsistent (EST-0104 in the hold repair, run R21).
# Sign-off's extraction then still holds the moved pins on their old nets;
# the round routes those nets again, and sign-off extracts them anew.
if { [info exists ::env(TDEC_ECO_LAST)] && $::env(TDEC_ECO_LAST) } {
  source $::env(TDEC_ROOT)/flow/scripts/last_mend.tcl
  utl::info FLW 96 "last round: [mend_clock_spread $::env(TDEC_ECO_LAST_CLOCK_SPAN)] flops or parts of clock nets moved or buffered"
}

# Parasitics: a placement estimate for every net first, so that the repair has
# a source for the nets it changes; then sign-off's extraction over it for
# every net that the routing holds.
estimate_parasitics -placement
read_spef -corner slow $::env(TDEC_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(TDEC_SPEF_DIR)/fast_1p32V_m40C.spef

proc eco_report { title } {
  puts "\n== $title: setup and hold"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_fanout -violators
  report_checks -path_delay max -digits 3 -fields {fanout cap slew}
}
eco_report before

# Long wires behind small drivers. Sizing cannot mend a stage whose driver has
# no larger size in the kit (run R2's tile: a nand4_1 into 57 fF, 220 um of
# wire to one nor2), and the repair's rebuffering is left out above
# (RSZ-0074, RSZ-0075 on the routed database). For each of the worst endpoints
# still under the setup margin (at most TDEC_ECO_WIRE_BUFFERS, 4 by default; 0
# turns the step off), the stage of its worst path with the most wire gets one
# buffer after its driver, if that stage has fanout 1 and its wire capacitance
# is at least 20 fF and three times its load pin's. The buffer's size
# (TDEC_ECO_WIRE_BUFFER_CELLS) and its place on the line from driver to load
# minimise the two stages' Elmore delay: Liberty's drive resistances and pin
# capacitances, the net's own wire capacitance per um of that line (sign-off's
# extraction), the flow's wire resistance. A buffer that does not raise its
# endpoint's slack is removed again. The new nets are estimated from
# placement, like every net that the repair changes; the ECO's list of changed
# nets then routes both again.
proc eco_wire_buffers { margin limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set cells [expr { [info exists ::env(TDEC_ECO_WIRE_BUFFER_CELLS)] ?
                    $::env(TDEC_ECO_WIRE_BUFFER_CELLS) : "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" }]
  # flow's wire resistance in ohm per um
  set r [expr { [est::wire_signal_resistance $scene] * 1e-6 }]
  # endpoint names first: the timer's path objects do not outlive an edit
  set ends {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    lappend ends [list [get_full_name [$end pin]] [$end slack]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr { $limit - 1 }]]
  set done [dict create]
  set inserted 0
  foreach end $ends {
    set end_name [lindex $end 0]
    set end_pin [get_pins -quiet $end_name]
    if { $end_pin == "" } {
      set end_pin [sta::find_pin $end_name]
    }
    set path_pins {}
    foreach path_end [sta::find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        lappend path_pins $pin
      }
    }
    set before [get_property $end_pin slack_max]
    # the stage with the most wire among the data stages of the worst path
    set best ""
    set best_wire 0.0
    foreach pin $path_pins {
      if { [get_property $pin is_register_clock] || [get_property $pin clocks] != "" } {
        break
      }
      if { [sta::pin_direction $pin] != "output" || [$pin is_top_level_port] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net isDoNotTouch]
           || [dict exists $done [$net getName]] || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set loads {}
      foreach it [$net getITerms] {
        if { [$it isInputSignal] } {
          lappend loads $it
        }
      }
      if { [llength $loads] != 1 } {
        continue
      }
      set sta_net [get_nets [$net getName]]
      set wire [$sta_net wire_capacitance $scene max]
      set pins [$sta_net pin_capacitance $scene max]
      if { $wire >= 20e-15 && $wire >= 3 * $pins && $wire > $best_wire } {
        set best [list $iterm [lindex $loads 0] $net $wire $pins]
        set best_wire $wire
      }
    }
    if { $best == "" } {
      utl::info FLW 61 [format "wire buffers: %s at %.3f ns: no stage with fanout 1 and a long wire" \
                          $end_name $before]
      continue
    }
    lassign $best drv load net wire pins
    set net_name [$net getName]
    dict set done $net_name 1
    lassign [$drv getAvgXY] ok dx dy
    lassign [$load getAvgXY] ok lx ly
    set len [expr { max(1.0, double(abs($lx - $dx) + abs($ly - $dy)) / $dbu) }]
    set c [expr { $wire / $len }]
    set drv_master [[$drv getInst] getMaster]
    set rd [expr { 1e3 * [get_property [lindex [get_lib_pins */[$drv_master getName]/[[$drv getMTerm] getName]] 0] drive_resistance] }]
    if { $rd <= 0 } {
      utl::info FLW 62 "wire buffers: $end_name: driver [[$drv getInst] getName] has no drive resistance"
      continue
    }
    # Elmore delay of driver, wire to x, buffer, wire to the load; x from the driver
    set choice ""
    foreach cell $cells {
      set rb [expr { 1e3 * [get_property [lindex [get_lib_pins */$cell/X] 0] drive_resistance] }]
      set cb [expr { 1e-12 * [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance] }]
      set x [expr { $len / 2.0 + ($rb - $rd) / (2.0 * $r) + ($pins - $cb) / (2.0 * $c) }]
      set x [expr { min($len, max(0.0, $x)) }]
      set y [expr { $len - $x }]
      set d [expr { $rd * ($c * $x + $cb) + $r * $x * ($c * $x / 2.0 + $cb)
                    + $rb * ($c * $y + $pins) + $r * $y * ($c * $y / 2.0 + $pins) }]
      if { $choice == "" || $d < [lindex $choice 2] } {
        set choice [list $cell $x $d]
      }
    }
    lassign $choice cell x d
    set d0 [expr { $rd * ($c * $len + $pins) + $r * $len * ($c * $len / 2.0 + $pins) }]
    if { $d >= $d0 } {
      utl::info FLW 66 [format "wire buffers: %s at %.3f ns: %s into %.1f fF, Elmore %.3f ns, no buffer gains" \
                          $end_name $before [[$drv getInst] getName] [expr { ($wire + $pins) * 1e15 }] [expr { $d0 * 1e9 }]]
      continue
    }
    set f [expr { $x / $len }]
    set bx [expr { ($dx + $f * ($lx - $dx)) / double($dbu) }]
    set by [expr { ($dy + $f * ($ly - $dy)) / double($dbu) }]
    set buffer [insert_buffer -buffer_cell $cell -net $net_name -location [list $bx $by] \
                  -buffer_name eco_wire_buf -net_name eco_wire_net]
    set buffer_name [get_full_name $buffer]
    set after [get_property $end_pin slack_max]
    set what [format "wire buffers: %s at %.3f ns: %s %s into %.1f fF (%.0f um, load %.1f fF): %s %s at (%.1f, %.1f) um, %.0f%% of the way; Elmore %.3f to %.3f ns; slack %.3f ns" \
                $end_name $before [[$drv getInst] getName] [$drv_master getName] [expr { ($wire + $pins) * 1e15 }] \
                $len [expr { $pins * 1e15 }] $buffer_name $cell $bx $by [expr { 100 * $f }] \
                [expr { $d0 * 1e9 }] [expr { $d * 1e9 }] $after]
    if { $after > $before } {
      utl::info FLW 63 $what
      incr inserted
    } elseif { $buffer_name != "" && [$block findInst $buffer_name] != "NULL" } {
      # never an empty list: remove_buffers without an argument strips every buffer
      remove_buffers [list $buffer_name]
      utl::info FLW 64 "$what; no gain, removed"
    }
  }
  utl::info FLW 65 "wire buffers: $inserted inserted for [llength $ends] endpoints under [format %.3f $margin] ns"
  return $inserted
}

# The state of each cell before the repair: master, origin, orientation.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# The pins of each signal net with more than one pin.
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if { [llength $pins] > 1 } {
      dict set state [$net getName] [lsort $pins]
    }
  }
  return $state
}

set before [cell_state]
set nets_before [net_state]

# A hold-only round (TDEC_ECO_HOLD_ONLY=1) repairs hold and nothing else,
# under the constraints it is given: the block's last round reads the shift
# mode's (Makefile). In shift the input ports' budgets count from the mean
# arrival of tck at all registers, while the sample root's registers see tck
# about 0.39 ns later through the sample tap (fast corner); the functional
# constraints count the same ports from the sample root's own mean. Trial E12
# ended with s_axis_tdata[7] at -0.0005 ns of hold in shift at sign-off and
# +0.0999 ns in functional mode.
set hold_only [expr { [info exists ::env(TDEC_ECO_HOLD_ONLY)] && $::env(TDEC_ECO_HOLD_ONLY) }]
# The last round (TDEC_ECO_LAST=1) repairs no timing but hold, and mends what
# the rounds before leave near a limit (below, "last round").
set last_round [expr { [info exists ::env(TDEC_ECO_LAST)] && $::env(TDEC_ECO_LAST) }]
if { $last_round } {
  set hold_only 1
}
if { $hold_only } {
  utl::info FLW 84 "eco: hold only, constraints $::env(TDEC_SDC)"
}

# The global router builds its grid from the routed database and counts the
# existing wires as used; from here on it records every net the repair
# touches. Run R1 repaired with no global router state (no start_incremental)
# and crashed in grt::GlobalRouter::addDirtyNet and getPinGridPositions when
# the repair swapped pins.
global_route -start_incremental

set_dont_touch [get_cells -quiet spare_g*]

# Registers on a trunk of the clock tree. The tree builder can hang a register
# on a net whose other loads are the tree's own buffers: in run R7 the block's
# mf_rd_data[6] sat on clknet_7_9_0_core_clk_regs, 0.18 pF of wire between a
# buf_16 and four leaf buffers 200 um away, at 177 ps of slew at the typical
# corner against 150 ps (trial IR6 on run R6: 164 ps). Each such register
# gets a buffer of its own, of the trunk's leaf buffers' cell, at its clock
# pin, so that it is clocked one stage later as its neighbours are; the
# repair below then sees the new latency. Flip-flops only: a clock gate there
# would take its whole branch one stage later. In trial E8 three of five such
# registers had no leaf with room under the fanout limit of 8, and a
# reconnection in the database left the estimator inconsistent (EST-0104),
# so the buffer goes in by insert_buffer.
proc eco_trunk_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set leaf_cell ""
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [string match clkbuf_leaf_* [$inst getName]] } {
        set leaf_cell [[$inst getMaster] getName]
      } elseif { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
        lappend sinks $iterm
      }
    }
    if { $driver == "" || ![string match clkbuf_* [$driver getName]] || $leaf_cell == "" } {
      continue
    }
    foreach sink $sinks {
      lassign [$sink getAvgXY] ok sx sy
      lappend found [list [[$sink getInst] getName]/[[$sink getMTerm] getName] [$net getName] $leaf_cell \
                       [expr { double($sx) / $dbu }] [expr { double($sy) / $dbu }]]
    }
  }
  foreach entry $found {
    lassign $entry pin_name net_name cell x y
    set pin [get_pins $pin_name]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_clk_buf -net_name eco_clk_net
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    $new_net setSigType CLOCK
    utl::info FLW 75 [format "trunk sinks: %s on %s: %s at (%.1f, %.1f) um, net %s" \
                        $pin_name $net_name $cell $x $y [$new_net getName]]
  }
  return [llength $found]
}
if { !$hold_only } {
  utl::info FLW 77 "eco: [eco_trunk_sinks] registers on tree trunks buffered"
}
# Last round: each far flop that found no leaf net (last_mend.tcl) gets a clock
# buffer midway between its net's driver and its clock pin, so that neither
# half of the wire sets a slow edge. Its latency rises by the buffer's delay.
if { $last_round && [info exists ::mend_far] } {
  set far_cell [expr { [info exists ::env(TDEC_ECO_LAST_CLOCK_CELL)] ? $::env(TDEC_ECO_LAST_CLOCK_CELL) : "sg13g2_buf_8" }]
  foreach entry $::mend_far {
    lassign $entry pin_name dx dy
    set pin [get_pins $pin_name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
    set x [expr { ($dx + double($px) / $dbu) / 2.0 }]
    set y [expr { ($dy + double($py) / $dbu) / 2.0 }]
    insert_buffer -buffer_cell $far_cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_far_clk_buf -net_name eco_far_clk_net
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    $new_net setSigType CLOCK
    utl::info FLW 98 [format "last round: %s: %s at (%.1f, %.1f) um, net %s" \
                        $pin_name $far_cell $x $y [$new_net getName]]
  }
}
# Fanout splitting on a routed database adds buffers whose new nets the
# router must fit between existing wires: at the block, 196 split buffers
# spread the ECO's first routing iteration to 39,444 violations (trial B1)
# against 11,736 without them (B2), and repair_design cleared the fanout
# faults on its own. The block's ECO sets TDEC_ECO_SPLIT_FANOUT=0.
if { !$hold_only && (![info exists ::env(TDEC_ECO_SPLIT_FANOUT)] || $::env(TDEC_ECO_SPLIT_FANOUT)) } {
  source $::env(TDEC_ROOT)/flow/scripts/split_fanout.tcl
}
# The functional rounds: design repair, setup repair and the macro pins.
if { !$hold_only } {
  # A net held constant by case analysis gets no repair, but sign-off checks its
  # slew and load: the block's test_mode (post_cts_top.tcl) is freed for it.
  set eco_free [get_pins -quiet -of_objects [get_nets -quiet test_mode] -filter "direction == output"]
  foreach pin $eco_free {
    unset_case_analysis $pin
  }
  # The repair estimates the nets it creates from placement. In run R7 the
  # block's repair split two sample-buffer output nets (fanout 9 with their
  # diodes) by one sg13g2_buf_1 each, whose new nets spanned about 0.5 x 0.7 mm
  # and read 0.38 pF after routing against 0.30 pF, at a margin of 10%. At 30%
  # (trial E7) the repair changed 206 nets instead of 38 and the same two nets
  # read 0.52 pF: the margin is not what mends them. The block's ECO therefore
  # runs further rounds on sign-off's extraction of the one before (Makefile), and
  # both levels keep 10% (TDEC_ECO_REPAIR_MARGIN).
  set repair_margin [expr { [info exists ::env(TDEC_ECO_REPAIR_MARGIN)] ? $::env(TDEC_ECO_REPAIR_MARGIN) : 10 }]
  # Cells the repair may not use (TDEC_ECO_DONT_USE). The block's ECO bars
  # sg13g2_buf_1: each buffer of its first rounds that missed the slew or load
  # limit after routing was one (runs R7 and R8: fanout12242, fanout12243,
  # fanout12354, 0.38 pF and 0.95 ns).
  if { [info exists ::env(TDEC_ECO_DONT_USE)] && $::env(TDEC_ECO_DONT_USE) != "" } {
    set_dont_use [get_lib_cells $::env(TDEC_ECO_DONT_USE)]
  }
  repair_design -cap_margin $repair_margin -slew_margin $repair_margin
  foreach pin $eco_free {
    set_case_analysis 0 $pin
  }
  # The changed nets are estimated with the flow's layer RC, which reads
  # optimistic against sign-off's extraction: at a margin of 0.05 ns the tile
  # came out at -0.125 ns by sign-off (trial E2), at 0.25 ns at +0.017 ns (E4).
  set setup_margin [expr { [info exists ::env(TDEC_ECO_SETUP_MARGIN)] ? $::env(TDEC_ECO_SETUP_MARGIN) : 0.25 }]
  # Unbuffering and rebuffering build a tree from the global router's routes,
  # which on the routed database reach one pin of two on some nets (RSZ-0074,
  # net _01831_ of the tile): sizing, pin swaps, cloning and load splitting only.
  # The trim round (TDEC_ECO_TRIM, at most that many moves) sizes cells only,
  # each move judged on sign-off's extraction (trim_sizes.tcl): the repair
  # estimates every net that a move touches from placement, over sign-off's
  # extraction, and in run R20's fourth round 24 pin swaps alone lifted
  # u_track.fine_re[11] from -0.011 to +0.202 ns in its view; it read -0.015 ns
  # by sign-off after routing.
  if { [info exists ::env(TDEC_ECO_TRIM)] && $::env(TDEC_ECO_TRIM) } {
    source $::env(TDEC_ROOT)/flow/scripts/trim_sizes.tcl
    set trimmed [tdec_trim_sizes $setup_margin $::env(TDEC_SPEF_DIR)/slow_1p08V_125C.spef $::env(TDEC_ECO_TRIM)]
    utl::info FLW 97 "eco: trim, $trimmed cells upsized"
  } else {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 2 \
      -sequence sizeup,swap,clone,split
  }
  # Long wires behind small drivers get a buffer each (eco_wire_buffers above):
  # in run R2 the second pass below could not build one (RSZ-0075 on the
  # tile's bank compare, a nand4_1 into 57 fF).
  set wire_buffer_limit [expr { [info exists ::env(TDEC_ECO_WIRE_BUFFERS)] ? $::env(TDEC_ECO_WIRE_BUFFERS) : 4 }]
  if { $wire_buffer_limit > 0 &&
       [catch { eco_wire_buffers $setup_margin $wire_buffer_limit } message] } {
    utl::warn FLW 67 "eco: wire buffers stopped: $message"
  }
  # A second pass may buffer: a long net behind a small gate (the tile's bank
  # compare, a nand4_1 into 59 fF) is not mended by sizing alone.
  # The block leaves it out (TDEC_ECO_BUFFER_PASS=0): in run R7 it strung 36
  # buffers into one chain (below), and its removal can leave nets without a
  # global route (trial E7); sizing alone reached +0.251 ns there.
  if { (![info exists ::env(TDEC_ECO_BUFFER_PASS)] || $::env(TDEC_ECO_BUFFER_PASS)) &&
       [catch { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 2 \
    -sequence sizeup,swap,buffer } message] } {
    utl::warn FLW 56 "eco: buffering pass stopped: $message"
  }
  # The buffering pass can string rebuffer cells into a chain: in run R7 it
  # left 36 sg13g2_buf_1 in series on the block's path into bc_sum[66] (4.7 ns;
  # -1.678 ns by the ECO's own extraction after routing, while the repair
  # reported +0.208 ns). Chains are taken out as after the tree, and a sizing
  # pass follows; rebuffer_chains.tcl says what a chain is.
  # Only cells of this repair whose input net is also new are taken out: the
  # incremental global router stops on a removal that joins two routed nets
  # (GRT-0703, trial E7 on run R7's routed block, 131 cells with the route
  # stage's own chains). The first cell of a new chain stays.
  source $::env(TDEC_ROOT)/flow/scripts/rebuffer_chains.tcl
  set chained {}
  foreach name [tdec_rebuffer_chains] {
    set in_net [[[$block findInst $name] findITerm A] getNet]
    if { ![dict exists $before $name] && ![dict exists $nets_before [$in_net getName]] } {
      lappend chained $name
    }
  }
  if { [llength $chained] > 0 } {
    utl::info FLW 74 "eco: [llength $chained] chained rebuffer cells removed"
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap
  }
  eco_report "after the repair (the repair's own view)"
  # Macro pins still over their own limits. The SRAMs' pins carry Liberty
  # limits of their own (an output's load 0.06 pF, an input's slew 0.595 ns
  # at the slow corner), which the repair above left: in run R8's second round
  # u_sbuf.gen_mem[3]'s A_DOUT[5] drove 0.075 pF (a register 145 um away) and
  # gen_mem[2]'s A_DIN[38] saw 0.62 ns of slew, in the repair's own view after
  # it. An output over its load gets a buffer at the pin that drives the old
  # loads; an input over its slew gets a buffer at the pin for that pin alone.
  proc eco_macro_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set kind ""
    set done [dict create]
    set count 0
    foreach line [split $text "\n"] {
      if { [string match "max slew*" $line] } {
        set kind slew
        continue
      } elseif { [string match "max capacitance*" $line] } {
        set kind cap
        continue
      }
      if { $kind == "" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
        continue
      }
      if { [dict exists $done $name] } {
        continue
      }
      # exact name: the brackets of a bus bit would glob in get_pins
      set pin [sta::find_pin $name]
      if { $pin == "NULL" || $pin == "" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      # A cell's output that the repair left over its load: in run R9 an
      # sg13g2_inv_1 (_71210_) drove one gate over a long wire, 304.9 fF
      # against 300 fF at sign-off, in every round's own view as well. A
      # buffer midway between the driver and its loads' centre halves the wire
      # each drives.
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        if { $kind != "cap" || ![$iterm isOutputSignal] } {
          continue
        }
        dict set done $name 1
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] ok dx dy
        set sx 0.0
        set sy 0.0
        set loads 0
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            lassign [$load getAvgXY] ok lx ly
            set sx [expr { $sx + $lx }]
            set sy [expr { $sy + $ly }]
            incr loads
          }
        }
        if { $loads == 0 } {
          continue
        }
        set location [list [expr { ($dx + $sx / $loads) / 2.0 / $dbu }] [expr { ($dy + $sy / $loads) / 2.0 / $dbu }]]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
          -buffer_name eco_pin_buf -net_name eco_pin_net
        utl::info FLW 85 "pins: $name over its cap limit, $loads loads: sg13g2_buf_4 midway at ($location) um"
        incr count
        continue
      }
      dict set done $name 1
      lassign [$iterm getAvgXY] ok x y
      set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      set net [$iterm getNet]
      if { $kind == "cap" && [$iterm isOutputSignal] } {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
          -buffer_name eco_pin_buf -net_name eco_pin_net
      } elseif { $kind == "slew" && [$iterm isInputSignal] } {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
          -buffer_name eco_pin_buf -net_name eco_pin_net
      } else {
        continue
      }
      utl::info FLW 82 "macro pins: $name over its $kind limit: sg13g2_buf_4 at ($location) um"
      incr count
    }
    return $count
  }
  utl::info FLW 83 "eco: [eco_macro_pins] pins over their limits buffered"
}
# Last round. Run R12 left two faults near a limit after four functional
# rounds, each made by a later round's rerouting or left by a rule (a third,
# clock nets whose registers all lie far from their driver, is mended at the
# tree by clock_reach.tcl):
# - SRAM outputs loaded over TDEC_ECO_LAST_MACRO_CAP pF at the slow corner by
#   sign-off's extraction: a buffer at the pin (gen_mem[2] A_DOUT[51],
#   64.13 fF against 64 fF after round 4 had read it under the limit);
# - after routing, a diode at each gate pin within TDEC_ECO_LAST_ANTENNA_MARGIN
#   percent of the kit's ratio, below (a scan input at 198.4 of 200 by the
#   router's count, 200.8 by the strict deck).
if { $last_round } {
  set macro_cap $::env(TDEC_ECO_LAST_MACRO_CAP)
  set macro_outs {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend macro_outs $iterm
      }
    }
  }
  set buffered 0
  foreach iterm $macro_outs {
    set net [$iterm getNet]
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high] } {
      utl::error FLW 86 "eco: no load read for [$net getName]"
    }
    if { $high <= $macro_cap } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
      -buffer_name eco_last_buf -net_name eco_last_net
    utl::info FLW 87 "last round: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives $high pF: sg13g2_buf_4 at ($location) um"
    incr buffered
  }
  utl::info FLW 88 "last round: $buffered of [llength $macro_outs] SRAM outputs over $macro_cap pF buffered"

  # - signal pins over their slew limit at the slow corner by sign-off's
  #   extraction: a sg13g2_buf_4 at the net's driver takes all the net's
  #   loads. Run R29 ended with wire6212/A and ANTENNA_112/A at 3.357 ns
  #   against 2.507 ns: their driver, _50573_ (sg13g2_a221oi_1, which has no
  #   larger size), drove 0.149 pF of routed wire, which the functional
  #   rounds' repair, estimating the net from placement, did not see.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set over [sta::max_slew_violation_count]
  set slew_pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend slew_pins $name
    }
  }
  if { $over > 0 && [llength $slew_pins] == 0 } {
    utl::error FLW 99 "last round: $over pins over their slew limit, none read from the report"
  }
  set slew_nets [dict create]
  foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      utl::error FLW 100 "last round: slew pin $name not in the design"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      utl::warn FLW 101 "last round: $name over its slew limit on a net that is not a signal net: left"
      continue
    }
    dict set slew_nets [$net getName] $net
  }
  set slew_buffered 0
  dict for {net_name net} $slew_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || [[[$driver getInst] getMaster] isBlock] } {
      utl::warn FLW 102 "last round: $net_name over its slew limit has no cell driver: left"
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location $location \
      -buffer_name eco_slew_buf -net_name eco_slew_net
    utl::info FLW 103 "last round: $net_name ([[$driver getInst] getName]/[[$driver getMTerm] getName]) over its slew limit: sg13g2_buf_4 at ($location) um"
    incr slew_buffered
  }
  utl::info FLW 104 "last round: $over pins over their slew limit, $slew_buffered nets buffered at their drivers"
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
if { $hold_only } {
  eco_report "after the hold repair (the repair's own view)"
}
eco_time "repair done"

# Only new and resized cells may move: lock the others around detailed
# placement, then set them back to PLACED.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
utl::info FLW 54 "eco: $changed new or resized cells, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed (new, resized or pin-swapped cells, new nets) or
# moved lose their wires. The global router has recorded the same nets; it
# routes them again at -end_incremental.
set dirty [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touch 0
  if { ![dict exists $before $name] } {
    set touch 1
  } else {
    lassign [dict get $before $name] master loc orient
    if { $master != [[$inst getMaster] getName] } {
      set touch 1
    } elseif { $loc != [$inst getLocation] || $orient != [$inst getOrient] } {
      set touch 1
      incr moved
    }
  }
  if { $touch } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set dirty [$net getName] $net
      }
    }
  }
}
# Nets whose pin list changed: buffering, pin swaps, new nets.
dict for {name pins} [net_state] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set dirty $name [$block findNet $name]
  }
}
# The last round's clock nets, changed before the lists above were taken
# (last_mend.tcl): routed again, and touched at one load so that the global
# router routes them anew. The tree's cells are dont_touch, which the touch
# lifts for its moment.
if { [info exists ::mend_nets] } {
  foreach name [lsort -unique $::mend_nets] {
    set net [$block findNet $name]
    dict set dirty $name $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
        break
      }
    }
  }
}
set destroyed 0
set names [open $::env(TDEC_ECO_DIR)/eco_nets.txt w]
puts $names [join [lsort [dict keys $dirty]] "\n"]
close $names
dict for {name net} $dirty {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
# The global router's callbacks take the wires of the nets they mark as the
# repair changes them; this loop removes what is left.
utl::info FLW 55 "eco: $moved cells moved, [dict size $dirty] nets to route, $destroyed wires left to remove"
eco_end_incremental "the incremental global route" -congestion_report_file $::env(TDEC_ECO_DIR)/congestion.rpt {*}$::env(TDEC_GRT_ARGS)

# Every net to route needs a global route that reaches each of its pins. In
# trial E7 two nets left by the removal of chained rebuffer cells (their
# first cell's output, now driving the chain's last) got none, so the
# detailed router left them open, and sign-off's extraction found them
# unrouted; a net that keeps its old guides after GRT-0183 (above) may miss
# a new pin. A pin counts as reached when a guide of its net, widened by one
# global-routing cell, holds the pin's centre: the router may take a pin
# into the cell next to its centre (on run R28's routed block all 42,254
# nets with two pins or more pass, and 5,788 would fail without the
# widening). Each such net is touched again in a second incremental pass
# (one pin off and on, which marks it for the global router); a net still
# so stops the ECO.
proc eco_unguided { names } {
  set block [ord::get_db_block]
  set step [[$block getGCellGrid] getGridX]
  set step [expr { [llength $step] > 1 ? [lindex $step 1] - [lindex $step 0] : 0 }]
  set missing {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [expr { [$box xMin] - $step }] [expr { [$box yMin] - $step }] \
                       [expr { [$box xMax] + $step }] [expr { [$box yMax] + $step }]]
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if { !$ok } {
        utl::error FLW 124 "eco: no position for a pin of $name"
      }
      lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if { !$ok } {
        utl::error FLW 125 "eco: no position for port [$bterm getName]"
      }
      lappend points [list $x $y]
    }
    foreach point $points {
      lassign $point x y
      set reached 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set reached 1
          break
        }
      }
      if { !$reached } {
        lappend missing $net
        break
      }
    }
  }
  return $missing
}
# A pin that the router's guides still miss after the second pass gets a
# patch: guides on Metal1 in the pin's gcell and on Metal2 and Metal3 over
# the gcells from the pin's to the nearest guide of its net, at most
# TDEC_ECO_GUIDE_PATCH gcells (4 by default) away. Run R30's first round
# resized fanout6683 from sg13g2_buf_8 to sg13g2_buf_16, whose A pin lies at
# the other end of the cell; both incremental passes routed net6684 to the
# buf_8's pin, two gcells short of the buf_16's, after every pin of the net
# was reconnected, the instance moved and back, or pin access run again
# (trials on R30's routed database).
proc eco_patch_guides { nets } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set x0 [lindex $grid_x 0]
  set y0 [lindex $grid_y 0]
  set step_x [expr { [lindex $grid_x 1] - $x0 }]
  set step_y [expr { [lindex $grid_y 1] - $y0 }]
  set limit [expr { [info exists ::env(TDEC_ECO_GUIDE_PATCH)] ? $::env(TDEC_ECO_GUIDE_PATCH) : 4 }]
  set m1 [$tech findLayer Metal1]
  set m2 [$tech findLayer Metal2]
  set m3 [$tech findLayer Metal3]
  foreach net $nets {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      # the pin's gcell
      set px0 [expr { $x0 + int(floor(double($x - $x0) / $step_x)) * $step_x }]
      set py0 [expr { $y0 + int(floor(double($y - $y0) / $step_y)) * $step_y }]
      set px1 [expr { $px0 + $step_x }]
      set py1 [expr { $py0 + $step_y }]
      # the nearest guide, by the distance from the pin's gcell
      set best ""
      set best_d 1e30
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr { max(0, max($bx0 - $px1, $px0 - $bx1)) }]
        set dy [expr { max(0, max($by0 - $py1, $py0 - $by1)) }]
        set d [expr { $dx / double($step_x) + $dy / double($step_y) }]
        if { $d < $best_d } {
          set best_d $d
          set best $box
        }
      }
      # reached as eco_unguided counts it: within one gcell of a guide
      set reached 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x >= $bx0 - $step_x && $x <= $bx1 + $step_x && $y >= $by0 - $step_y && $y <= $by1 + $step_y } {
          set reached 1
          break
        }
      }
      if { $reached } {
        continue
      }
      if { $best == "" } {
        utl::error FLW 129 "eco: [$net getName] has no guide to patch from"
      }
      if { $best_d > $limit } {
        utl::error FLW 127 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] lies [format %.0f $best_d] gcells from its net's guides, over $limit"
      }
      lassign $best bx0 by0 bx1 by1
      # the span from the pin's gcell to the nearest gcell of that guide
      set tx0 [expr { min(max($px0, $bx0), $bx1 - $step_x) }]
      set ty0 [expr { min(max($py0, $by0), $by1 - $step_y) }]
      set rx0 [expr { min($px0, $tx0) }]
      set ry0 [expr { min($py0, $ty0) }]
      set rx1 [expr { max($px1, $tx0 + $step_x) }]
      set ry1 [expr { max($py1, $ty0 + $step_y) }]
      set pin_box [odb::Rect]
      $pin_box init $px0 $py0 $px1 $py1
      set span [odb::Rect]
      $span init $rx0 $ry0 $rx1 $ry1
      set guide [odb::dbGuide_create $net $m1 $m1 $pin_box 0]
      $guide setIsConnectedToTerm 1
      odb::dbGuide_create $net $m2 $m1 $span 0
      odb::dbGuide_create $net $m3 $m2 $span 0
      set dbu [$block getDbUnitsPerMicron]
      utl::info FLW 128 [format "eco: guide patch for %s/%s on %s: Metal1 to Metal3 over (%.1f, %.1f) to (%.1f, %.1f) um" \
                          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
                          [expr { double($rx0) / $dbu }] [expr { double($ry0) / $dbu }] \
                          [expr { double($rx1) / $dbu }] [expr { double($ry1) / $dbu }]]
    }
  }
}
set unguided [eco_unguided [dict keys $dirty]]
if { [llength $unguided] > 0 } {
  # After GRT-0183 no second incremental pass: the router's state in this
  # process serves no further route (above). The nets that no guide reaches
  # take full routes' guides; the others keep theirs, each reaching every
  # pin: in run R32's second block round, full routes' guides for all 216
  # changed nets gave _00079_, a two-pin net of 460 um, 2,239 um of guides
  # (597 um before) and the round -2.336 ns by the flow's extraction, an
  # a22oi_1 into 0.398 pF (trial T32d).
  if { $::eco_grt_stopped } {
    eco_full_guides "the changed nets that no guide reaches" $unguided
    set unguided [eco_unguided [dict keys $dirty]]
  } else {
    utl::warn FLW 79 "eco: [llength $unguided] nets with a pin that no guide reaches, touched again: [lmap n $unguided { $n getName }]"
    global_route -start_incremental
    foreach net $unguided {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    eco_end_incremental "the second incremental global route" {*}$::env(TDEC_GRT_ARGS)
    if { $::eco_grt_stopped } {
      eco_full_guides "the second pass's nets" $unguided
    }
    set unguided [eco_unguided [dict keys $dirty]]
  }
  if { [llength $unguided] > 0 } {
    utl::warn FLW 126 "eco: [llength $unguided] nets still with a pin that no guide reaches: [lmap n $unguided { $n getName }]; guides patched"
    eco_patch_guides $unguided
    set unguided [eco_unguided [dict keys $dirty]]
  }
  if { [llength $unguided] > 0 } {
    utl::error FLW 80 "eco: [llength $unguided] nets still with a pin that no guide reaches: [lmap n $unguided { $n getName }]"
  }
}
eco_time "global route done"

set route_args [list -output_drc $::env(TDEC_ECO_DIR)/eco_route_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
# the level's own cap on detailed-routing iterations (the block's: 10)
if { [info exists ::env(TDEC_DRT_END_ITER)] && $::env(TDEC_DRT_END_ITER) != "" } {
  lappend route_args -droute_end_iter $::env(TDEC_DRT_END_ITER)
}
# A round that changed nothing routes nothing: the second round of the
# block's ECO (Makefile) runs only where the first left a fault.
if { [dict size $dirty] > 0 } {
  detailed_route {*}$route_args
  eco_time "detailed route done"
  # no routed net may stay open
  set open {}
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
      lappend open $name
    }
  }
  if { [llength $open] > 0 } {
    utl::error FLW 81 "eco: [llength $open] nets left without wires: $open"
  }
} else {
  utl::info FLW 78 "eco: no net changed, no detailed route"
}

# Antenna repair after detailed routing. Each round is a detailed route of
# the whole block (about 31 min at 12 threads). In trial P1 the first round
# (57 nets, 101 diodes at the kit's own ratios) was routed again to 0 and
# then 8 more nets broke the rule, rerouted around the new diodes: a second
# round. The repair therefore aims 30% under each ratio
# (TDEC_ECO_ANTENNA_MARGIN), so that a net rerouted a little longer still
# holds; the check that ends the loop is the kit's own ratio. Each round's
# nets are listed in the log.
set antenna_margin [expr { [info exists ::env(TDEC_ECO_ANTENNA_MARGIN)] ? $::env(TDEC_ECO_ANTENNA_MARGIN) : 30 }]
# Last round: a diode beside each gate pin whose cumulative ratio on a layer
# is over (100 - TDEC_ECO_LAST_ANTENNA_MARGIN)% of the kit's plain ratio,
# by the router's own count (check_antennas -verbose). repair_antennas with
# a ratio margin found none of them on run R12's round-4 database (trial
# L1), the scan input at 198.37 of 200 among them.
proc eco_near_antennas { fraction report } {
  check_antennas -verbose -report_file $report
  set near [dict create]
  set file [open $report]
  set net ""
  set pin ""
  set layer ""
  set cumulative ""
  set read 0
  while { [gets $file line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^Net: (\S+)} $line -> net] } {
      incr read
    } elseif { [regexp {^Pin: +(\S+)} $line -> pin] } {
    } elseif { [regexp {^Layer: (\S+)} $line -> layer] } {
      set cumulative ""
    } elseif { [regexp {^Cumulative area ratio: +([0-9.]+)} $line -> value] } {
      if { $cumulative == "" } {
        set cumulative $value
      }
    } elseif { [regexp {^Required ratio: +([0-9.]+) \(Cumulative area\)} $line -> required] } {
      if { $cumulative != "" && $required > 0 && $cumulative > $fraction * $required } {
        dict set near $pin [list $net $layer $cumulative $required]
      }
    }
  }
  close $file
  if { $read == 0 } {
    utl::error FLW 89 "last round: no net read from $report"
  }
  return $near
}
if { $last_round } {
  set fraction [expr { 1.0 - $::env(TDEC_ECO_LAST_ANTENNA_MARGIN) / 100.0 }]
  set near [eco_near_antennas $fraction $::env(TDEC_ECO_DIR)/antenna_near.rpt]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set stopped_before $::eco_grt_stopped
  if { !$stopped_before } {
    global_route -start_incremental
  }
  set new_diodes {}
  set index 0
  dict for {pin entry} $near {
    lassign $entry net_name layer cumulative required
    # the report's names are the database's, escapes kept
    set pin_name $pin
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    set net [$block findNet $net_name]
    if { $inst == "NULL" || $net == "NULL" } {
      utl::error FLW 90 "last round: $pin_name or $net_name not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    lassign [$iterm getAvgXY] ok x y
    set diode [odb::dbInst_create $block $diode_master eco_last_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend new_diodes $diode
    utl::info FLW 91 "last round: $pin_name on $net_name, $cumulative of $required on $layer: diode eco_last_diode_$index"
    incr index
  }
  if { [llength $new_diodes] > 0 } {
    set locked {}
    foreach inst [$block getInsts] {
      if { [lsearch -exact $new_diodes $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
  }
  if { !$stopped_before } {
    eco_end_incremental "the last round's incremental global route" {*}$::env(TDEC_GRT_ARGS)
  }
  if { $::eco_grt_stopped && [llength $new_diodes] > 0 } {
    eco_full_guides "the last round's diodes" [lsort -unique [lmap diode $new_diodes { [[$diode findITerm A] getNet] }]]
  }
  if { [llength $new_diodes] > 0 } {
    detailed_route {*}$route_args
  }
  utl::info FLW 92 "last round: [llength $new_diodes] diodes at gate pins over $fraction of the kit's ratio"
  eco_time "last round's antenna diodes done"
}
for { set pass 0 } { $pass < 5 && [check_antennas -verbose] } { incr pass } {
  repair_antennas -ratio_margin $antenna_margin
  detailed_placement
  detailed_route {*}$route_args
}
check_antennas -verbose
eco_time "antenna repair done"

filler_placement $::env(FILL_CELLS)
# global_connect skips a cell kept from the repair (dont_touch, ODB-0383): in
# run R3b the tree stage's sample-root and clock-reach buffers reached
# sign-off with their supply pins on no net (grid failed, ir could not run).
# A kept cell whose supply pins are open is released for the connection only.
set kept_open {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0 && [$iterm getNet] == "NULL" } {
      lappend kept_open $inst
      break
    }
  }
}
foreach inst $kept_open {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept_open {
  $inst setDoNotTouch 1
}
utl::info FLW 68 "eco: supply pins of [llength $kept_open] kept cells connected"
check_placement

# The database is written before extraction, which drops the router's
# minimum-area patches.
write_db $::env(TDEC_ODB_OUT)
eco_time "written"

# The flow's extraction, scaled at each corner as sign-off scales its own
# (set_rc.tcl: capacitance 1.12 slow, 0.88 fast; runs/records/rc.rst). One
# unscaled SPEF at both corners gave the slow corner 0.893 of sign-off's
# capacitance: run R13's round 3 read +0.197 ns here, and round 4 +0.017 ns
# on sign-off's extraction of the same database. adjust_rc scales the
# extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  set scale [dict get $::tdec_rc_scales $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(TDEC_ECO_DIR)/after.$corner.spef
  read_spef -corner $corner $::env(TDEC_ECO_DIR)/after.$corner.spef
}
eco_report "after (flow's extraction)"
