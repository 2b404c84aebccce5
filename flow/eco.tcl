# Post-route repair

# One round of timing and electrical repair on a routed database, with
# incremental global and detailed routing of the nets it changed

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(QRD_ECO_SOURCE)
load_design $source.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Time the routed layout with the wires that flow/eco_extract.tcl extracted
# from it, with the timing set-up of flow/eco_timing.tcl.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${source}_$corner.spef
}
source $::env(QRD_ROOT)/flow/eco_timing.tcl

# Keep a record of every cell's place and master, and of every net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Repair on the extracted wires. The edge keep-out is taken away while the
# global router runs, and made again for the detailed router.
remove_fillers
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
}
source $::env(QRD_ROOT)/flow/grt_hook.tcl
global_route -start_incremental
repair_design_helper
repair_timing_helper

# Legalize only the new and resized cells
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose

# Unroute every net whose pins changed, or that reaches a new, resized or
# moved cell, so that the router connects it afresh
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { incr added }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
global_route -end_incremental

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets rerouted, $added cells added"
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} { source $::env(PRE_DETAIL_ROUTE_TCL) }

# Route the changed nets and repair antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} { error "eco: unrouted nets remain" }

# Fill and connect
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
