# Timing repair after the clock tree

# Read the SDC again with the tree built, so that port budgets count from the
# mean clock arrival, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
estimate_parasitics -placement
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
