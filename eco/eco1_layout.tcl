# ECO 1 (resets): the metal-only change on the block's final database.
#
# The change (eco/README.rst, Change and Cells) is read from the patched RTL's
# synthesis by eco/eco1_map.py, by function and register name:
# - control_rst_n = trst_n AND rst_n, a spare NAND2 on nets of the two ports'
#   buffer trees near the registers, then inverting spare gates into the
#   RESET_B pins of the registers that the synthesis puts on control_rst_n.
#   The kit allows a fanout of 8 (sign-off's electrical check), so the
#   inverter of the synthesis becomes several inverting spare gates, each
#   driving at most TDEC_ECO1_FANOUT registers (6): sg13g2_inv_2, or
#   sg13g2_nor2_1 with its second input left on the group's low tie.
# - the new register of a synchroniser chain (the sample side's third stage):
#   the spare flop, D from the register before it, clocked and reset as that
#   register, its Q on a new net named as the synthesis names it, which takes
#   over what the register before it fed, scan inputs aside.
# Only spare cells that no net but their own ties reaches are used. No cell is
# added, moved, resized or removed, fill cells included: the script compares
# every cell with the start and stops if one differs. The nets whose pins
# change lose their wires and are routed again, incrementally (global route)
# and by the detailed router, as the block's ECO does (flow/scripts/eco.tcl).
#
# eco1_outputs.tcl then writes the netlist and the DEF from final.odb.
#
# Environment: TDEC_ROOT, TDEC_ODB_IN, TDEC_ECO1_MAP (eco1_map.py's output),
# TDEC_ECO1_DIR (output folder: final.odb, eco1_nets.txt, eco1_layout.rpt,
# the router's reports), TDEC_SDC, SLOW_LIB_FILES, FASTROUTE_TCL,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER; optional TDEC_ECO1_FANOUT (6), TDEC_ECO1_MAX_FANOUT (the
# kit's 8), TDEC_ECO1_MAX_SLEW_NS (1.0, at the slow corner, estimated),
# TDEC_ECO1_DRY (1: choose, connect and check, then stop without routing or
# writing).

proc env_or { name default } {
  return [expr { [info exists ::env($name)] && $::env($name) != "" ? $::env($name) : $default }]
}
set out_dir $::env(TDEC_ECO1_DIR)
set fanout [env_or TDEC_ECO1_FANOUT 6]
set max_fanout [env_or TDEC_ECO1_MAX_FANOUT 8]
set max_slew [env_or TDEC_ECO1_MAX_SLEW_NS 1.0]
source $::env(TDEC_ECO1_MAP)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TDEC_ODB_IN)
read_sdc $::env(TDEC_SDC)
set_propagated_clock [all_clocks]
source $::env(TDEC_ROOT)/flow/scripts/set_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set t_start [clock seconds]
proc eco1_time { what } {
  utl::info FLW 201 [format "eco1: %s at %d s" $what [expr { [clock seconds] - $::t_start }]]
}
set report [open $out_dir/eco1_layout.rpt w]
proc note { text } {
  puts $::report $text
  puts $text
}

# ---------------------------------------------------------------- helpers
proc plain { name } {
  return [string map {"\\" ""} $name]
}
proc xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]]
}
proc dist { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
proc fmt_xy { p } {
  return [format "(%.1f, %.1f)" {*}$p]
}
proc centroid { points } {
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr { $sx + [lindex $p 0] }]
    set sy [expr { $sy + [lindex $p 1] }]
  }
  set n [llength $points]
  return [list [expr { $sx / $n }] [expr { $sy / $n }]]
}
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# a net's loads as sign-off counts fanout: input pins and output ports,
# antenna diodes aside
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads $bterm
    }
  }
  return $loads
}
# every pin of a net, for distances
proc net_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    if { ![string match *antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend points [xy $iterm]
    }
  }
  return $points
}
# cells and nets kept from change (dont_touch) are released for the edit and
# kept again after it
set released {}
proc release { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}
proc move_pin { iterm net } {
  release [$iterm getInst]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    release $old
    $iterm disconnect
  }
  release $net
  $iterm connect $net
}

# every cell's master, origin, orientation and placement status
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
# the pins of each signal net
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
proc compare_cells { before what } {
  set after [cell_state]
  set faults {}
  dict for {name value} $before {
    if { ![dict exists $after $name] } {
      lappend faults "$name removed"
    } elseif { [dict get $after $name] != $value } {
      lappend faults "$name: [dict get $after $name], was $value"
    }
  }
  dict for {name value} $after {
    if { ![dict exists $before $name] } {
      lappend faults "$name added"
    }
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 202 "eco1: $what: [llength $faults] cells differ from the start: [lrange $faults 0 9]"
  }
  note "check: $what: [dict size $after] cells, each with the start's master, place, orientation and status"
}

set cells_before [cell_state]
set nets_before [net_state]
set fills 0
dict for {name value} $cells_before {
  if { [string match sg13g2_fill_* [lindex $value 0]] } {
    incr fills
  }
}
note "start: [file normalize $::env(TDEC_ODB_IN)], [dict size $cells_before] cells ($fills fill cells)"

# instances by name without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}
proc find_inst { name } {
  set key [plain $name]
  if { ![dict exists $::by_name $key] } {
    utl::error FLW 203 "eco1: register $name not in the database"
  }
  return [dict get $::by_name $key]
}

# ---------------------------------------------------------------- spares
# spare_gNN_FUNCTION, placed by flow/scripts/spares.tcl; a spare is free when
# its inputs are on its group's ties and its outputs on no net
set spares [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group function] } {
    continue
  }
  if { [lsearch {tielo tiehi} $function] >= 0 } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      set free 0
    } elseif { [$iterm isInputSignal] && ($net == "NULL" || ![string match spare_g${group}_* [$net getName]]) } {
      set free 0
    }
  }
  if { $free } {
    dict set spares [$inst getName] [list $group $function $inst]
  }
}
note "spares: [dict size $spares] free spare gates and flops"
proc spare_xy { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}
set used {}
proc take { name } {
  dict unset ::spares $name
  lappend ::used $name
}

# ---------------------------------------------------------------- port trees
# the nets that carry a port's signal: the port's net and every net behind a
# non-inverting buffer on it
proc port_tree { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 204 "eco1: no port $port"
  }
  set nets [list [$bterm getNet]]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}
set trees [dict create]
foreach port $eco1_control_ports {
  dict set trees $port [port_tree $port]
  note "tree of $port: [llength [dict get $trees $port]] nets through buffers"
}

# ---------------------------------------------------------------- timing
# slew at the slow corner, on the placement estimate of every net (the routed
# nets' own extraction comes after routing)
estimate_parasitics -placement
proc slew_of { pin_name } {
  set pin [get_pins $pin_name]
  return [expr { [get_property $pin slew_max] }]
}

# The global router builds its grid from the routed database and counts the
# existing wires as used; from here on it records every net whose pins
# change, and routes them at -end_incremental (as flow/scripts/eco.tcl).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------- control_rst_n
set registers {}
set reset_pins {}
foreach name $eco1_control_registers {
  set inst [find_inst $name]
  set iterm [$inst findITerm RESET_B]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 205 "eco1: $name has no RESET_B on a net"
  }
  set old [$iterm getNet]
  if { [lsearch -exact [dict get $trees trst_n] $old] < 0 } {
    utl::error FLW 206 "eco1: $name/RESET_B is on [$old getName], not on trst_n's tree"
  }
  lappend registers $inst
  lappend reset_pins $iterm
}
set slews_before {}
foreach iterm $reset_pins {
  lappend slews_before [slew_of [pin_name $iterm]]
}
set n [llength $reset_pins]
set points [lmap iterm $reset_pins { xy $iterm }]
set centre [centroid $points]
note "control_rst_n: $n RESET_B pins, centre [fmt_xy $centre] um; on trst_n's tree their slew is at most [format %.3f [tcl::mathfunc::max {*}$slews_before]] ns (slow corner, placement estimate)"

# the spare NAND2 nearest to the registers
proc nearest_spare { kinds point } {
  set best ""
  dict for {name entry} $::spares {
    lassign $entry group function inst
    if { [lsearch $kinds $function] < 0 } {
      continue
    }
    set d [dist [spare_xy $inst] $point]
    if { $best == "" || $d < [lindex $best 1] } {
      set best [list $name $d]
    }
  }
  if { $best == "" } {
    utl::error FLW 207 "eco1: no free spare of $kinds"
  }
  return [lindex $best 0]
}
set nand_name [nearest_spare {nand_a nand_b} $centre]
set nand [lindex [dict get $spares $nand_name] 2]
set nand_group [lindex [dict get $spares $nand_name] 0]
take $nand_name

# The registers in clusters of at most $fanout, by location (k-means with a
# capacity: pairs of register and cluster taken in order of distance).
set k [expr { int(ceil(double($n) / $fanout)) }]
proc assign { points seeds cap } {
  set pairs {}
  set i 0
  foreach p $points {
    set j 0
    foreach s $seeds {
      lappend pairs [list $i $j [dist $p $s]]
      incr j
    }
    incr i
  }
  set owner [lrepeat [llength $points] -1]
  set count [lrepeat [llength $seeds] 0]
  foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair i j d
    if { [lindex $owner $i] < 0 && [lindex $count $j] < $cap } {
      lset owner $i $j
      lset count $j [expr { [lindex $count $j] + 1 }]
    }
  }
  return $owner
}
# seeds: the pin farthest from the centre, then each farthest from the seeds
set seeds {}
set far [lindex [lsort -real -decreasing -index 1 [lmap p $points { list $p [dist $p $centre] }]] 0 0]
lappend seeds $far
while { [llength $seeds] < $k } {
  set best ""
  foreach p $points {
    set d [tcl::mathfunc::min {*}[lmap s $seeds { dist $p $s }]]
    if { $best == "" || $d > [lindex $best 1] } {
      set best [list $p $d]
    }
  }
  lappend seeds [lindex $best 0]
}
for { set round 0 } { $round < 50 } { incr round } {
  set owner [assign $points $seeds $fanout]
  set next {}
  for { set j 0 } { $j < $k } { incr j } {
    set members {}
    foreach p $points o $owner {
      if { $o == $j } {
        lappend members $p
      }
    }
    lappend next [centroid $members]
  }
  if { $next == $seeds } {
    break
  }
  set seeds $next
}

# An inverting spare for each cluster: sg13g2_inv_2, or a NOR2 whose B stays
# on its group's low tie. Candidates come from the NAND's group and then the
# groups nearest the registers, until there are enough; each cluster then
# takes the nearest candidate, pairs in order of distance.
set groups_by_distance {}
dict for {name entry} $spares {
  lassign $entry group function inst
  if { [lsearch {inv nor_a nor_b} $function] >= 0 } {
    dict lappend groups_by_distance $group [list $name [dist [spare_xy $inst] $centre]]
  }
}
set order {}
dict for {group members} $groups_by_distance {
  set d [tcl::mathfunc::min {*}[lmap m $members { lindex $m 1 }]]
  lappend order [list $group [expr { $group == $nand_group ? -1 : $d }]]
}
set candidates {}
foreach entry [lsort -real -index 1 $order] {
  foreach member [dict get $groups_by_distance [lindex $entry 0]] {
    lappend candidates [lindex $member 0]
  }
  if { [llength $candidates] >= $k } {
    break
  }
}
if { [llength $candidates] < $k } {
  utl::error FLW 208 "eco1: [llength $candidates] inverting spares for $k clusters"
}
set pairs {}
for { set j 0 } { $j < $k } { incr j } {
  foreach name $candidates {
    set inst [lindex [dict get $spares $name] 2]
    lappend pairs [list $j $name [dist [spare_xy $inst] [lindex $seeds $j]]]
  }
}
set driver_of [dict create]
set taken {}
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair j name d
  if { ![dict exists $driver_of $j] && [lsearch $taken $name] < 0 } {
    dict set driver_of $j $name
    lappend taken $name
  }
}

# the NAND's output and each driver's output
set nand_net [odb::dbNet_create $block eco1_control_rst_n_b]
move_pin [$nand findITerm Y] $nand_net
set driver_nets {}
for { set j 0 } { $j < $k } { incr j } {
  set name [dict get $driver_of $j]
  set inst [lindex [dict get $spares $name] 2]
  take $name
  set net [odb::dbNet_create $block eco1_control_rst_n_$j]
  lappend driver_nets $net
  move_pin [$inst findITerm A] $nand_net
  move_pin [$inst findITerm Y] $net
  set members {}
  foreach iterm $reset_pins o $owner {
    if { $o == $j } {
      move_pin $iterm $net
      lappend members [[$iterm getInst] getName]
    }
  }
  note [format "control_rst_n %d: %s (%s) at %s um drives %d RESET_B pins: %s" $j $name \
          [[$inst getMaster] getName] [fmt_xy [spare_xy $inst]] [llength $members] $members]
}

# The NAND's inputs: for each port, the net of its tree nearest the NAND's
# pin that has room for one more load. The port's own net is taken only when
# no buffered net has room.
foreach port $eco1_control_ports pin {A B} {
  set iterm [$nand findITerm $pin]
  set p [xy $iterm]
  set best ""
  set port_net [lindex [dict get $trees $port] 0]
  foreach net [dict get $trees $port] {
    if { [llength [net_loads $net]] + 1 > $max_fanout || [llength [net_points $net]] == 0 } {
      continue
    }
    set d [tcl::mathfunc::min {*}[lmap q [net_points $net] { dist $p $q }]]
    if { $net == $port_net } {
      set d [expr { $d + 1e6 }]
    }
    if { $best == "" || $d < [lindex $best 1] } {
      set best [list $net $d]
    }
  }
  if { $best == "" } {
    utl::error FLW 209 "eco1: no net of $port's tree has room for the NAND"
  }
  lassign $best net d
  move_pin $iterm $net
  note [format "control_rst_n: %s/%s on %s (%s), nearest pin %.1f um from the NAND at %s um; %d loads now" \
          $nand_name $pin [$net getName] $port [expr { $d >= 1e6 ? $d - 1e6 : $d }] [fmt_xy $p] [llength [net_loads $net]]]
}

# ---------------------------------------------------------------- new registers
foreach entry $eco1_new_registers {
  lassign $entry new_name before_name q_name
  set before [find_inst $before_name]
  set q_net [[$before findITerm Q] getNet]
  set clk_net [[$before findITerm CLK] getNet]
  set rst_net [[$before findITerm RESET_B] getNet]
  # what the register before it fed, scan inputs aside
  set fed {}
  foreach iterm [$q_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD"
         && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend fed $iterm
    }
  }
  if { [llength $fed] == 0 } {
    utl::error FLW 210 "eco1: $before_name feeds nothing but scan inputs"
  }
  # the spare flop nearest to its pins' partners
  set partners [list [xy [$before findITerm Q]]]
  foreach iterm $fed {
    lappend partners [xy $iterm]
  }
  foreach iterm [$clk_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend partners [xy $iterm]
    }
  }
  set best ""
  dict for {name value} $spares {
    lassign $value group function inst
    if { $function != "flop" } {
      continue
    }
    set p [spare_xy $inst]
    set d [expr { [tcl::mathfunc::min {*}[lmap q [net_points $rst_net] { dist $p $q }]]
                  + [::tcl::mathop::+ {*}[lmap q $partners { dist $p $q }]] }]
    if { $best == "" || $d < [lindex $best 1] } {
      set best [list $name $d]
    }
  }
  if { $best == "" } {
    utl::error FLW 211 "eco1: no free spare flop"
  }
  set flop_name [lindex $best 0]
  set flop [lindex [dict get $spares $flop_name] 2]
  take $flop_name
  if { [$block findNet $q_name] != "NULL" } {
    utl::error FLW 212 "eco1: a net $q_name exists already"
  }
  set new_net [odb::dbNet_create $block $q_name]
  move_pin [$flop findITerm D] $q_net
  move_pin [$flop findITerm CLK] $clk_net
  move_pin [$flop findITerm RESET_B] $rst_net
  move_pin [$flop findITerm Q] $new_net
  foreach iterm $fed {
    move_pin $iterm $new_net
  }
  note [format "%s: %s (%s) at %s um; D on %s, CLK on %s, RESET_B on %s, as %s; Q on %s, which feeds %s" \
          $new_name $flop_name [[$flop getMaster] getName] [fmt_xy [spare_xy $flop]] [$q_net getName] \
          [$clk_net getName] [$rst_net getName] $before_name $q_name [lmap iterm $fed { pin_name $iterm }]]
}

foreach object $released {
  $object setDoNotTouch 1
}
foreach name $used {
  set inst [$block findInst $name]
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
  }
}

# ---------------------------------------------------------------- checks
compare_cells $cells_before "after the change"
set changed {}
dict for {name pins} [net_state] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    lappend changed $name
  }
}
dict for {name pins} $nets_before {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 213 "eco1: net $name removed"
  }
}
set over {}
foreach name $changed {
  set net [$block findNet $name]
  # a net over the limit that only lost loads (a group's tie) is left as the
  # flow made it
  set loads [llength [net_loads $net]]
  set loads_before [expr { [dict exists $nets_before $name] ? [llength [dict get $nets_before $name]] - 1 : 0 }]
  if { $loads > $max_fanout && $loads > $loads_before } {
    lappend over "$name $loads"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    }
  }
  if { $drivers != 1 && !([string match spare_g*_lo $name] || [string match spare_g*_hi $name]) } {
    utl::error FLW 214 "eco1: net $name has $drivers drivers"
  }
}
if { [llength $over] > 0 } {
  utl::error FLW 215 "eco1: nets over the fanout of $max_fanout: $over"
}
note "check: [llength $changed] nets changed, each with one driver, and none that gained a load has more than $max_fanout: [lsort $changed]"
note "spares used: [lsort $used]"

# slew of the new drivers and at the moved RESET_B pins (placement estimate)
set worst 0.0
foreach net $driver_nets {
  foreach iterm [$net getITerms] {
    set s [slew_of [pin_name $iterm]]
    set worst [expr { max($worst, $s) }]
  }
}
set nand_slew [slew_of [pin_name [$nand findITerm Y]]]
note [format "slew at the slow corner, placement estimate: NAND output %.3f ns; RESET_B pins at most %.3f ns (limit of this script %.3f ns, Liberty's 2.507 ns)" \
        $nand_slew $worst $max_slew]
if { $worst > $max_slew } {
  utl::error FLW 216 [format "eco1: %.3f ns of slew at a moved RESET_B pin, over %.3f ns: lower TDEC_ECO1_FANOUT" $worst $max_slew]
}
eco1_time "change made"
# TDEC_ECO1_DRY=1: the choice and its checks only, nothing routed or written
if { [env_or TDEC_ECO1_DRY 0] } {
  close $report
  exit
}

# ---------------------------------------------------------------- routing
set destroyed 0
set names [open $out_dir/eco1_nets.txt w]
puts $names [join [lsort $changed] "\n"]
close $names
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "routing: [llength $changed] nets to route, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
proc unguided { names } {
  set missing {}
  foreach name $names {
    set net [$::block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
      lappend missing $net
    }
  }
  return $missing
}
# A net that the router did not mark gets no global route: it is touched
# again in a second incremental pass (one pin off and on), as eco.tcl does.
set missing [unguided $changed]
if { [llength $missing] > 0 } {
  utl::warn FLW 219 "eco1: [llength $missing] nets without a global route, touched again: [lmap net $missing { $net getName }]"
  global_route -start_incremental
  foreach net $missing {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set dt [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $dt 0]
    $net setDoNotTouch [lindex $dt 1]
  }
  global_route -end_incremental
  set missing [unguided $changed]
  if { [llength $missing] > 0 } {
    utl::error FLW 217 "eco1: nets still without a global route: [lmap net $missing { $net getName }]"
  }
}
eco1_time "global route done"
detailed_route -output_drc $out_dir/eco1_route_drc.rpt -verbose 1
eco1_time "detailed route done"
set open {}
foreach name $changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend open $name
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 218 "eco1: nets left without wires: $open"
}
set antenna [check_antennas -verbose]
note "routing: detailed route done; check_antennas: $antenna nets over the kit's ratios (the ECO adds no diode; sign-off's antenna check judges)"
compare_cells $cells_before "after routing"

# ---------------------------------------------------------------- output
# The database; eco1_outputs.tcl writes the netlist, the DEF and the slews
# from it.
write_db $out_dir/final.odb
close $report
eco1_time "written"
