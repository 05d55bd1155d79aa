set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# a level's own steps before the global route
if {[info exists ::env(LEVEL_ROUTE_TCL)] && $::env(LEVEL_ROUTE_TCL) != ""} {
  source $::env(LEVEL_ROUTE_TCL)
}
