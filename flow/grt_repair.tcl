# Repair after global route, with congestion allowed

# The flow's own repair after global route reroutes the nets it changed
# without -allow_congestion, and so does its antenna repair after it. In the
# plan of release 1.1 the top's reroute stopped on congestion (GRT-0116)
# after 481 slew buffers, although the first route had none
# (runs/top_plan_1_1.rst), and the engine's stopped (GRT-0232) after 720
# antenna diodes, on a first route without overflow. This is the same
# repair, with the reroutes allowed to finish; the last reroute's setting
# holds for the antenna repair's own reroutes (flow/antenna_hook.tcl). The
# detailed router clears overflow of a track or two.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]

# Repair slew and load on the global routes
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Repair setup and hold
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

source $::env(QRD_ROOT)/flow/antenna_hook.tcl
