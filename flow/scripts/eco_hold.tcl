source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_in.odb 5_0_eco_in.sdc
source $::env(FLOW_SCRIPTS)/back_end.tcl

# slack from the extracted wires, port budgets from the routed tree on them
# Extraction reaches the timer only through a SPEF, read for each corner.
source $::env(FLOW_SCRIPTS)/extraction.tcl
extract_and_read 5_0_eco_in
constrain_on_extraction $::env(RESULTS_DIR)/5_0_eco_in.spef
write_figures eco_before

# Ports in HOLD_PORT_MARGIN take their hold past the budget again, for the
# ECO alone.
if {[info exists ::env(HOLD_PORT_MARGIN)]} {
  tighten_port_hold eco
}

# cells and places before the change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold is repaired with the hold cells alone, to the ECO's own margin, which
# covers the gap between the router's extraction and sign-off's. Setup keeps
# what it has: no hold fix may take setup slack.
set channel [open $::env(HOLD_CELLS_FILE)]
set hold_cells [split [string trim [read $channel]] \n]
close $channel
set barred {}
foreach cell [get_lib_cells -filter "is_buffer == 1" */*] {
  if {[get_name $cell] ni $hold_cells && ![get_property $cell dont_use]} {
    lappend barred $cell
  }
}

remove_fillers
global_route -start_incremental
set_dont_use $barred
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose {*}[env_var_or_empty ECO_HOLD_REPAIR_OPTIONS]
unset_dont_use $barred

source $::env(FLOW_SCRIPTS)/eco_trim.tcl
set ::eco_buffers 0
eco_trim $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) [lindex $hold_cells 0]

# New and resized cells find places among the others, which stay put.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The constraints are read again on the new extraction and written as read,
# for the final stage.
extract_and_read 5_4_eco
constrain_on_extraction $::env(RESULTS_DIR)/5_4_eco.spef
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
if {[info exists ::env(HOLD_PORT_MARGIN)]} {
  tighten_port_hold eco
}
eco_flavour_trim $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
write_figures eco_after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
