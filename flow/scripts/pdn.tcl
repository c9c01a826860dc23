add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rail width from the supply pin of the tap cell
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set rail_box [lindex [[lindex [[$tap findMTerm VDD] getMPins] 0] getGeometry] 0]
set rail_layer [$rail_box getTechLayer]
set rail_width [expr {[$rail_box getDY] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set second_layer [[ord::get_db_tech] findRoutingLayer [expr {[$rail_layer getRoutingLevel] + 1}]]

# rails doubled on the layer above, as the kit's own grids do
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer [$rail_layer getName] -width $rail_width -followpins
add_pdn_stripe -grid core -layer [$second_layer getName] -width $rail_width -followpins
add_pdn_connect -grid core -layers [list [$rail_layer getName] [$second_layer getName]]

# straps: layer, width, spacing between the nets, pitch of the pair
set below [$second_layer getName]
foreach strap $::env(PDN_STRAPS) {
  lassign $strap layer width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 2}]
  add_pdn_connect -grid core -layers [list $below $layer]
  set below $layer
}

# Macros join the straps above them from their own supply pins.
set macro_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
if {[llength $macro_cells] > 0} {
  define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_connect -grid macros -layers $::env(PDN_MACRO_CONNECT)
}
