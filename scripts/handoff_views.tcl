# Hand-off netlists and constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set out $::env(QRD_HANDOFF_OUT)
file mkdir $out

# Load the final layout and the slow corner's parasitics
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/${design}_slow.spef

# Write both netlists
# The plain netlist leaves out only the cells without a signal pin (fill and
# taps), so that it keeps the antenna diodes that the SPEF names. Fill cells
# hold no devices, so the power-aware netlist leaves out only those.
if {[info exists ::env(QRD_HANDOFF_NETLISTS)]} {
  set fill {}
  set bare {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend bare [$master getName] }
      if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} { lappend fill [$master getName] }
    }
  }
  write_verilog -remove_cells $bare $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/$design.pg.v
  puts "handoff: wrote $design.v without [llength $bare] masters and $design.pg.v without [llength $fill]"
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "handoff: wrote $design.lef"
}

# Write the constraints of the mode
# The SDC is read with the tree built and after the SPEF, so that every port
# budget names the register at the mean clock arrival of the final tree.
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
write_sdc -no_timestamp $out/$design.$mode.sdc
puts "handoff: wrote $design.$mode.sdc"
