# Layer range of some nets, which global and detailed routing and the
# repairs keep to as far as they can
proc hold_net_layers {nets range} {
  set_net_routing -layers $range $nets
}
