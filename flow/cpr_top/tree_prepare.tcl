# the layout tool's own settings for the top, which the database keeps
source $::env(TOOL_SETTINGS_TCL)

source $::env(FLOW_SCRIPTS)/port_registers.tcl
