# Global-route capacity by layer. The detailed router puts more wire on M2 and
# less on M4 than the global route would at the platform's even adjustment,
# and the per-layer estimate follows the global route, so the adjustments are
# set from the ratio of routed to global-route length on each layer
# (correlation record).
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
