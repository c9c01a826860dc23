source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# layout: the flow's own database, or a DEF for a session of another timer
if {[env_var_exists_and_non_empty SLACK_DEF]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $::env(SLACK_DEF)
} else {
  read_db $::env(SLACK_DB)
}

# parasitics
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty SLACK_LAYER_RC]} {
  source $::env(SLACK_LAYER_RC)
}
proc read_parasitics {} {
  switch -- $::env(SLACK_PARASITICS) {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    default {
      read_spef $::env(SLACK_PARASITICS)
    }
  }
}
read_parasitics

# constraints as the stage read them
# After the tree the port budgets count from the mean clock arrival, which
# the constraints find only with clock_tree_built set, and on the parasitics
# read before them, as sign-off reads them. The parasitics are read again
# after, since the timer keeps the reduced nets of the first reading once
# the constraints have asked for an arrival.
if {$::env(SLACK_CLOCKS) ni {ideal propagated}} {
  error "SLACK_CLOCKS is $::env(SLACK_CLOCKS), not ideal or propagated"
}
set propagated [expr {$::env(SLACK_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# the worst path to every endpoint, each check and scene
# A stage without a single constrained endpoint is an error, never an empty table.
set channel [open $::env(SLACK_FILE).new w]
puts $channel "check\tscene\tendpoint\tslack_ps\tstartpoint"
foreach scene [sta::scenes] {
  # the flow's tool lists scene objects, openroad their names
  if {[catch {$scene name} scene_name]} {
    set scene_name $scene
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no constrained endpoint for $check in scene $scene_name"
    }
    foreach end $ends {
      puts $channel [format "%s\t%s\t%s\t%.3f\t%s" $check $scene_name [get_full_name [$end pin]] \
        [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]]]
    }
    puts "$check $scene_name: [llength $ends] endpoints"
  }
}
close $channel
file rename -force $::env(SLACK_FILE).new $::env(SLACK_FILE)
