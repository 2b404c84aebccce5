# Post-route timing with extracted wires

# Extract each corner of a routed database with the kit's rules for it, slow
# wires for the slow cells, and the kit's documented contact resistances,
# which the platform's wire model lacks. Extraction reorders the wires of the
# database that it runs on, and the detailed router then reads some of them
# as non-orthogonal (DRT-1010), so it runs in a session of its own, which
# writes nothing but the parasitics and the report.
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(QRD_ECO_SOURCE)
load_design $source.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  set rules [dict get {slow max typ nom fast min} $corner]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/${source}_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${source}_$corner.spef
}

source $::env(QRD_ROOT)/flow/eco_timing.tcl

set misses 0
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "eco: %s %-5s setup WNS %8.3f TNS %9.3f  hold WNS %8.3f TNS %9.3f ns" $source $corner \
    $setup [sta::total_negative_slack -max -corner $corner] $hold [sta::total_negative_slack -min -corner $corner]]
  if {$setup < 0} { incr misses }
  if {$hold < 0} { incr misses }
}
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "eco: $source $slews slew and $caps capacitance misses"
report_check_types -max_slew -max_capacitance -violators
incr misses [expr {$slews + $caps}]

# Antenna misses count too, since the repair buffers the macro pins among them
set antennas [check_antennas]
puts "eco: $source $antennas antenna nets"
incr misses $antennas

set handle [open $::env(RESULTS_DIR)/$source.misses w]
puts $handle $misses
close $handle
