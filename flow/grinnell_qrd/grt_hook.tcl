# grinnell_qrd global route hook

source $::env(QRD_ROOT)/flow/grt_hook.tcl

# The top's first global route allows congestion (GLOBAL_ROUTE_ARGS), since
# the detailed router clears overflow of a track or two. The flow's
# incremental reroute after its power recovery runs even with the repair
# skipped, and does not allow it: on the top of release 1.1 it stopped there
# on GRT-0116 after a first route with four gcells one track over. Every
# incremental reroute of this stage allows congestion as the first route
# does.
rename ::global_route ::qrd_global_route
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
  uplevel 1 [list ::qrd_global_route {*}$args]
}
