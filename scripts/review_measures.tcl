# Measurements for the open findings of the floorplan reviews (doc/design_review.rst,
# "Floorplan review" and "Third review") on a routed block: the tracking chain's
# hops (FR-4, FR3-6), the sample buffer's read pins and pin channels (FR-5,
# FR3-1, FR3-10), the report stream's ports and the router's usage east of the
# codebook (FR-6), the free sites above the codebook's hard blockage (FR3-5) and
# Metal5's capacity at the strap columns (FR3-9). It prints figures with units;
# it judges nothing. A figure that can't be measured (a missing file, an
# unmatched name, an empty set) stops the script with an error.
#
#   openroad -exit -no_init -threads 3 scripts/review_measures.tcl
#
# TDEC_ODB          routed block (final.odb)
# TDEC_SPEF         its extraction at TDEC_CORNER (sign-off's)
# TDEC_CORNER       the corner's name, printed
# TDEC_LIBS         Liberty at that corner: kit cells, the block's SRAM, the tile's view
# TDEC_SDC          the block's functional constraints (flow/sdc/tdec_top.func.sdc)
# TDEC_FLOORPLAN    the generator's floorplan.json for this block
# TDEC_PLACED_ODB   optional: the placed database, for FR3-5 before the tree
# TDEC_CONGESTION   optional: global route congestion reports (overflow lists)
# TDEC_CHAIN_DATA, TDEC_CHAIN_VALID: the chain's net names in rtl/tdec_top.sv
#                   (chain_data, chain_valid); lane h drives bits 38*(h+1)..+37
# TDEC_HALO         the floorplan's macro halo in um (flow/floorplan.py HALO, 20)
package require json
# one large buffer: OpenROAD's stdout repeated a piece of a long line without it
fconfigure stdout -buffersize 1000000

proc fail {message} {
  puts "Error: review_measures: $message"
  exit 1
}
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
proc need_env {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "environment variable $name is not set" }
  return $::env($name)
}
proc need_file {path what} {
  if { ![file readable $path] } { fail "$what $path is missing" }
  return $path
}
# odb keeps a bus bit's brackets escaped in net and instance names
proc odb_name {name} { string map {[ \\[ ] \\]} $name }
proc plain {name} { string map {\\[ [ \\] ]} $name }
proc um {dbu} { expr {double($dbu) / $::dbu} }
proc fmt_um {dbu} { format %.2f [um $dbu] }
proc median {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if { $n == 0 } { fail "median of an empty set" }
  if { $n % 2 } { return [lindex $values [expr {$n / 2}]] }
  expr {([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}
}
proc min_of {values} { tcl::mathfunc::min {*}$values }
proc max_of {values} { tcl::mathfunc::max {*}$values }

set odb_file [need_file [need_env TDEC_ODB] "database"]
set spef [need_file [need_env TDEC_SPEF] "extraction"]
set corner [need_env TDEC_CORNER]
set sdc [need_file [need_env TDEC_SDC] "constraints"]
set plan_file [need_file [need_env TDEC_FLOORPLAN] "floorplan"]
set libs [need_env TDEC_LIBS]
set chain_data [env_or TDEC_CHAIN_DATA chain_data]
set chain_valid [env_or TDEC_CHAIN_VALID chain_valid]
set halo_um [env_or TDEC_HALO 20.0]

set stream [open $plan_file]
set plan [json::json2dict [read $stream]]
close $stream

foreach lib $libs {
  read_liberty [need_file $lib "Liberty"]
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
# sign-off writes its SPEF with its own divider; read it as sign-off does
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if { $divider eq "" } { fail "no *DIVIDER in $spef" }
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc
set scene [sta::cmd_scene]

puts "review_measures: database $odb_file"
puts "review_measures: extraction $spef ($corner)"
puts "review_measures: constraints $sdc, floorplan $plan_file"
puts "\n== whole block at $corner (for reference)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -- helpers on the netlist ------------------------------------------------------

array set ::is_buffer {}
array set ::is_register {}
proc lib_cell {master_name} {
  set cell [get_lib_cells -quiet $master_name]
  if { [llength $cell] != 1 } { return "" }
  return $cell
}
proc buffer_master {master_name} {
  if { ![info exists ::is_buffer($master_name)] } {
    set cell [lib_cell $master_name]
    set ::is_buffer($master_name) [expr {$cell ne "" && [$cell is_buffer]}]
  }
  return $::is_buffer($master_name)
}
# a register or latch: its Liberty cell has a setup check
proc register_master {master_name} {
  if { ![info exists ::is_register($master_name)] } {
    set cell [lib_cell $master_name]
    set found 0
    if { $cell ne "" } {
      foreach arcs [$cell timing_arc_sets] {
        if { [$arcs role] eq "setup" } { set found 1; break }
      }
    }
    set ::is_register($master_name) $found
  }
  return $::is_register($master_name)
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } { return $iterm }
  }
  return ""
}
proc sta_pin {iterm} {
  set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } { fail "timing pin $name not found" }
  return $pin
}
proc sta_net {net} {
  set found [get_nets -quiet [plain [$net getName]]]
  if { [llength $found] != 1 } { fail "timing net [plain [$net getName]] not found" }
  return $found
}
proc xy {iterm} {
  set avg [$iterm getAvgXY]
  if { [lindex $avg 0] != 1 } { fail "pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] has no shape" }
  lrange $avg 1 2
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
# routed length of a net: its wire's segments, centre line to centre line, in dbu
proc routed_length {net} {
  set wire [$net getWire]
  if { $wire eq "NULL" } { fail "net [plain [$net getName]] has no routed wire" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while 1 {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } { break }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set previous ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { $previous ne "" } { incr length [manhattan $point $previous] }
      set previous $point
    }
  }
  return $length
}
# From a net, through buffers, to the first register inputs and to the other
# loads. Returns {nets buffers registers others}: registers and others are
# iterms.
proc fanout_to_registers {net {stop_iterm ""}} {
  set nets {}
  set buffers {}
  set registers {}
  set others {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    if { $current in $nets } { continue }
    lappend nets $current
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "INPUT" } { continue }
      if { $stop_iterm ne "" && $iterm eq $stop_iterm } { lappend others $iterm; continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [buffer_master $master] } {
        set out [output_iterm $inst]
        if { $out ne "" } {
          lappend buffers $inst
          lappend queue [$out getNet]
          continue
        }
      }
      if { [register_master $master] } {
        lappend registers $iterm
      } else {
        lappend others $iterm
      }
    }
  }
  list $nets $buffers $registers $others
}
proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if { ![string is double -strict $value] || abs($value) > 1e20 } { return "" }
  return $value
}
proc fmt_ns {value} { expr {$value eq "" ? "untimed" : [format "%+.3f ns" $value]} }
proc worst {values} {
  set timed [lsearch -all -inline -not -exact $values ""]
  expr {[llength $timed] ? [min_of $timed] : ""}
}

# -- FR-4, FR3-6: the tracking chain's hops -----------------------------------------

puts "\n== FR-4 / FR3-6: tracking chain hops (nets $chain_data, $chain_valid of rtl/tdec_top.sv), $corner"
set lanes [dict get $plan lanes]
if { $lanes < 2 } { fail "floorplan has $lanes lanes" }
set hop_lines {}
set hop_detail {}
for {set h 0} {$h < $lanes - 1} {incr h} {
  set from [$block findInst [odb_name "gen_lane\[$h\].u_lane"]]
  set to [$block findInst [odb_name "gen_lane\[[expr {$h + 1}]\].u_lane"]]
  if { $from eq "NULL" || $to eq "NULL" } { fail "tile gen_lane\[$h\].u_lane or its successor not found" }
  set bits {}
  for {set i 0} {$i < 38} {incr i} {
    lappend bits [list "$chain_data\[[expr {38 * ($h + 1) + $i}]\]" "chain_out\[$i\]" "chain_in\[$i\]"]
  }
  lappend bits [list "$chain_valid\[[expr {$h + 1}]\]" chain_out_valid chain_in_valid]
  set lengths {}
  set spans {}
  set setups {}
  set holds {}
  set buffer_count 0
  foreach bit $bits {
    lassign $bit net_name out_pin in_pin
    set net [$block findNet [odb_name $net_name]]
    if { $net eq "NULL" } { fail "chain net $net_name not found in $odb_file" }
    set driver [$from findITerm $out_pin]
    set sink [$to findITerm $in_pin]
    if { $driver eq "NULL" || $sink eq "NULL" } { fail "tile pin $out_pin or $in_pin not found" }
    if { [$driver getNet] ne $net } {
      fail "chain net $net_name is not driven by [plain [$from getName]]/$out_pin"
    }
    lassign [fanout_to_registers $net $sink] nets buffers registers others
    if { $sink ni $others } {
      fail "chain net $net_name does not reach [plain [$to getName]]/$in_pin through buffers"
    }
    set length 0
    foreach n $nets { incr length [routed_length $n] }
    set span [manhattan [xy $driver] [xy $sink]]
    set out [sta_pin $driver]
    set setup [slack $out max]
    set hold [slack $out min]
    lappend lengths $length
    lappend spans $span
    lappend setups $setup
    lappend holds $hold
    incr buffer_count [llength $buffers]
    if { $h == 3 } {
      lappend hop_detail [format "  %-18s %-16s %8s um routed (%d nets, %d buffers), pins %8s um apart, setup %s, hold %s" \
        $net_name $out_pin [fmt_um $length] [llength $nets] [llength $buffers] [fmt_um $span] [fmt_ns $setup] [fmt_ns $hold]]
    }
  }
  lappend hop_lines [format "  lane %d to %d: %d nets, pins %s to %s um apart, routed %s to %s um (sum with buffers' nets), %d buffers, worst setup %s, worst hold %s" \
    $h [expr {$h + 1}] [llength $bits] [fmt_um [min_of $spans]] [fmt_um [max_of $spans]] \
    [fmt_um [min_of $lengths]] [fmt_um [max_of $lengths]] $buffer_count [fmt_ns [worst $setups]] [fmt_ns [worst $holds]]]
  if { $h == 3 } {
    set worst_pin ""
    set worst_value ""
    foreach bit $bits value $setups {
      if { $value ne "" && ($worst_value eq "" || $value < $worst_value) } {
        set worst_value $value
        set worst_pin "gen_lane\[3\].u_lane/[lindex $bit 1]"
      }
    }
  }
}
if { $lanes < 5 } { fail "no hop from lane 3 to lane 4 at $lanes lanes" }
puts "hop from lane 3 to lane 4, each net (routed length of the net and the buffers' nets after it):"
puts [join $hop_detail \n]
puts "every hop:"
puts [join $hop_lines \n]
if { $worst_pin eq "" } { fail "no timed path through the chain from lane 3 to lane 4" }
puts "worst setup path from lane 3 to lane 4 (through $worst_pin):"
report_checks -path_delay max -through [get_pins $worst_pin] -fields {capacitance slew} -digits 3

# -- FR-5, FR3-1, FR3-10: the sample buffer's read pins and pin channels -------------

puts "\n== FR-5 / FR3-1 / FR3-10: sample buffer A_DOUT nets and pin channels, $corner"
set sbuf_boxes {}
foreach macro [dict get $plan macros] {
  if { [dict get $macro name] eq "*sbuf*" } { lappend sbuf_boxes [dict get $macro box] }
}
set sbufs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match "*u_sbuf*" [$inst getName]] } { lappend sbufs $inst }
}
set sbufs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sbufs]
if { [llength $sbufs] == 0 || [llength $sbufs] != [llength $sbuf_boxes] } {
  fail "[llength $sbufs] u_sbuf macros in the database, [llength $sbuf_boxes] in the floorplan"
}
# the pin channels: the floorplan's soft blockages inside the sample buffer's
# column, between two of its macros
set channels {}
foreach box [dict get $plan soft_blockages] {
  lassign $box x0 y0 x1 y1
  set below 0
  set above 0
  foreach macro $sbuf_boxes {
    lassign $macro mx0 my0 mx1 my1
    if { $x0 < $mx0 - 1e-3 || $x1 > $mx1 + 1e-3 } { continue }
    if { $my1 <= $y0 + 1e-3 } { incr below }
    if { $my0 >= $y1 - 1e-3 } { incr above }
  }
  if { $below && $above && $x0 >= [lindex $sbuf_boxes 0 0] - 1e-3 } { lappend channels $box }
}
if { [llength $channels] != [llength $sbuf_boxes] / 2 } {
  fail "[llength $channels] pin channels found in the floorplan's soft blockages, [expr {[llength $sbuf_boxes] / 2}] expected"
}
proc in_box {point box} {
  lassign $box x0 y0 x1 y1
  set x [um [lindex $point 0]]
  set y [um [lindex $point 1]]
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc in_channel {point} {
  foreach box $::channels { if { [in_box $point $box] } { return 1 } }
  return 0
}

# the SRAM's Liberty limits on A_DOUT, from the file that defines it
proc liberty_limits {master} {
  foreach lib $::libs {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if { ![regexp "cell *\\(\"?$master\"?\\)" $text] } { continue }
    if { ![regexp {capacitive_load_unit *\( *1 *, *pf *\)} $text] } { fail "$lib: capacitance unit is not 1 pF" }
    if { ![regexp {time_unit *: *"1ns"} $text] } { fail "$lib: time unit is not 1 ns" }
    if { ![regexp {bus *\( *A_DOUT *\) *\{(.*?)pin *\(} $text -> head] } { fail "$lib: no bus A_DOUT" }
    if { ![regexp {max_capacitance *: *([0-9.]+)} $head -> cap] } { fail "$lib: A_DOUT has no max_capacitance" }
    if { [regexp {max_transition *: *"?([0-9.]+)} $head -> slew] } {
      set source "A_DOUT's max_transition"
    } elseif { [regexp {default_max_transition *: *([0-9.]+)} $text -> slew] } {
      set source "the library's default_max_transition"
    } else {
      fail "$lib: no max_transition for A_DOUT"
    }
    return [list $cap $slew $source $lib]
  }
  fail "no Liberty in TDEC_LIBS defines $master"
}
# an input pin's max_transition in the same Liberty
proc liberty_pin_slew {lib pin} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set pattern {pin *\( *}
  append pattern $pin { *\) *\{([^\}]*)}
  if { ![regexp $pattern $text -> head] } { fail "$lib: no pin $pin" }
  if { ![regexp {max_transition *: *"?([0-9.]+)} $head -> slew] } { fail "$lib: $pin has no max_transition" }
  return $slew
}
set limits [liberty_limits [[[lindex $sbufs 0] getMaster] getName]]
lassign $limits cap_limit slew_limit slew_source lib_file
puts [format "A_DOUT limits (%s): max_capacitance %.1f fF, max slew %.3f ns (%s)" \
  [file tail $lib_file] [expr {$cap_limit * 1000}] $slew_limit $slew_source]

set clock_slew_limit [liberty_pin_slew $lib_file A_CLK]
set pin_lines {}
set all_distances {}
foreach inst $sbufs {
  set distances {}
  set caps {}
  set slews {}
  set setups {}
  set holds {}
  set in_ch 0
  set buffered 0
  set count 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![string match "A_DOUT*" $pin_name] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" } { fail "[plain [$inst getName]]/$pin_name is unconnected" }
    incr count
    lassign [fanout_to_registers $net] nets buffers registers others
    if { [llength $registers] == 0 } {
      fail "[plain [$inst getName]]/$pin_name reaches no register through buffers"
    }
    set far 0
    set far_reg ""
    foreach reg $registers {
      set d [manhattan [xy $iterm] [xy $reg]]
      if { $d >= $far } { set far $d; set far_reg $reg }
    }
    if { [llength $buffers] } { incr buffered }
    if { [in_channel [xy $far_reg]] } { incr in_ch }
    set pin [sta_pin $iterm]
    set cap [expr {[[sta_net $net] capacitance $scene max] * 1e15}]
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } { fail "no slew at [get_full_name $pin]" }
    set setup [slack $pin max]
    set hold [slack $pin min]
    lappend distances [um $far]
    lappend caps $cap
    lappend slews $slew
    lappend setups $setup
    lappend holds $hold
    lappend pin_lines [format "  %-44s %-11s register %7.2f um (%s, %d buffers), net %5.1f fF, slew %.3f ns, setup %s" \
      [plain [$inst getName]] $pin_name [um $far] [plain [[$far_reg getInst] getName]] [llength $buffers] $cap $slew [fmt_ns $setup]]
  }
  if { $count == 0 } { fail "[plain [$inst getName]] has no A_DOUT pin" }
  lappend all_distances {*}$distances
  set over [llength [lsearch -all -inline -not -exact [lmap c $caps {expr {$c > $cap_limit * 1000}}] 0]]
  set over_margin [llength [lsearch -all -inline -not -exact [lmap c $caps {expr {$c > $cap_limit * 800}}] 0]]
  puts [format "%s (%s): %d A_DOUT pins" [plain [$inst getName]] [[$inst getMaster] getName] $count]
  puts [format "  read register distance: median %.1f um, worst %.1f um; read registers in a pin channel: %d; pins buffered: %d" \
    [median $distances] [max_of $distances] $in_ch $buffered]
  puts [format "  net capacitance: median %.1f fF, worst %.1f fF against %.1f fF (%d over; %d over the flow's 20%% margin, %.1f fF)" \
    [median $caps] [max_of $caps] [expr {$cap_limit * 1000}] $over $over_margin [expr {$cap_limit * 800}]]
  puts [format "  pin slew: median %.3f ns, worst %.3f ns against %.3f ns" [median $slews] [max_of $slews] $slew_limit]
  puts [format "  worst slack from A_DOUT: setup %s, hold %s" [fmt_ns [worst $setups]] [fmt_ns [worst $holds]]]
  set clock_iterm [$inst findITerm A_CLK]
  if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } { fail "[plain [$inst getName]]/A_CLK is unconnected" }
  set clock_net [$clock_iterm getNet]
  set driver ""
  foreach other [$clock_net getITerms] {
    if { [$other getIoType] eq "OUTPUT" } { set driver $other }
  }
  if { $driver eq "" } { fail "net [plain [$clock_net getName]] at [plain [$inst getName]]/A_CLK has no driver" }
  set clock_pin [sta_pin $clock_iterm]
  puts [format "  A_CLK: net %s %.1f fF, routed %.1f um, %d pins; slew %.3f ns against %.3f ns; driven by %s (%s) %.1f um away%s" \
    [plain [$clock_net getName]] [expr {[[sta_net $clock_net] capacitance $scene max] * 1e15}] [um [routed_length $clock_net]] \
    [llength [$clock_net getITerms]] [get_property $clock_pin slew_max] $clock_slew_limit [plain [[$driver getInst] getName]] \
    [[[$driver getInst] getMaster] getName] [um [manhattan [xy $clock_iterm] [xy $driver]]] \
    [expr {[in_channel [xy $driver]] ? ", in a pin channel" : ""}]]
}
puts [format "all %d A_DOUT pins: register distance median %.1f um, worst %.1f um; %d over 100 um, %d over 200 um" \
  [llength $all_distances] [median $all_distances] [max_of $all_distances] \
  [llength [lsearch -all -inline -not -exact [lmap d $all_distances {expr {$d > 100}}] 0]] \
  [llength [lsearch -all -inline -not -exact [lmap d $all_distances {expr {$d > 200}}] 0]]]

# cells in the channels' rows, by type
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master isPad] } { return macro }
  if { [string match "spare_g*" [$inst getName]] } { return spare }
  if { [regexp {_(fill|decap)_} $name] } { return fill/decap }
  if { [regexp {antenna} $name] } { return antenna }
  if { [regexp {tap} $name] } { return tap }
  if { [register_master $name] } { return register }
  set out [output_iterm $inst]
  if { $out ne "" && [llength [get_property [sta_pin $out] clocks]] } {
    return [expr {[buffer_master $name] || [lib_cell $name] ne "" && [[lib_cell $name] is_inverter] ? "clock buffer" : "clock gate/logic"}]
  }
  if { [buffer_master $name] } { return buffer }
  if { [lib_cell $name] ne "" && [[lib_cell $name] is_inverter] } { return inverter }
  if { [regexp {tie(hi|lo)} $name] } { return tie }
  return logic
}
# spare groups' centroids (spare_gNN_*), this level's only
set group_points [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_g([0-9]+)_} [$inst getName] -> number] } {
    dict lappend group_points $number [centre $inst]
  }
}
if { [dict size $group_points] == 0 } { fail "no spare group spare_gNN_* in $odb_file" }
set centroids {}
dict for {number points} $group_points {
  set sx 0
  set sy 0
  foreach p $points { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
  lappend centroids [list "g$number" [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
proc nearest_group {point} {
  set best ""
  foreach c $::centroids {
    lassign $c name gx gy
    set d [expr {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy)}]
    if { $best eq "" || $d < [lindex $best 0] } { set best [list $d $name] }
  }
  return $best
}
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set kinds [dict create]
  set far {0 "" ""}
  set cells 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } { continue }
    set c [centre $inst]
    if { ![in_box $c $box] } { continue }
    set kind [cell_kind $inst]
    dict incr kinds $kind
    if { $kind in {macro fill/decap tap} } { continue }
    incr cells
    lassign [nearest_group $c] d group
    if { $d > [lindex $far 0] } { set far [list $d [plain [$inst getName]] $group] }
  }
  set groups_inside [llength [lsearch -all -inline -not -exact [lmap c $centroids {in_box [lrange $c 1 2] $box}] 0]]
  puts [format "channel rows x %.2f to %.2f um, y %.2f to %.2f um:" $x0 $x1 $y0 $y1]
  set listed {}
  foreach kind [lsort [dict keys $kinds]] { lappend listed "[dict get $kinds $kind] $kind" }
  puts "  cells by type: [expr {[llength $listed] ? [join $listed {, }] : {none}}]"
  if { $cells } {
    puts [format "  spare groups with their centroid inside: %d; farthest cell from a spare group's centroid: %.1f um (%s to %s; this level's %d groups)" \
      $groups_inside [um [lindex $far 0]] [lindex $far 1] [lindex $far 2] [llength $centroids]]
  } else {
    puts "  spare groups with their centroid inside: $groups_inside; no standard cell in the rows"
  }
}
puts "each A_DOUT pin (register: the farthest first register through buffers, Manhattan from the pin):"
puts [join $pin_lines \n]

# -- FR-6: the report stream's ports and the router's usage east of the codebook --------

puts "\n== FR-6: report stream ports and the east strip, $corner"
set outputs [get_ports -quiet {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set inputs [get_ports -quiet m_axis_tready]
if { [llength $outputs] == 0 || [llength $inputs] == 0 } { fail "report stream ports m_axis_* not found" }
foreach {label ports} [list "outputs m_axis_tdata/tvalid/tlast" $outputs "input m_axis_tready" $inputs] {
  set setups {}
  set holds {}
  foreach port $ports {
    lappend setups [slack $port max]
    lappend holds [slack $port min]
  }
  if { [worst $setups] eq "" } { fail "no timed path at the report stream's $label" }
  puts [format "  %s (%d ports): worst setup %s, worst hold %s" $label [llength $ports] [fmt_ns [worst $setups]] [fmt_ns [worst $holds]]]
}
puts "worst setup path at a report stream output:"
report_checks -path_delay max -to $outputs -format end -digits 3
set cbook ""
foreach macro [dict get $plan macros] {
  if { [dict get $macro name] eq "*cbook*" } { set cbook [dict get $macro box] }
}
if { $cbook eq "" } { fail "no codebook in the floorplan" }
lassign [dict get $plan core] cx0 cy0 cx1 cy1
lassign [dict get $plan band] bx0 by0 bx1 by1
set east [list [lindex $cbook 2] $by0 $cx1 $by1]
set east_pins {}
foreach pin [dict get $plan pins] {
  if { [dict get $pin edge] eq "east" } { lappend east_pins [dict get $pin y] }
}
if { [llength $east_pins] == 0 } { fail "no east pin in the floorplan" }
set facing [llength [lsearch -all -inline -not -exact \
  [lmap y $east_pins {expr {$y >= [lindex $cbook 1] - $halo_um && $y <= [lindex $cbook 3] + $halo_um}}] 0]]
puts [format "east strip: x %.2f (codebook's east edge) to %.2f um (core), y %.2f to %.2f um (band)" \
  [lindex $east 0] [lindex $east 2] [lindex $east 1] [lindex $east 3]]
puts [format "codebook y %.2f to %.2f um (with halo %.2f to %.2f um); %d east pins at y %.2f to %.2f um, %d of them within the codebook's height and halo" \
  [lindex $cbook 1] [lindex $cbook 3] [expr {[lindex $cbook 1] - $halo_um}] [expr {[lindex $cbook 3] + $halo_um}] \
  [llength $east_pins] [min_of $east_pins] [max_of $east_pins] $facing]

set grid [$block getGCellGrid]
if { $grid eq "NULL" } { fail "no gcell grid in $odb_file" }
set gx [$grid getGridX]
set gy [$grid getGridY]
if { [llength $gx] < 2 || [llength $gy] < 2 } { fail "empty gcell grid in $odb_file" }
set die [$block getDieArea]
lappend gx [$die xMax]
lappend gy [$die yMax]
# the router's capacity and usage summed over the gcells whose centre lies in a box
proc grid_sum {layer box {skip {}}} {
  lassign $box x0 y0 x1 y1
  set cap 0
  set use 0
  set over 0
  set cells 0
  set peak 0
  for {set i 0} {$i < [llength $::gx] - 1} {incr i} {
    set x [expr {([lindex $::gx $i] + [lindex $::gx [expr {$i + 1}]]) / 2.0 / $::dbu}]
    if { $x < $x0 || $x > $x1 } { continue }
    for {set j 0} {$j < [llength $::gy] - 1} {incr j} {
      set y [expr {([lindex $::gy $j] + [lindex $::gy [expr {$j + 1}]]) / 2.0 / $::dbu}]
      if { $y < $y0 || $y > $y1 } { continue }
      if { $skip ne "" && [{*}$skip $i $j] } { continue }
      set c [$::grid getCapacity $layer $i $j]
      set u [$::grid getUsage $layer $i $j]
      set cap [expr {$cap + $c}]
      set use [expr {$use + $u}]
      incr cells
      if { $u > $c } { incr over }
      if { $c > 0 && $u / $c > $peak } { set peak [expr {$u / $c}] }
    }
  }
  list $cap $use $over $cells $peak
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc under_macro {i j} {
  set a [lindex $::gx $i]
  set b [lindex $::gx [expr {$i + 1}]]
  set c [lindex $::gy $j]
  set d [lindex $::gy [expr {$j + 1}]]
  foreach m $::macro_boxes {
    if { [lindex $m 0] <= $a && [lindex $m 2] >= $b && [lindex $m 1] <= $c && [lindex $m 3] >= $d } { return 1 }
  }
  return 0
}
proc outside_macro {i j} { expr {![under_macro $i $j]} }
proc touches_macro {i j} {
  set a [lindex $::gx $i]
  set b [lindex $::gx [expr {$i + 1}]]
  set c [lindex $::gy $j]
  set d [lindex $::gy [expr {$j + 1}]]
  foreach m $::macro_boxes {
    if { [lindex $m 0] < $b && [lindex $m 2] > $a && [lindex $m 1] < $d && [lindex $m 3] > $c } { return 1 }
  }
  return 0
}
# The stored grid gives every gcell its nominal tracks and counts blocked
# tracks as used: Metal2 inside an SRAM or tile, which no signal can use, reads
# full.
lassign [grid_sum [$tech findLayer Metal2] [dict get $plan core] outside_macro] mcap muse mover mcells
if { $mcells == 0 } { fail "no gcell inside a macro" }
puts [format "stored grid: Metal2 usage in the %d gcells wholly inside a macro %.1f%% (blocked tracks are stored as used)" \
  $mcells [expr {100.0 * $muse / max($mcap, 1)}]]
set stored 0
puts "global router's usage (the gcell grid stored in the database: routed and blocked tracks), east strip against the whole core:"
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } { fail "no layer $name" }
  lassign [grid_sum $layer $east] cap use over cells peak
  lassign [grid_sum $layer [dict get $plan core] touches_macro] core_cap core_use core_over core_cells
  if { $cells == 0 } { fail "no gcell in the east strip" }
  if { $core_cap > 0 } { set stored 1 }
  puts [format "  %-6s east strip %4d gcells: usage %.0f of %.0f tracks (%.1f%%), busiest gcell %.0f%%, %d over capacity; core clear of macros %.1f%%, %d over" \
    $name $cells $use $cap [expr {$cap > 0 ? 100.0 * $use / $cap : 0}] [expr {100 * $peak}] $over \
    [expr {$core_cap > 0 ? 100.0 * $core_use / $core_cap : 0}] $core_over]
}
if { !$stored } { fail "the gcell grid in $odb_file holds no capacity (no global route stored)" }
foreach report [env_or TDEC_CONGESTION ""] {
  need_file $report "congestion report"
  set stream [open $report]
  set total 0
  set inside 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      incr total
      if { [in_box [list [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]] $east] } { incr inside }
    }
  }
  close $stream
  if { $total == 0 } { fail "no overflowing gcell (bbox line) read from $report" }
  puts "  [file tail $report]: $total overflowing gcells listed, $inside of them in the east strip"
}

# -- FR3-5: free sites above the codebook's hard blockage ----------------------------

puts "\n== FR3-5: rows between the codebook's hard blockage and the tile halo"
set hard [dict get $plan hard_blockages]
if { [llength $hard] != 1 } { fail "[llength $hard] hard blockages in the floorplan, one expected" }
lassign [lindex $hard 0] hx0 hy0 hx1 hy1
set tile_bottom ""
foreach macro [dict get $plan macros] {
  if { [dict get $macro master] ne "tdec_lane" } { continue }
  lassign [dict get $macro box] mx0 my0 mx1 my1
  if { $mx1 > $hx0 && $mx0 < $hx1 && $my0 >= $hy1 && ($tile_bottom eq "" || $my0 < $tile_bottom) } { set tile_bottom $my0 }
}
if { $tile_bottom eq "" } { fail "no tile above the hard blockage" }
set halo_bottom [expr {$tile_bottom - $halo_um}]
puts [format "hard blockage x %.2f to %.2f um, top y %.2f um; tile bottom %.2f um, halo from %.2f um (%.2f um between)" \
  $hx0 $hx1 $hy1 $tile_bottom $halo_bottom [expr {$halo_bottom - $hy1}]]
proc free_sites {block label} {
  global hx0 hx1 hy1 halo_bottom
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if { $y0 >= $hy1 - 1e-3 && $y1 <= $halo_bottom + 1e-3 && [$box xMax] / double($dbu) > $hx0 && [$box xMin] / double($dbu) < $hx1 } {
      lappend rows [list $y0 $y1 [$row getSite]]
    }
  }
  if { [llength $rows] == 0 } { fail "$label: no row between y [format %.2f $hy1] and [format %.2f $halo_bottom] um" }
  set rows [lsort -unique -index 0 -real $rows]
  set site_w [expr {[[lindex $rows 0 2] getWidth] / double($dbu)}]
  set total 0
  set kinds [dict create]
  set used [dict create]
  foreach row $rows {
    lassign $row y0 y1
    incr total [expr {int(round(($hx1 - $hx0) / $site_w))}]
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    set ix0 [expr {[$box xMin] / double($dbu)}]
    set ix1 [expr {[$box xMax] / double($dbu)}]
    set iy0 [expr {[$box yMin] / double($dbu)}]
    set iy1 [expr {[$box yMax] / double($dbu)}]
    set overlap_y 0
    foreach row $rows {
      if { $iy0 < [lindex $row 1] - 1e-3 && $iy1 > [lindex $row 0] + 1e-3 } { incr overlap_y }
    }
    set ox [expr {min($ix1, $hx1) - max($ix0, $hx0)}]
    if { $overlap_y == 0 || $ox <= 0 } { continue }
    set kind [cell_kind_plain $inst]
    set sites [expr {int(round($ox / $site_w)) * $overlap_y}]
    dict incr kinds $kind
    dict incr used $kind $sites
  }
  set taken 0
  set listed {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend listed "[dict get $kinds $kind] $kind ([dict get $used $kind] sites)"
    if { $kind ne "fill/decap" } { incr taken [dict get $used $kind] }
  }
  puts [format "%s: %d rows (y %s um), %d sites of %.2f um over %.2f um; %d taken by cells, %d free or filler (%.1f%%)" \
    $label [llength $rows] [join [lmap r $rows {format %.2f [lindex $r 0]}] {, }] $total $site_w [expr {$hx1 - $hx0}] \
    $taken [expr {$total - $taken}] [expr {100.0 * ($total - $taken) / $total}]]
  puts "  cells: [expr {[llength $listed] ? [join $listed {, }] : {none}}]"
}
# the same kinds without timing (a second database has no timing graph)
proc cell_kind_plain {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match "spare_g*" [$inst getName]] } { return spare }
  if { [regexp {_(fill|decap)_} $name] } { return fill/decap }
  if { [regexp {antenna} $name] } { return antenna }
  if { [register_master $name] } { return register }
  if { [regexp {^clk|^clkbuf|^clkload|^delay} [$inst getName]] } { return "clock tree" }
  if { [buffer_master $name] } { return buffer }
  return logic
}
free_sites $block "final ([file tail $odb_file])"
if { [env_or TDEC_PLACED_ODB ""] ne "" } {
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db [need_file $::env(TDEC_PLACED_ODB) "placed database"]
  set placed_block [[$placed_db getChip] getBlock]
  free_sites $placed_block "placed ([file tail $::env(TDEC_PLACED_ODB)])"
}

# -- FR3-9: Metal5 capacity at the strap columns ----------------------------------

puts "\n== FR3-9: global router's Metal5 capacity at the TopMetal1 strap columns"
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" } { continue }
      if { [$box getDY] < 100 * $dbu } { continue }
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
if { [llength $straps] == 0 } { fail "no TopMetal1 strap in $odb_file" }
set straps [lsort -unique $straps]
# a gcell column under a strap
set column_strap {}
for {set i 0} {$i < [llength $gx] - 1} {incr i} {
  set a [lindex $gx $i]
  set b [lindex $gx [expr {$i + 1}]]
  set hit 0
  foreach s $straps {
    if { [lindex $s 0] < $b && [lindex $s 1] > $a } { set hit 1; break }
  }
  lappend column_strap $hit
}
proc strap_gcell {i j} { expr {![lindex $::column_strap $i] || [touches_macro $i $j]} }
proc open_gcell {i j} { expr {[lindex $::column_strap $i] || [touches_macro $i $j]} }
puts [format "%d TopMetal1 straps (%s um wide); %d of %d gcell columns under a strap; gcells that a macro covers left out" \
  [llength $straps] [join [lsort -unique -real [lmap s $straps {format %.1f [um [expr {[lindex $s 1] - [lindex $s 0]}]]}]] /] \
  [llength [lsearch -all $column_strap 1]] [llength $column_strap]]
puts "FR3-9 SKIPPED: the stored grid holds the nominal track count in every gcell and counts the via stacks' blocked"
puts "  tracks with the routed wires as usage, so Metal5's capacity at the strap columns needs a new global route, not run here."
puts "  The stored usage (routed and blocked tracks together), for reference:"
foreach name {Metal5 Metal4} {
  set layer [$tech findLayer $name]
  lassign [grid_sum $layer [dict get $plan core] strap_gcell] scap suse sover scells
  lassign [grid_sum $layer [dict get $plan core] open_gcell] ocap ouse oover ocells
  if { $scells == 0 || $ocells == 0 } { fail "$name: empty gcell set at or beside the straps" }
  puts [format "  %-6s at strap columns: %d gcells, %.2f nominal tracks a gcell, used or blocked %.1f%%, %d over; elsewhere: %d gcells, %.2f tracks, used or blocked %.1f%%, %d over" \
    $name $scells [expr {double($scap) / $scells}] [expr {100.0 * $suse / max($scap, 1)}] $sover \
    $ocells [expr {double($ocap) / $ocells}] [expr {100.0 * $ouse / max($ocap, 1)}] $oover]
}
puts "\nreview_measures: done"
