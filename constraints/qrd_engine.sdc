# qrd_engine constraints

# Pick the mode
proc setting {name fallback} {
  if {[info exists ::env($name)]} { return $::env($name) }
  if {[info exists ::$name]} { return [set ::$name] }
  return $fallback
}
set mode [setting SIGNOFF_MODE flow]
if {$mode ni {flow func shift}} { error "qrd_engine.sdc: unknown mode $mode" }

# Define the clock
set period [expr {$mode eq "shift" ? 40.0 : 12.12}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the test controls
if {$mode eq "func"} {
  # Functional operation holds scan shift off, so the flops take their D inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation resets the logic from the engine's own reset stage.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift opens every clock gate and selects the scan inputs of the flops.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode takes the reset straight from the pin, as it does during shift.
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds reset inactive while the chains shift.
  set_case_analysis 1 [get_ports rst_n]
}

# Set drivers and loads
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} { lappend inputs [get_name $port] }
}
# Leave the drivers out when the timing views are written, since
# write_timing_model would count them into every arc.
if {![info exists ::env(QRD_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports $inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budget every port from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 7.27 [get_ports $inputs]
set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
set_output_delay {*}$outside -max 7.27 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
