# Timing view and abstract

# Write one corner's timing view in a session of its own, since a session
# with several corners gives every view the slow clock-to-output. The SDC is
# read without drivers, which write_timing_model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set source $::env(QRD_ABSTRACT_SOURCE)
set out $::env(QRD_ABSTRACT_OUT)
file mkdir $out

read_db $::env(RESULTS_DIR)/$source.odb
set ::env(QRD_NO_DRIVERS) 1
if {[string match {[456]_*} $source]} { set ::clock_tree_built 1 }
read_sdc $::env(QRD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Take the corner from the environment only here, since the top's SDC sets a
# variable of the same name.
set view $::env(CORNERS)
write_timing_model -scene $view -library_name ${design}_$view $out/${design}_$view.lib
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "abstract: wrote ${design}_$view.lib and $design.lef from $source"

# List the input pins with a diode inside, for the abstract's antenna areas
set diode_area 0.4347
set handle [open $out/$design.diodes w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr count }
  }
  if {$count} { puts $handle [format "%s %.4f" [$bterm getName] [expr {$count * $diode_area}]] }
}
close $handle
