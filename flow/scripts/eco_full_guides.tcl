# A full global route of an ECO round's database, in an OpenROAD process of
# its own, for the round's changed nets after GRT-0183 (eco.tcl,
# eco_full_guides). It reads the database that the round wrote with its
# changed nets' wires removed, routes every net globally with the block's
# layers and capacity margins (FASTROUTE_TCL) and the route stage's
# congestion iterations, and writes the guides of each listed net, one guide
# a line as a Tcl list: net, layer, via layer or NULL, box in database units,
# connected to a pin, jumper.
read_db $::env(TDEC_FULL_GUIDES_IN)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set file [open $::env(TDEC_FULL_GUIDES_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

# Overflow is allowed: the guides serve the changed nets only, and the
# detailed router settles what the global grid counts as over.
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(TDEC_FULL_GUIDES_OUT).congestion.rpt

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
