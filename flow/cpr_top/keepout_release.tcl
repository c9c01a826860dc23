source $::env(TOP_SCRIPTS)/die_plan.tcl

# Only the keep-out's own blockages stay; the wider ones held the grid back.
lassign [dict get [plan_geometry] keepout] x1 y1 x2 y2
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] != $x1 || [$box yMin] != $y1 || [$box xMax] != $x2 || [$box yMax] != $y2} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
puts "keep-out: $released blockages of the grid step released"
