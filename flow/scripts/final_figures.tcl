source $::env(FLOW_SCRIPTS)/back_end.tcl
write_figures 6_final
