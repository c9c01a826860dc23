source $::env(TOP_SCRIPTS)/balance.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl
write_balance 5_1_grt
