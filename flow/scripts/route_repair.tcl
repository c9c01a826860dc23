source $::env(FLOW_SCRIPTS)/back_end.tcl

# The flow's own repair after global routing would take any buffer for hold,
# so it is skipped (SKIP_INCREMENTAL_REPAIR) and done here as after the tree.
# port budgets from the tree on the global routes
constrain_on_estimate -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Ports in HOLD_PORT_MARGIN take their hold margin here, so that the global
# route's database, which the estimate times, holds their buffers. The
# constraints are then read again as written.
estimate_parasitics -global_routing
if {[info exists ::env(HOLD_PORT_MARGIN)]} {
  tighten_port_hold grt
}
repair_setup_then_hold $::env(GRT_SETUP_MARGIN) $::env(GRT_HOLD_MARGIN)
if {[info exists ::env(HOLD_PORT_MARGIN)]} {
  constrain_on_estimate -global_routing
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
source $::env(FLOW_SCRIPTS)/vt_cap.tcl

# The incremental updates leave a few gcell edges over capacity where the
# repair's cells crowd, which a full route clears.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# the kit has no antenna rules, so this is expected to find nothing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
write_figures 5_1_grt
write_guides $::env(RESULTS_DIR)/route.guide
