# Global route hook

source $::env(QRD_ROOT)/flow/place_hook.tcl

# Reserve more of the lower layers for pin access. The placer reads the
# adjustments of the floorplan, so they are set only here, where they leave it
# alone.
foreach {layer adjustment} $::env(QRD_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
