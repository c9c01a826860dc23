source $::env(FLOW_SCRIPTS)/port_registers.tcl
source $::env(FLOW_SCRIPTS)/cts_prepare.tcl
