# Unit timing without wires at the slow corner

set unit $::env(UNIT)
read_liberty $::env(LIBERTY)
read_verilog $::env(BUILD)/$unit.synth.v
link_design $unit

# Inputs come from registers of neighbouring units, the stream from outside
set stream [get_ports -quiet {s_axis_snap_tdata* s_axis_snap_tvalid s_axis_snap_tlast}]
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]

# Clock and ports
proc constrain {period uncertainty stream_delay} {
  global inputs stream
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty $uncertainty [get_clocks clk]
  set_input_delay 0.0 -clock clk $inputs
  if {[llength $stream] > 0} {
    set_input_delay $stream_delay -clock clk $stream
  }
  set_output_delay 0.0 -clock clk [all_outputs]
}

# The reset tree and its recovery checks belong to the top level
set_false_path -from [get_ports rst_n]
set_load 0.005 [all_outputs]

# Full period, stream inputs with their external delay
constrain 12.12 0.36 5.45
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 2
puts "worst slack [sta::format_time [sta::worst_slack_cmd max] 2] ns at 12.12 ns"
if {[llength $stream] > 0} {
  set path [lindex [find_timing_paths -from $stream -path_delay max] 0]
  puts "stream inputs: worst slack [format %.2f [get_property $path slack]] ns after 5.45 ns outside"
}

# List every internal path longer than 8 ns by timing against an 8 ns clock
constrain 8.0 0.0 0.0
set late [sta::worst_slack_cmd max]
if {$late < 0} {
  puts "paths over 8 ns: yes, worst by [sta::format_time [expr {-$late}] 2] ns"
  report_checks -path_delay max -slack_max 0.0 -group_path_count 20 -endpoint_path_count 1 -format end
} else {
  puts "paths over 8 ns: none, [sta::format_time $late 2] ns to spare"
}
