# Worst setup slack by unit at synthesis

read_liberty $env(GATE_LIB)
read_verilog $env(GATE_NETLIST)
link_design $env(GATE_TOP)
read_sdc $env(GATE_SDC)

# Report the worst endpoint of each group, with no wire load
set_load 0 [get_nets *]
proc worst {label pins} {
  if {[llength $pins] == 0} {
    puts "slack $label none"
    return
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "slack $label none"
    return
  }
  set slack {}
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  puts [format "slack %s %.3f" $label $slack]
}

foreach unit {u_boundary u_internal} {
  set pins [get_pins -quiet "$unit.*/D"]
  worst $unit $pins
}
worst registers [all_registers -data_pins]
worst outputs [all_outputs]
worst all [concat [all_registers -data_pins] [all_outputs]]
