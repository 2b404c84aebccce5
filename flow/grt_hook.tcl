# Global route hook

source $::env(QRD_ROOT)/flow/place_hook.tcl

# Reserve more of the lower layers for pin access. The placer reads the
# adjustments of the floorplan, so they are set only here, where they leave it
# alone.
foreach {layer adjustment} $::env(QRD_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the clock tree's non-default rules off. With them, the incremental
# routing inside repair stopped on a heap underflow (GRT-0183) in a clock net.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
