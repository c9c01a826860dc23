source $::env(TOP_SCRIPTS)/balance.tcl

# port budgets from the tree as it stands now
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/route_repair.tcl
write_balance 5_1_grt
