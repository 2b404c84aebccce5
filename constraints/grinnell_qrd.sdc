# grinnell_qrd constraints

# Pick mode and corner
proc setting {name fallback} {
  if {[info exists ::env($name)]} { return $::env($name) }
  if {[info exists ::$name]} { return [set ::$name] }
  return $fallback
}
set mode [setting SIGNOFF_MODE flow]
set corner [setting SIGNOFF_CORNER ""]
set root [setting QRD_ROOT .]
if {$mode ni {flow func shift}} { error "grinnell_qrd.sdc: unknown mode $mode" }

# Define the clock
set period [expr {$mode eq "shift" ? 40.0 : 12.12}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the test controls
if {$mode eq "func"} {
  # Functional operation holds scan shift off, so the flops take their D inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation keeps the reset synchronizer in the reset path.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift opens every clock gate and selects the scan inputs of the flops.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode bypasses the reset synchronizer, as it does during shift.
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

# Scale the SRAM's typical view by the standard cells' delay ratio of the
# corner, with 10% on top. The early delay at the slow corner and the late
# delay and checks at the fast corner keep the plain 10% instead, which is
# never easier than typical. The flow times both corners in one session, so
# it takes the slow corner's late factor and the fast corner's early factor.
source $root/constraints/sram_derate.tcl
if {$corner eq ""} {
  set sram_late [expr {1.10 * $::sram_delay_ratio(ss_100C_1v60)}]
  set sram_early [expr {0.90 * $::sram_delay_ratio(ff_n40C_1v95)}]
} else {
  set sram_late [expr {max(1.10, 1.10 * $::sram_delay_ratio($corner))}]
  set sram_early [expr {min(0.90, 0.90 * $::sram_delay_ratio($corner))}]
}
set sram_check [expr {max(1.10, $sram_late)}]
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay $sram_late $sram
set_timing_derate -early -cell_delay $sram_early $sram
set_timing_derate -late -cell_check $sram_check $sram
set_timing_derate -early -cell_check $sram_check $sram

# Budget the ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget {ports input output} {
  upvar outside outside
  foreach port $ports {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay {*}$outside -max $input $object
      set_input_delay {*}$outside -min 0.0 $object
    } else {
      set_output_delay {*}$outside -max $output $object
      set_output_delay {*}$outside -min 0.0 $object
    }
  }
}

proc names {pattern} {
  set found {}
  foreach port [get_ports $pattern] { lappend found [get_name $port] }
  return $found
}

# Budget the snapshot and weight streams
set half [expr {0.5 * $period}]
if {$mode eq "shift"} {
  budget [names s_axis_snap_*] $half $half
  budget [names m_axis_wgt_*] $half $half
} else {
  budget [names s_axis_snap_*] 5.45 5.45
  budget [names m_axis_wgt_*] 4.85 4.85
}

# Budget the scan chains
if {$mode eq "shift"} {
  budget [concat [names scan_in*] [names scan_out*]] 10.0 10.0
} else {
  budget [concat [names scan_in*] [names scan_out*]] $half $half
}
if {$mode eq "func"} {
  # scan_en is held at 0, so scan_in reaches no register. The engines' timing
  # views cannot show their scan muxes and still time scan_in against the
  # functional clock; flat timing with the engine netlists finds no such path.
  set_false_path -from [get_ports scan_in*] -through [get_pins u_engine*/scan_in*]
}

# Leave scan_en and test_mode free in the flow, so that shift paths are timed
# and repaired at the functional period. Both are static in every sign-off
# mode, so their own trees get the whole period, which a tree across the die
# needs.
if {$mode eq "flow"} {
  budget {scan_en test_mode} 0.0 0.0
}

# Bound the reset
if {$mode ne "shift"} {
  budget rst_n $half $half
  # rst_n is asynchronous and reaches only the reset synchronizer in functional
  # operation. Bound its path instead of timing it against the clock. The
  # bound is two periods, because the port budget counts from the registers'
  # mean clock arrival, about 4 ns into the tree at the slow corner, and the
  # synchronizer takes the release two cycles later anyway.
  set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports rst_n]
  # Assertion is asynchronous, so its hold check means nothing.
  set_false_path -hold -from [get_ports rst_n]
}
