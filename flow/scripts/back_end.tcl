# Setup is repaired with every cell that the lists allow, hold with the
# generated hold cells alone: the other buffers are barred for those calls.
# Port paths fit hold and setup only narrowly, so hold is first met at 0 and
# may take setup slack, which setup repair then wins back by sizing.
#
# The stage's margins, set from the slack that later stages lost against
# sign-off (correlation record), are kept on every path, port paths
# included: sign-off times the partition's inputs against a least input delay
# of 0, and routing took 2.2 ps from scan_in paths that had been repaired to 0
# alone (run r07).
proc repair_setup_then_hold {setup_margin hold_margin} {
  set channel [open $::env(HOLD_CELLS_FILE)]
  set hold_cells [split [string trim [read $channel]] \n]
  close $channel
  set buffers [get_lib_cells -filter "is_buffer == 1" */*]
  set barred {}
  foreach cell $buffers {
    if {[get_name $cell] in $hold_cells || [get_property $cell dont_use]} continue
    lappend barred $cell
  }
  if {[llength $barred] == [llength $buffers]} {
    error "no hold cell of $::env(HOLD_CELLS_FILE) is a usable buffer"
  }

  repair_timing_helper -setup -setup_margin $setup_margin
  set_dont_use $barred
  repair_timing_helper -hold -hold_margin 0 -allow_setup_violations
  unset_dont_use $barred
  repair_timing_helper -setup -setup_margin $setup_margin

  set_dont_use $barred
  repair_timing_helper -hold -hold_margin $hold_margin
  unset_dont_use $barred
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up as they are read, so they are read on the
# stage's estimated wires, as sign-off reads them on its extraction.
proc constrain_on_estimate {kind} {
  estimate_parasitics $kind
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics $kind
}

# Ports in HOLD_PORT_MARGIN ({ports clock ps}) take their hold that much past
# the budget until the constraints are read again. The budget's least input
# delay is 0, so the margin stands in its place.
proc tighten_port_hold {stage} {
  lassign $::env(HOLD_PORT_MARGIN) margin_ports margin_clock margin
  set ports [get_ports $margin_ports]
  if {[llength $ports] == 0} {
    error "HOLD_PORT_MARGIN: no port matches $margin_ports"
  }
  set_input_delay {*}[at_mean_arrival $margin_clock] -min [expr {-$margin}] $ports
  puts "$stage: [llength $ports] ports repaired for hold $margin ps past their budget"
}

# Slack, clock tree and cell figures of a stage, at every corner, into
# REPORTS_DIR/STAGE_figures.rpt and the log.
proc write_figures {stage} {
  set lines {}
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%s %s %s: worst slack %.2f ps, tns %.2f ps" $stage [$scene name] $check $worst $total]
    }
  }

  foreach scene [sta::scenes] {
    with_output_to_variable skew {report_clock_skew -setup -scenes $scene -digits 2}
    with_output_to_variable hold_skew {report_clock_skew -hold -scenes $scene -digits 2}
    with_output_to_variable latency {report_clock_latency -scenes $scene -digits 2}
    lappend lines "$stage [$scene name] clock:" [string trim $skew] [string trim $hold_skew] [string trim $latency]
  }

  # cells: logic is the kit's CORE class, without taps, ties, fill and macros
  source $::env(SLVT_CAP_FILE)
  set block [ord::get_db_block]
  set fast_tag $::slvt_fast_tag
  set logic 0
  set fast 0
  set hold 0
  set clock 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr logic
    if {[string match "*_$fast_tag" [$master getName]]} {
      incr fast
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock
        break
      }
    }
  }
  with_output_to_variable area {report_design_area}
  lappend lines [format "%s cells: %d logic, %d clock tree, %d hold buffers, SLVT %d (%.1f%%, cap %.0f%%)" \
    $stage $logic $clock $hold $fast [expr {100.0 * $fast / $logic}] [expr {100.0 * $::slvt_share_limit}]] \
    "$stage [string trim $area]"

  set channel [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
