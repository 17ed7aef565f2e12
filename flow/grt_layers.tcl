# ROUTING LAYERS AND TRACK RESERVES
# Global routing takes its layers and the share of each layer's tracks that it leaves to the detailed router from here, not from the floorplan step, so that a level can set them per layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer reserve} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $reserve
}
