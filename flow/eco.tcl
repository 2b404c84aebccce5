# Post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Extract each corner with the kit's rules for it, slow wires for the slow
# cells, and the kit's documented contact resistances, which the platform's
# wire model lacks
proc extract_and_read {name} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach corner $::env(CORNERS) {
    set rules [dict get {slow max typ nom fast min} $corner]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/${name}_$corner.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

proc eco_report {title} {
  puts "eco: $title"
  foreach corner $::env(CORNERS) {
    puts [format "eco:   %-5s setup WNS %8.3f TNS %9.3f  hold WNS %8.3f TNS %9.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Time the routed layout with its extracted wires. The SDC is read again so
# that the port budgets count from the routed clock arrival.
extract_and_read 5_4_eco_before
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
set_propagated_clock [all_clocks]
eco_report "before repair"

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

# Unroute the nets that hold a point with an extension as well. The router
# stops on some of them when it reads its own wires back (DRT-1010, a
# non-orthogonal wire).
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  $decoder begin $wire
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    if {$op == 5} {
      dict set changed [$net getName] $net
      break
    }
  }
}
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

# Time the result
extract_and_read 5_4_eco
eco_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
