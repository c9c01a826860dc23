source $::env(FLOW_SCRIPTS)/back_end.tcl
source $::env(TOP_SCRIPTS)/balance.tcl

# port budgets from the built tree
# The flow drops SDC_FILE before this step, so the constraints come in as
# TREE_SDC_FILE.
constrain_on_estimate -placement
write_balance 4_cts_tree

# repair at both corners, then legal places and the SLVT cap
repair_setup_then_hold $::env(CTS_SETUP_MARGIN) $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
global_connect

estimate_parasitics -placement
write_figures 4_cts
write_balance 4_cts
