# The flow's technology settings with the per-layer values fitted to the
# extraction in place of the platform's, for the correlation record's second
# attempt (runs/correlation.rst). Only a run that names it uses it:
#   make final-partition PARTITION_BUILD=<folder> LAYER_PARASITICS_FILE=<this file>
# Apart from the first line below, it is technology.tcl.

# per-layer values fitted to the extraction (runs/correlation.rst)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# The platform takes clock wires at 51 ohm/um, an average over all layers.
# The tree is routed on the upper layers of the level, so it is estimated on them.
set tech [ord::get_db_tech]
set clock_layers {}
lassign $::env(CLOCK_WIRE_LAYERS) lowest highest
set first [[$tech findLayer $lowest] getRoutingLevel]
set last [[$tech findLayer $highest] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first && $level <= $last} {
    lappend clock_layers [$layer getName]
  }
}
set_wire_rc -clock -layers $clock_layers
