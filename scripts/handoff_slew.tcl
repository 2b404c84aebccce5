# Port slews under the level's drivers

# List the slew that the constraints' driving cells give every input at one
# corner, so that the timing models can be written at those slews without
# counting the drivers' own delay into their arcs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set view $::env(CORNERS)
set out $::env(QRD_HANDOFF_OUT)

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/${design}_$view.spef
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)

file mkdir $::env(QRD_SLEWS)
set handle [open $::env(QRD_SLEWS)/${design}_$view.slews w]
set count 0
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  puts $handle [format "%s %.5f %.5f" [get_full_name $port] [get_property $port slew_max_rise] \
    [get_property $port slew_max_fall]]
  incr count
}
close $handle
puts "handoff: listed the slews of $count inputs at $view"
