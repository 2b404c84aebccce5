# Timing repair after the clock tree

# Read the SDC again with the tree built, so that port budgets count from the
# mean clock arrival, then repair and legalize.
set ::clock_tree_built 1

# Drive the tree from a clock buffer at the clock port. The port's own driver
# would otherwise charge the whole trunk, 2.6 ns at the slow corner on the top.
if {[info exists ::env(QRD_CLOCK_PORT_BUFFER)]} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set box [[$block findBTerm clk] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  set x [expr {min(max($x, [$core xMin] / $micron + 5.0), [$core xMax] / $micron - 5.0)}]
  set y [expr {min(max($y, [$core yMin] / $micron + 5.0), [$core yMax] / $micron - 5.0)}]
  insert_buffer -buffer_cell $::env(QRD_CLOCK_PORT_BUFFER) -net [get_nets clk] -location [list $x $y] \
    -buffer_name clk_port_buffer -net_name clk_root
}

# Let the level align its own clock branches with the tree just built
if {[info commands ::clock_tree::align] ne ""} { ::clock_tree::align }

read_sdc $::env(QRD_SDC)
estimate_parasitics -placement
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
