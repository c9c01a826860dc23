if {[info exists ::env(ABSTRACT_LIB)]} {
  if {[llength $::env(ABSTRACT_LIB_FILES)] == 0} {
    error "no libraries for the $::env(ABSTRACT_CORNER) view"
  }
  foreach library $::env(ABSTRACT_LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]

# layout view
# Every routing layer of the block is closed over its whole outline, as the
# routed block will use them all; a placed block alone leaves some open.
if {[info exists ::env(ABSTRACT_LEF)]} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set die [$block getDieArea]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# timing view, one corner a session
# The constraints carry no driving cell, which the model would add into
# every arc from the clock port.
if {[info exists ::env(ABSTRACT_LIB)]} {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  report_checks -path_delay max -format end -group_path_count 5
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
}
