# Clock latency of a finished level

# Report the clock latency of the final layout as the level's timing models
# see it: the mode's constraints with the clock driver's slew but not its
# delay, no source latency, and the hand-off parasitics of one corner. The
# corner is taken from CORNERS, since the top's SDC sets a variable named
# corner. The report gives the earliest and the latest sink, with and
# without the latency inside the engines' views, so that you can compare it
# with the models' clock tree paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(QRD_ROOT)/scripts/latency.tcl
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set view $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(QRD_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
set_clock_latency -source 0 [all_clocks]

# Set the clock's slew to what its driver gives, as for the models
set handle [open $::env(QRD_SLEWS)/${design}_$view.slews]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name rise fall
  if {$name ne "clk"} continue
  set_input_transition -rise $rise [get_ports clk]
  set_input_transition -fall $fall [get_ports clk]
}
close $handle
read_spef $::env(QRD_HANDOFF_OUT)/${design}_$view.spef

# Report both edges with and without the engines' latency
foreach internal {0 1} {
  foreach edge [clock_latency_edges clk $internal] {
    lassign $edge name low high sinks
    puts [format "latency: %-5s %-4s %-4s internal %d  min %6.3f  max %6.3f ns  sinks %s" $mode $view $name \
      $internal $low $high $sinks]
  }
}
