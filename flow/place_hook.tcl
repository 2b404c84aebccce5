# Placement hook

# Connect the supplies of cells that the last step added, such as port and
# repair buffers, since the flow runs global_connect only at the end.
global_connect

# Keep a site free on each side of conb_1, which breaks npc.2 beside some cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Free the placement seeds
foreach inst [[ord::get_db_block] getInsts] {
  set seed [odb::dbBoolProperty_find $inst qrd_seed]
  if {$seed eq "NULL"} continue
  $inst setPlacementStatus PLACED
  odb::dbProperty_destroy $seed
}
