# Flat timing of the top with its engine netlists

# Read every level's final netlist, link the top, annotate each engine copy
# with the engine's own extracted parasitics and time one mode at one corner.
# The driver script runs one session for each mode and corner.
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set pdk $::env(PDK_ROOT)
set root $::env(QRD_ROOT)
set out $::env(QRD_FLAT_OUT)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# Read the cells and macros of the corner
define_corners $corner
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Link the top with the engine's netlist in place of its abstract
read_verilog $::env(QRD_ENGINE_NETLIST)
read_verilog $::env(QRD_TOP_NETLIST)
link_design grinnell_qrd

# Annotate both levels
read_spef $::env(QRD_TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(QRD_ENGINE_SPEF)
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/grinnell_qrd.sdc
report_parasitic_annotation

# Report the whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat: %s %s setup %.3f" $mode $corner $setup]
puts [format "flat: %s %s hold %.3f" $mode $corner $hold]

# Report paths that cross a partition edge
set boundary {}
foreach engine $engines {
  lappend boundary {*}[get_pins $engine/*]
}
foreach delay {max min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "flat_timing: no $delay path crosses a partition edge" }
  set slack [get_property [lindex $paths 0] slack]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "flat: %s %s boundary %s %.3f" $mode $corner $check $slack]
}

# Report the paths across each engine's edge, one position at a time
foreach engine $engines {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $engine/*] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "flat_timing: no $delay path crosses the edge of $engine" }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "flat: %s %s %s %s %.3f" $mode $corner $engine $check [get_property [lindex $paths 0] slack]]
  }
}

# Keep the worst paths
set report $out/$mode-$corner.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $report
report_checks -through $boundary -path_delay max -group_path_count 5 -sort_by_slack >> $report
report_checks -through $boundary -path_delay min -group_path_count 5 -sort_by_slack >> $report
puts "flat: written to $report"
