source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_LAYERS_DB)

# The global-route estimate is linear in each layer's capacitance. With
# 1 fF/um on one layer and none on the others, a net's wire capacitance is
# the length of its estimated wire on that layer, as the estimate counts it.
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set scene [sta::cmd_scene]

foreach measured $layers {
  foreach layer $layers {
    set cap [expr {$layer eq $measured ? 1.0 : 0.0}]
    set_layer_rc -layer $layer -capacitance [sta::capacitance_sta_ui [expr {$cap * 1e-15}]] -resistance 0
  }
  estimate_parasitics -global_routing
  foreach net [get_nets *] {
    set name [[sta::sta_to_db_net $net] getName]
    set length($measured,$name) [expr {[$net wire_capacitance $scene max] / 1e-15}]
  }
}

# the estimate with the flow's own values, and with fitted ones where given
foreach layer $layers {
  set_layer_rc -layer $layer -capacitance 0 -resistance 0
}
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty ROUTE_LAYERS_RC]} {
  source $::env(ROUTE_LAYERS_RC)
}
estimate_parasitics -global_routing
foreach net [get_nets *] {
  set estimate([[sta::sta_to_db_net $net] getName]) [expr {[$net wire_capacitance $scene max] / 1e-15}]
}

set channel [open $::env(ROUTE_LAYERS_FILE).new w]
puts $channel [join [concat net type pins [lmap layer $layers {string cat $layer _um}] estimate_ff] \t]
set nets 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set row [list $name $type [llength [$net getITerms]]]
  set total 0.0
  foreach layer $layers {
    set value $length($layer,$name)
    lappend row [format %.4f $value]
    set total [expr {$total + $value}]
  }
  if {$total > 0} {
    incr nets
  }
  lappend row [format %.6f $estimate($name)]
  puts $channel [join $row \t]
}
close $channel
if {$nets == 0} {
  error "no net of $::env(ROUTE_LAYERS_DB) has a global route"
}
puts "global-route lengths of $nets nets written"
file rename -force $::env(ROUTE_LAYERS_FILE).new $::env(ROUTE_LAYERS_FILE)
