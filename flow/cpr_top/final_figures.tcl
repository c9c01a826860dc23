source $::env(FLOW_SCRIPTS)/back_end.tcl
source $::env(TOP_SCRIPTS)/balance.tcl

# The report reads the extracted parasitics once for all corners. Here each
# corner reads them on its own, as sign-off does, after the constraints,
# which take the port budgets from the routed tree.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

write_figures 6_final
write_balance 6_final
