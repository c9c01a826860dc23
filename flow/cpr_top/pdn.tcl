add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rail width from the supply pin of the tap cell
set tech [ord::get_db_tech]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set rail_box [lindex [[lindex [[$tap findMTerm VDD] getMPins] 0] getGeometry] 0]
set rail_layer [$rail_box getTechLayer]
set rail_width [expr {[$rail_box getDY] / double([$tech getDbUnitsPerMicron])}]
set second_layer [$tech findRoutingLayer [expr {[$rail_layer getRoutingLevel] + 1}]]

# cut pitch of the vias onto a layer, where the kit's rules need a wider one
proc cut_pitch {layer} {
  foreach {name pitch} $::env(PDN_CUT_PITCH) {
    if {$name eq $layer} {
      return [list -cut_pitch $pitch]
    }
  }
  return {}
}

# rails in the rows of the top's own regions, straps up to the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer [$rail_layer getName] -width $rail_width -followpins
add_pdn_stripe -grid core -layer [$second_layer getName] -width $rail_width -followpins
add_pdn_connect -grid core -layers [list [$rail_layer getName] [$second_layer getName]]

set below [$second_layer getName]
foreach strap $::env(PDN_STRAPS) {
  lassign $strap layer width spacing pitch
  if {$layer in $::env(PDN_PIN_LAYERS) && abs($::env(BUMP_PITCH) / $pitch - round($::env(BUMP_PITCH) / $pitch)) > 1e-6} {
    error "$layer straps at $pitch um do not divide the bump pitch of $::env(BUMP_PITCH) um"
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 2}] -extend_to_boundary
  add_pdn_connect -grid core -layers [list $below $layer] {*}[cut_pitch $layer]
  set below $layer
}

# Below the mesh the straps stop a halo short of the keep-out, so that no
# strap end reaches into it. The wider blockages hold for the grid alone and
# go after it (keepout_release.tcl).
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$tech getDbUnitsPerMicron])}]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  odb::dbObstruction_create [ord::get_db_block] [$box getTechLayer] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMax]
}

# The partitions' supply pins are straps on their top layer, which the
# top's straps above cross.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_CELL) -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers $::env(PDN_MACRO_CONNECT) {*}[cut_pitch [lindex $::env(PDN_MACRO_CONNECT) 1]]
