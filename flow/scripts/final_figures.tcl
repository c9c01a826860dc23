source $::env(FLOW_SCRIPTS)/back_end.tcl

# The report timed the layout tool's own extraction, read once for all
# corners. The final figures and SPEF are sign-off's extraction, read for each.
source $::env(FLOW_SCRIPTS)/extraction.tcl
extract_as_signoff $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef

write_figures 6_final
