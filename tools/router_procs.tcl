# laypnr's own routing options, for the metal-only ECO route in flow/eco.tcl

# layer range of a list of nets, which the global and detailed routers keep to
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# detailed route in which the held nets are routed first and give way last, so that wires
# already on them stay where they are
proc detailed_route_holding {held_nets args} {
  detailed_route {*}$args -first_nets $held_nets
}
