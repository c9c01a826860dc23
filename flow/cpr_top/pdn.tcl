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

# middles of the two partition rows, in database units
proc partition_row_middles {} {
  set middles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} continue
    set box [$inst getBBox]
    lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set middles [lsort -integer -unique $middles]
  if {[llength $middles] != 2} {
    error "partitions stand in [llength $middles] rows, planned 2"
  }
  return $middles
}

# Pitch and offset of horizontal straps whose ground and power pair is
# centred on the middle of each partition row. The drop check feeds a
# partition's current at the middle of each of its supply pins, so a pair
# there puts a via of each supply within half a pair of that point. The
# pitch is the nearest to the nominal one that fits a whole number of pitches
# between the rows' middles; the grid's first strap, ground, lies at the
# core's edge plus the offset.
proc aligned_straps {layer width spacing pitch} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [partition_row_middles] south north
  set pair [expr {round(($width + $spacing) * $dbu)}]
  set count [expr {round(($north - $south) / ($pitch * $dbu))}]
  set step [expr {($north - $south) / $count}]
  if {$step < 2 * $pair} {
    error "$layer straps at [expr {$step / double($dbu)}] um leave no room between pairs"
  }
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  set offset [expr {($south - $pair / 2 - $core_y) % $step}]
  puts [format "%s straps: pitch %.3f um, offset %.3f um, pairs centred on rows at %.3f and %.3f um (%.3f um off)" \
    $layer [expr {$step / double($dbu)}] [expr {$offset / double($dbu)}] [expr {$south / double($dbu)}] \
    [expr {$north / double($dbu)}] [expr {($north - $south - $count * $step) / double($dbu)}]]
  list [expr {$step / double($dbu)}] [expr {$offset / double($dbu)}]
}

set below [$second_layer getName]
foreach strap $::env(PDN_STRAPS) {
  lassign $strap layer width spacing pitch
  if {$layer in $::env(PDN_PIN_LAYERS) && abs($::env(BUMP_PITCH) / $pitch - round($::env(BUMP_PITCH) / $pitch)) > 1e-6} {
    error "$layer straps at $pitch um do not divide the bump pitch of $::env(BUMP_PITCH) um"
  }
  if {$layer in $::env(PDN_ALIGN_LAYERS)} {
    lassign [aligned_straps $layer $width $spacing $pitch] pitch offset
    set order [list -starts_with GROUND]
  } else {
    set offset [expr {$pitch / 2}]
    set order {}
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset {*}$order -extend_to_boundary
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
