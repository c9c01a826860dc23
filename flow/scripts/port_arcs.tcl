# Every data port gets a zero delay against each clock, and the clocks are
# asynchronous to each other, so that each port is timed against the clock of
# its own registers alone.
proc port_arc_constraints {clocks period slew load} {
  foreach clock $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
  }
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]

  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clocks [get_full_name $port]] < 0} {
      lappend data_inputs $port
    }
  }
  foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  return $data_inputs
}

# One line a port, clock and arc, in ps. For an input, setup is the period
# less the setup slack and hold the hold slack negated. For an output, the
# clock-to-output is the period less the setup slack, and the hold slack.
proc write_port_arcs {file clocks period data_inputs} {
  set lines {}
  foreach {ports kind} [list $data_inputs input [all_outputs] output] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach side {max min} {
        set option [expr {$kind eq "input" ? "-from" : "-to"}]
        foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_full_name [get_property $path endpoint_clock]]
          set slack [get_property $path slack]
          if {$kind eq "input"} {
            set arc [expr {$side eq "max" ? "setup" : "hold"}]
            set value [expr {$side eq "max" ? $period - $slack : -$slack}]
          } else {
            set arc [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
            set value [expr {$side eq "max" ? $period - $slack : $slack}]
          }
          lappend lines [format "%s %s %s %.2f" $name $clock $arc $value]
        }
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [lsort $lines] \n]
  close $channel
  return [llength $lines]
}
