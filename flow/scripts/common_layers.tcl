# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cell pin access and crowds first, so global routing
# leaves most of it to the detailed router. Metal3 keeps more where no
# Metal5 takes the long horizontal wires.
set_global_routing_layer_adjustment Metal2 0.65
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
} else {
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15
}
