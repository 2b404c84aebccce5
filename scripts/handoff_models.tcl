# Hand-off timing model of one mode at one corner

# The SDC is read without drivers, which write_timing_model would count into
# every arc, and each input gets the slew of its driver instead. The outputs'
# load is taken off before the parasitics are read, since the model would
# count it into every output arc as well.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(QRD_ROOT)/scripts/latency.tcl
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set view $::env(CORNERS)
set out $::env(QRD_HANDOFF_OUT)
set library ${design}_${mode}_$view

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(QRD_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
set_load 0 [all_outputs]

# Set every input's slew to what its driver gives
set handle [open $::env(QRD_SLEWS)/${design}_$view.slews]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name rise fall
  set_input_transition -rise $rise [get_ports $name]
  set_input_transition -fall $fall [get_ports $name]
}
close $handle
read_spef $out/${design}_$view.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name $library $out/$library.nominal.lib

# List the derated arcs that replace the model's own
# write_timing_model leaves the derates out. Its delay arcs stay nominal, so
# that the derates of the level above apply to them as to any cell. Its check
# arcs and clock tree paths are replaced by the derated ones: the late data
# against the early clock for setup, the early data against the late clock
# for hold, and the earliest and latest sink, with the latency inside the
# engines' views, for the clock tree paths.
set handle [open $out/$library.arcs w]
foreach edge [clock_latency_edges clk 1] {
  lassign $edge name low high
  puts $handle "tree min $name $low"
  puts $handle "tree max $name $high"
  puts [format "handoff: %s clk %s latency min %.3f max %.3f ns" $library $name $low $high]
}
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set arcs 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set name [$bterm getName]
  if {$name eq "clk"} continue
  foreach {type delay} {setup_rising max hold_rising min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      set points [get_property $end points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      if {[$end is_path_delay]} {
        # A max or min delay counts from the port, not from the clock edge
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$delay eq "max" ? $data + $margin : $margin - $data}]
      } else {
        set required [expr {[get_property [lindex $points end] arrival] + ($delay eq "max" ? 1 : -1) * [get_property $end slack]}]
        set value [expr {$delay eq "max" ? $data + $period - $required : $required - $data}]
      }
      puts $handle [format "check %s %s %s %.5f" $name $type $edge $value]
      incr arcs
    }
  }
}


close $handle
puts "handoff: listed $arcs derated check arcs of $library"
