# The top's geometry follows from the partition's outline and the two channel
# widths, which the outline step works out and keeps in the block as the
# property die_plan. Every figure here is in database units.

proc plan_dbu {} {
  [ord::get_db_tech] getDbUnitsPerMicron
}

proc plan_microns {value} {
  expr {$value / double([plan_dbu])}
}

proc partition_master {} {
  set master [[ord::get_db] findMaster $::env(PARTITION_CELL)]
  if {$master eq "NULL"} {
    error "no master $::env(PARTITION_CELL): its abstract is not read"
  }
  return $master
}

proc plan_site {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $::env(PLACE_SITE)"
}

# The flow drops the floorplan's settings in later stages, so the halo is
# kept in the plan once the outline is made.
proc plan_halo {} {
  if {[odb::dbStringProperty_find [ord::get_db_block] die_plan] ne "NULL"} {
    return [list [plan_value halo_x] [plan_value halo_y]]
  }
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  list [expr {round($halo_x * [plan_dbu])}] [expr {round($halo_y * [plan_dbu])}]
}

# partition instances by polarization and index, as in u_part_x2
proc plan_partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} continue
    if {![regexp {^u_part_([xy])([0-3])$} [$inst getName] -> polarization index]} {
      error "partition [$inst getName] is not named u_part_<x|y><0..3>"
    }
    lappend found [list $inst $polarization $index]
  }
  if {[llength $found] != 8} {
    error "[llength $found] partitions, planned 8"
  }
  return $found
}

proc plan_store {values} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block die_plan]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block die_plan $values
}

proc plan_value {key} {
  set property [odb::dbStringProperty_find [ord::get_db_block] die_plan]
  if {$property eq "NULL"} {
    error "the block has no die plan: the outline step did not run"
  }
  dict get [$property getValue] $key
}

# Boxes are lists {x1 y1 x2 y2}. Columns count from the west, rows are
# north and south.
proc plan_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set master [partition_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set mid [plan_value mid]
  set side [plan_value side]
  lassign [plan_halo] halo_x halo_y

  set die_width [$die dx]
  set die_height [$die dy]
  set keepout_x [expr {[$die xMin] + $die_width * 3 / 4}]
  set keepout_y [expr {[$die yMin] + $die_height * 2 / 3}]

  # the columns end at the west three quarters, the rows fill the core's height
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    lappend columns [expr {$keepout_x - (4 - $column) * $width - (3 - $column) * $side}]
  }
  set south [$core yMin]
  set north [expr {$south + $height + $mid}]

  dict create \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    keepout [list $keepout_x $keepout_y [$die xMax] [$die yMax]] \
    strip [list [$core xMin] [$core yMin] [expr {[lindex $columns 0] - $halo_x}] [$core yMax]] \
    channel [list [lindex $columns 0] [expr {$south + $height + $halo_y}] $keepout_x [expr {$north - $halo_y}]] \
    east [list [expr {$keepout_x + $halo_x}] [$core yMin] [$core xMax] $keepout_y] \
    columns $columns south $south north $north width $width height $height mid $mid side $side
}
