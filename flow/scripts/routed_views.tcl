# One corner a session: with several loaded, every timing view would take
# the slow corner's clock-to-output.
if {[info exists ::env(VIEW_LIB)]} {
  if {[llength $::env(VIEW_LIB_FILES)] == 0} {
    error "no libraries for the $::env(VIEW_CORNER) view"
  }
  foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(VIEW_ODB)

# layout view
# Every layer that the routing uses is closed over the die, the pins apart.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# timing view, from the extracted routing and the built tree
# The constraints carry no driving cell, which the model would add into every
# arc from the clock port.
if {[info exists ::env(VIEW_LIB)]} {
  if {[info exists ::env(VIEW_TOOL_SETTINGS_TCL)]} {
    source $::env(VIEW_TOOL_SETTINGS_TCL)
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  report_checks -path_delay min_max -format end -group_path_count 5
  report_clock_latency -digits 2
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
}
