# Global routing trial of a placed block, as the flow's global route runs it
# (pin access, then global_route with the level's layer settings), for judging
# a floorplan at global route before any tree or detailed route.
# Environment: TDEC_ODB (placed database), TDEC_FASTROUTE (layer settings),
# TDEC_OUT (folder for the congestion report, the guides and the segments),
# TDEC_GRT_ARGS (extra global_route arguments, e.g. -allow_congestion),
# TDEC_THREADS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER; TDEC_ODB_OUT (optional:
# the routed database, which holds the router's gcell grid).
set_thread_count $::env(TDEC_THREADS)
read_db $::env(TDEC_ODB)
if { [info exists ::env(TDEC_PRE_GRT)] } {
  # the flow's step before global routing: the tiles' antenna diodes, legalised
  source $::env(TDEC_PRE_GRT)
}
source $::env(TDEC_FASTROUTE)
set out $::env(TDEC_OUT)
pin_access
set start [clock seconds]
set failed [catch {
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $out/congestion.rpt {*}$::env(TDEC_GRT_ARGS)
} message]
puts "global_route: [expr {[clock seconds] - $start}] s"
if { $failed } {
  puts "global_route failed: $message"
}
if { !$failed } {
  write_guides $out/route.guide
  grt::write_segments $out/route.segments
  if { [info exists ::env(TDEC_ODB_OUT)] } {
    write_db $::env(TDEC_ODB_OUT)
  }
}
exit $failed
