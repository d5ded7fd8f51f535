# ----------------------------------------------------------------------------
# grt_layers.tcl      Global-route layer adjustments, before global routing
# ----------------------------------------------------------------------------
# Sources flow/grt_setup.tcl, then reserves more of the lower layers' tracks
# in global routing, so that wires climb to M4 to M7, which run r2's global
# route left at 46%, 20%, 35% and 2% of their resources while M2 was at 56%.
# Detailed routing of r2 ended its first pass with 51,600 violations, most on
# M2 (eolKeepOut, shorts, end of line), where pin access and the local wires
# meet (runs/r2_route.rst). The stock setting is 0.25 on every layer.

source flow/grt_setup.tcl

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 971 "Global-route layer adjustments: $::env(GRT_LAYER_ADJUSTMENTS)"
