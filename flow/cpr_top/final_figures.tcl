source $::env(FLOW_SCRIPTS)/back_end.tcl
source $::env(TOP_SCRIPTS)/balance.tcl

# The report timed the layout tool's own extraction, read once for all
# corners. Here sign-off's extraction is read for each corner, and the
# constraints, which take the port budgets from the routed tree, on it.
source $::env(FLOW_SCRIPTS)/extraction.tcl
extract_as_signoff $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef
constrain_on_extraction $::env(RESULTS_DIR)/6_final.spef

write_figures 6_final
write_balance 6_final
