# -----------------------------------------------------------------------------
# global_route.tcl: fences opened and clock layers set before routing
# -----------------------------------------------------------------------------
source flow/gadwall_channel/open_fences.tcl

# Clock layers
# Clock nets are kept on the upper layers that the tree's estimates price
# them at, so that the balance made after the tree holds once routed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join $::env(CLOCK_ROUTING_LAYERS) -]
