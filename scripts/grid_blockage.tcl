# Blocked routing tracks in the global router's gcell grid, for two findings
# of the floorplan reviews (doc/design_review.rst): the via stacks' pads on
# Metal5 at the TopMetal1 strap columns (FR3-9), and the vertical Metal2 and
# Metal4 tracks over the west strip (FR-7). It prints figures with units; it
# judges nothing. A missing input or a figure that can't be read stops it with
# an error.
#
#   openroad -exit -no_init -threads 3 scripts/grid_blockage.tcl
#
# TDEC_ODB        global-routed block (the flow's 5_1_grt.odb), with its gcell grid
# TDEC_FLOORPLAN  the generator's floorplan.json for this block
# TDEC_FASTROUTE  the level's global-route layer settings (flow/scripts/fastroute_top.tcl)
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER  as in the flow (Metal2, Metal5)
# TDEC_HALO       the macros' halo in um (flow/tdec_top/config.mk, 20)
#
# The stored grid holds each gcell's nominal tracks as capacity and counts
# blocked tracks with the routed wires as usage. The script reads that grid
# first. It then routes the same block again with every signal net marked
# special, in memory only, so that no net is routed: the new grid's usage is
# then the reduction alone. One such route keeps the level's layer
# adjustments, and one sets them to zero, which leaves the tracks that
# obstructions block (the supply grid's wires and via stacks, the macros). The
# routed demand is the stored usage less the reduction with the adjustments. A
# gcell whose capacity differs between the grids, or whose stored usage lies
# under the reduction, stops the script: the router adds tracks at macro pins
# when it routes, and the gcells at the macros' halo are left out for that too.
package require json
fconfigure stdout -buffersize 1000000

proc fail {message} {
  puts "Error: grid_blockage: $message"
  exit 1
}
proc need_env {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "environment variable $name is not set" }
  return $::env($name)
}
proc need_file {path what} {
  if { ![file isfile $path] || ![file readable $path] } { fail "$what $path is missing" }
  return $path
}
proc um {dbu} { expr {double($dbu) / $::dbu} }
proc mean {values} {
  if { [llength $values] == 0 } { fail "mean of an empty set" }
  expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}
proc min_of {values} { tcl::mathfunc::min {*}$values }
proc max_of {values} { tcl::mathfunc::max {*}$values }
proc pct {part whole} { expr {$whole > 0 ? 100.0 * $part / $whole : 0.0} }

set odb_file [need_file [need_env TDEC_ODB] "database"]
set plan_file [need_file [need_env TDEC_FLOORPLAN] "floorplan"]
set fastroute [need_file [need_env TDEC_FASTROUTE] "global-route settings"]
need_env MIN_ROUTING_LAYER
need_env MAX_ROUTING_LAYER
set halo_um [need_env TDEC_HALO]
set stream [open $plan_file]
set plan [json::json2dict [read $stream]]
close $stream
foreach key {core band straps strips} {
  if { ![dict exists $plan $key] } { fail "no '$key' in $plan_file" }
}

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layers {Metal2 Metal3 Metal4 Metal5}
foreach name [concat $layers TopMetal1] {
  if { [$tech findLayer $name] eq "NULL" } { fail "no layer $name" }
}

# -- the stored grid of the global route --------------------------------------------

proc read_grid {label} {
  set grid [$::block getGCellGrid]
  if { $grid eq "NULL" } { fail "no gcell grid in $label (not globally routed)" }
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  if { [llength $gx] < 2 || [llength $gy] < 2 } { fail "empty gcell grid in $label" }
  list $grid $gx $gy
}
lassign [read_grid $odb_file] grid gx gy
set nx [llength $gx]
set ny [llength $gy]
set die [$block getDieArea]
lappend gx [$die xMax]
lappend gy [$die yMax]

# -- gcells clear of the macros -----------------------------------------------------

# A gcell counts when its centre lies in the core and it keeps clear of every
# macro and its halo: the rails, and so the via stacks, stop at the halo.
set halo [expr {round($halo_um * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if { [llength $macro_boxes] == 0 } { fail "no macro in $odb_file" }
lassign [lmap v [dict get $plan core] {expr {round($v * $dbu)}}] cx0 cy0 cx1 cy1
set clear_gcells {}
for {set i 0} {$i < $nx} {incr i} {
  set a [lindex $gx $i]
  set b [lindex $gx [expr {$i + 1}]]
  if { ($a + $b) / 2 < $cx0 || ($a + $b) / 2 > $cx1 } { continue }
  for {set j 0} {$j < $ny} {incr j} {
    set c [lindex $gy $j]
    set d [lindex $gy [expr {$j + 1}]]
    if { ($c + $d) / 2 < $cy0 || ($c + $d) / 2 > $cy1 } { continue }
    set hit 0
    foreach m $macro_boxes {
      if { [lindex $m 0] < $b && [lindex $m 2] > $a && [lindex $m 1] < $d && [lindex $m 3] > $c } { set hit 1; break }
    }
    if { !$hit } { set clear($i,$j) 1; lappend clear_gcells [list $i $j] }
  }
}
if { [llength $clear_gcells] == 0 } { fail "no gcell in the core clear of the macros" }

# the stored capacity and usage of those gcells
set stored_capacity 0
foreach name $layers {
  set layer [$tech findLayer $name]
  foreach g $clear_gcells {
    lassign $g i j
    set capacity($name,$i,$j) [$grid getCapacity $layer $i $j]
    set stored($name,$i,$j) [$grid getUsage $layer $i $j]
    set stored_capacity [expr {$stored_capacity + $capacity($name,$i,$j)}]
  }
}
if { $stored_capacity == 0 } { fail "the gcell grid in $odb_file holds no capacity (no global route stored)" }
set tile [expr {[lindex $gx 1] - [lindex $gx 0]}]
puts [format "%s: gcell grid %d x %d, gcells of %.2f um" [file tail $odb_file] $nx $ny [um $tile]]

# -- grid setup without nets: the reduction alone -----------------------------------

set wired 0
set left_out 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
  if { [$net getWire] ne "NULL" } { incr wired }
  $net setSpecial
  incr left_out
}
# a routed wire of a special net would count as an obstruction
if { $wired > 0 } { fail "$wired signal nets of $odb_file hold routed wires" }
if { $left_out == 0 } { fail "no signal net in $odb_file" }
source $fastroute
set adjustments {}
foreach name $layers {
  lappend adjustments [format "%s %.2f" $name [[$tech findLayer $name] getLayerAdjustment]]
}
puts "layer adjustments ([file tail $fastroute]): [join $adjustments {, }]"

proc reduction_grid {array_name label} {
  upvar $array_name reduction
  global_route
  lassign [read_grid $label] grid gx gy
  if { [llength $gx] != $::nx || [llength $gy] != $::ny || [lindex $gx 1] != [lindex $::gx 1] } {
    fail "$label: the new gcell grid differs from the stored one ([llength $gx] x [llength $gy])"
  }
  foreach name $::layers {
    set layer [$::tech findLayer $name]
    foreach g $::clear_gcells {
      lassign $g i j
      if { [$grid getCapacity $layer $i $j] != $::capacity($name,$i,$j) } {
        fail "$label: $name capacity of gcell ($i, $j) differs from the stored grid"
      }
      set reduction($name,$i,$j) [$grid getUsage $layer $i $j]
    }
  }
}
set start [clock milliseconds]
reduction_grid adjusted "grid setup with the layer adjustments"
foreach name $layers { set_global_routing_layer_adjustment $name 0 }
reduction_grid blocked "grid setup without adjustments"
puts [format "%d signal nets left out; two grid setups in %.1f s" $left_out [expr {([clock milliseconds] - $start) / 1000.0}]]

# -- TopMetal1 straps ---------------------------------------------------------------

# straps over the die's height, from the database
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" } { continue }
      if { [$box getDY] < 100 * $dbu } { continue }
      lappend straps [list [$box xMin] [$box xMax] [$net getName]]
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set planned [llength [dict get $plan straps]]
if { [llength $straps] == 0 } { fail "no TopMetal1 strap in $odb_file" }
if { [llength $straps] != $planned } { fail "[llength $straps] TopMetal1 straps in $odb_file, $planned in $plan_file" }
# the gcell columns under each strap
set strap_columns {}
for {set i 0} {$i < $nx} {incr i} { set under_strap($i) 0 }
foreach s $straps {
  set columns {}
  for {set i 0} {$i < $nx} {incr i} {
    if { [lindex $gx $i] < [lindex $s 1] && [lindex $gx [expr {$i + 1}]] > [lindex $s 0] } {
      lappend columns $i
      set under_strap($i) 1
    }
  }
  lappend strap_columns $columns
}

# figures of one layer over a set of gcells: nominal tracks, blocked tracks,
# capacity after the adjustments, routed demand
proc layer_figures {name gcells} {
  set nominal {}
  set blocked {}
  set left {}
  set demand {}
  set over 0
  foreach g $gcells {
    lassign $g i j
    set cap $::capacity($name,$i,$j)
    set adjusted_cap [expr {$cap - $::adjusted($name,$i,$j)}]
    set used [expr {$::stored($name,$i,$j) - $::adjusted($name,$i,$j)}]
    if { $used < 0 } { fail "$name gcell ($i, $j): stored usage under the reduction" }
    lappend nominal $cap
    lappend blocked $::blocked($name,$i,$j)
    lappend left $adjusted_cap
    lappend demand $used
    if { $used > $adjusted_cap } { incr over }
  }
  if { [llength $nominal] == 0 } { fail "$name: empty gcell set" }
  set shares [lmap b $blocked c $nominal {pct $b $c}]
  set uses [lmap u $demand c $left {expr {$c > 0 ? 100.0 * $u / $c : 0.0}}]
  dict create gcells [llength $nominal] nominal [mean $nominal] blocked [mean $blocked] \
    blocked_min [min_of $blocked] blocked_max [max_of $blocked] \
    share [pct [tcl::mathop::+ {*}$blocked] [tcl::mathop::+ {*}$nominal]] share_max [max_of $shares] \
    left [mean $left] demand [mean $demand] use [pct [tcl::mathop::+ {*}$demand] [tcl::mathop::+ {*}$left]] \
    use_max [max_of $uses] over $over
}
proc print_figures {label f} {
  puts [format "  %-34s %5d gcells: %5.2f tracks a gcell, blocked %4.2f (%4.1f%%, %.0f to %.0f tracks, at most %4.1f%%);\n  %-34s router's capacity %5.2f, routed %5.2f (%4.1f%%, busiest %3.0f%%, %d over)" \
    $label [dict get $f gcells] [dict get $f nominal] [dict get $f blocked] [dict get $f share] \
    [dict get $f blocked_min] [dict get $f blocked_max] [dict get $f share_max] \
    "" [dict get $f left] [dict get $f demand] [dict get $f use] [dict get $f use_max] [dict get $f over]]
}

# -- FR3-9: Metal5 at the strap columns ---------------------------------------------

puts "\n== FR3-9: Metal5 (horizontal) at the TopMetal1 strap columns"
set widths [lsort -unique -real [lmap s $straps {format %.1f [um [expr {[lindex $s 1] - [lindex $s 0]}]]}]]
set columns_used [llength [lsearch -all [lmap i [lsort -integer [array names under_strap]] {set under_strap($i)}] 1]]
puts [format "%d straps (%s um wide) over %d of %d gcell columns; gcells clear of the macros and their %s um halo" \
  [llength $straps] [join $widths /] $columns_used $nx $halo_um]
set at_strap {}
set away {}
foreach g $clear_gcells {
  if { $under_strap([lindex $g 0]) } { lappend at_strap $g } else { lappend away $g }
}
print_figures "gcells under a strap" [layer_figures Metal5 $at_strap]
print_figures "gcells under no strap" [layer_figures Metal5 $away]

# A wire that crosses a strap column passes each gcell under the strap, so the
# column's most blocked gcell in a row sets what crosses there.
set metal5 [$tech findLayer Metal5]
set track_grid [$block findTrackGrid $metal5]
if { $track_grid eq "NULL" } { fail "no Metal5 track grid" }
set track_ys [$track_grid getGridY]
if { [llength $track_ys] == 0 } { fail "no Metal5 tracks" }
set wire_width [$metal5 getWidth]
set spacing [$metal5 getSpacing]
# the via stacks' Metal5 shapes, placed
set pads {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } { continue }
      set via [$box getTechVia]
      if { $via eq "NULL" } { set via [$box getBlockVia] }
      if { $via eq "NULL" } { fail "via without a master in [$net getName]" }
      set bbox [$via getBBox]
      set dx [expr {[$box xMin] - [$bbox xMin]}]
      set dy [expr {[$box yMin] - [$bbox yMin]}]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if { $layer eq "NULL" || [$layer getName] ne "Metal5" } { continue }
        lappend pads [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
          [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
      }
    }
  }
}
if { [llength $pads] == 0 } { fail "no Metal5 via pad in the supply nets" }
# Metal5 tracks of a gcell row that the pads under one strap block: a wire on
# the track would come nearer a pad than the minimum spacing
set reach [expr {$wire_width / 2 + $spacing}]
for {set j 0} {$j < $ny} {incr j} { set row_tracks($j) {} }
set j 0
foreach y [lsort -integer $track_ys] {
  while { $j < $ny - 1 && $y >= [lindex $gy [expr {$j + 1}]] } { incr j }
  if { $y >= [lindex $gy $j] } { lappend row_tracks($j) $y }
}
proc geometric_blocked {strap_pads j} {
  set y0 [lindex $::gy $j]
  set y1 [lindex $::gy [expr {$j + 1}]]
  set near {}
  foreach p $strap_pads {
    if { [lindex $p 3] + $::reach > $y0 && [lindex $p 1] - $::reach < $y1 } { lappend near $p }
  }
  set blocked 0
  foreach y $::row_tracks($j) {
    foreach p $near {
      if { $y + $::reach > [lindex $p 1] && $y - $::reach < [lindex $p 3] } { incr blocked; break }
    }
  }
  list [llength $::row_tracks($j)] $blocked
}
set crossing {}
set crossing_share {}
set geometric {}
set geometric_share {}
set crossings 0
set rows_without 0
foreach s $straps columns $strap_columns {
  if { [llength $columns] == 0 } { continue }
  set strap_pads {}
  foreach p $pads {
    if { [lindex $p 0] < [lindex $s 1] && [lindex $p 2] > [lindex $s 0] } { lappend strap_pads $p }
  }
  for {set j 0} {$j < $ny} {incr j} {
    set all_clear 1
    foreach i $columns {
      if { ![info exists clear($i,$j)] } { set all_clear 0; break }
    }
    if { !$all_clear } { continue }
    incr crossings
    set worst 0
    set worst_share 0
    foreach i $columns {
      set b $blocked(Metal5,$i,$j)
      if { $b > $worst } { set worst $b }
      set share [pct $b $capacity(Metal5,$i,$j)]
      if { $share > $worst_share } { set worst_share $share }
    }
    lappend crossing $worst
    if { $worst == 0 } { incr rows_without }
    lappend crossing_share $worst_share
    lassign [geometric_blocked $strap_pads $j] tracks blocked_tracks
    if { $tracks == 0 } { fail "no Metal5 track in gcell row $j" }
    lappend geometric $blocked_tracks
    lappend geometric_share [pct $blocked_tracks $tracks]
  }
}
if { $crossings == 0 } { fail "no strap column with a clear gcell" }
puts [format "  crossing a strap column (%d strap columns x gcell rows, the column's most blocked gcell):" $crossings]
puts [format "    global router: blocked %.2f tracks (%.1f%%), %.0f to %.0f tracks (%.1f%% to %.1f%%); rows with none: %d" \
  [mean $crossing] [mean $crossing_share] [min_of $crossing] [max_of $crossing] [min_of $crossing_share] [max_of $crossing_share] \
  $rows_without]
puts [format "    pads' geometry (track within %.2f um spacing of a Metal5 pad): blocked %.2f tracks (%.1f%%), %d to %d tracks (%.1f%% to %.1f%%)" \
  [um $spacing] [mean $geometric] [mean $geometric_share] [min_of $geometric] [max_of $geometric] [min_of $geometric_share] [max_of $geometric_share]]

# -- FR-7: vertical tracks over the west strip ---------------------------------------

puts "\n== FR-7: Metal2 and Metal4 (vertical) over the west strip"
set strip ""
foreach s [dict get $plan strips] {
  lassign [dict get $s strip_um] sx0 sx1
  if { $strip eq "" || $sx0 < [lindex $strip 0] } { set strip [list $sx0 $sx1] }
}
if { $strip eq "" } { fail "no strip in $plan_file" }
lassign $strip sx0 sx1
lassign [dict get $plan band] bx0 by0 bx1 by1
set strip_straps [llength [lsearch -all -inline -not -exact [lmap s $straps {
  expr {[um [lindex $s 0]] >= $sx0 && [um [lindex $s 1]] <= $sx1}}] 0]]
puts [format "west strip x %.2f to %.2f um, band y %.2f to %.2f um, %d straps in it" $sx0 $sx1 $by0 $by1 $strip_straps]
set in_strip {}
set elsewhere {}
foreach g $clear_gcells {
  lassign $g i j
  set x [um [expr {([lindex $gx $i] + [lindex $gx [expr {$i + 1}]]) / 2.0}]]
  set y [um [expr {([lindex $gy $j] + [lindex $gy [expr {$j + 1}]]) / 2.0}]]
  if { $x >= $sx0 && $x <= $sx1 && $y >= $by0 && $y <= $by1 } { lappend in_strip $g } else { lappend elsewhere $g }
}
if { [llength $in_strip] == 0 } { fail "no clear gcell in the west strip" }
foreach name {Metal2 Metal4} {
  puts "  $name:"
  print_figures "west strip" [layer_figures $name $in_strip]
  print_figures "core elsewhere, clear of macros" [layer_figures $name $elsewhere]
}
puts "\ngrid_blockage: done"
