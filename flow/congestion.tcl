# Congestion map of a placed layout, from its DEF: a fresh global route over
# the flow's layers, drawn as a heat map

source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_def $::env(IMAGE_DEF)

# The heat map takes its data only from a route made after the viewer has
# started, so a first small picture starts it.
save_image -width 50 $::env(IMAGE_OUT)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
global_route -allow_congestion
gui::set_heatmap Routing rebuild

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
