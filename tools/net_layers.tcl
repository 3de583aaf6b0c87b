# Layer range for a list of nets, with the router's own command
proc route_nets_on_layers { net_names layers } {
  set_net_routing -layers $layers $net_names
}
