# per-layer values of the level, fitted to sign-off's extraction (correlation record)
source $::env(LAYER_RC_FILE)

# The clock tree is routed on the upper layers of the level, so it is
# estimated on them.
set tech [ord::get_db_tech]
set clock_layers {}
lassign $::env(CLOCK_WIRE_LAYERS) lowest highest
set first [[$tech findLayer $lowest] getRoutingLevel]
set last [[$tech findLayer $highest] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= $first && [$layer getRoutingLevel] <= $last} {
    lappend clock_layers [$layer getName]
  }
}
set_wire_rc -clock -layers $clock_layers
