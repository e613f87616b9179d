# A full global route of an ECO round's database, in an OpenROAD process of
# its own, for the round's changed nets after GRT-0183 (eco.tcl,
# eco_full_guides). It reads the database that the round wrote with its
# changed nets' wires removed, routes every net globally on the level's
# layers and capacity margins (FASTROUTE_TCL), and writes the guides of
# each listed net, one guide a line as a Tcl list: net, layer, via layer or
# NULL, box in database units, connected to a pin, jumper.
read_db $::env(TDEC_FULL_GUIDES_IN)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set file [open $::env(TDEC_FULL_GUIDES_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

# TDEC_FULL_GUIDES_MODE: "capacity" routes with the level's capacity margins
# and overflow allowed, "infinite" with infinite capacity, each net on its
# shortest tree; eco.tcl takes each net's guides from one of the two.
if { $::env(TDEC_FULL_GUIDES_MODE) == "infinite" } {
  global_route -infinite_cap -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(TDEC_FULL_GUIDES_OUT).congestion.rpt
} elseif { $::env(TDEC_FULL_GUIDES_MODE) == "capacity" } {
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(TDEC_FULL_GUIDES_OUT).congestion.rpt
} else {
  utl::error FLW 136 "eco full guides: mode $::env(TDEC_FULL_GUIDES_MODE) is capacity or infinite"
}

set out [open $::env(TDEC_FULL_GUIDES_OUT).tmp w]
set count 0
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 131 "eco full guides: net $name not in the database"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    set via_name [expr { $via == "NULL" ? "NULL" : [$via getName] }]
    puts $out [list $name [[$guide getLayer] getName] $via_name \
                 [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                 [$guide isConnectedToTerm] [$guide isJumper]]
    incr count
  }
}
close $out
file rename -force $::env(TDEC_FULL_GUIDES_OUT).tmp $::env(TDEC_FULL_GUIDES_OUT)
utl::info FLW 132 "eco full guides: $count guides of [llength $names] nets written"
