# A partition's registers are clocked at the arrival on its clk_core pin plus
# the tree inside it, which its view gives as min and max clock tree paths
# against the slew at the pin. write_balance sets that against the mean
# clock arrival at the top's own registers, corner by corner, into
# REPORTS_DIR/STAGE_balance.rpt and the log.

# {min max} of the rising clock tree paths of a view's clock pin at a slew
proc view_tree_latency {file pin slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file: no pin $pin"
  }
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "$file: no $kind arc on $pin"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$file: no template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
    set x0 [lindex $slews $i]
    set x1 [lindex $slews $i+1]
    set y0 [lindex $delays $i]
    set y1 [lindex $delays $i+1]
    lappend latency [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $latency
}

# rising clock arrival at a pin, midway between early and late, and its slew
proc pin_clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

proc pin_clock_slew {pin scene} {
  with_output_to_variable text {report_slews -scene $scene -digits 3 $pin}
  if {![regexp {\^\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no slew at [get_full_name $pin] in $scene"
  }
  expr {max($early, $late)}
}

# rising clock arrivals at the top's own edge-triggered registers
proc register_arrivals {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [pin_clock_arrival $pin $clock $scene]
  }
  return $arrivals
}

proc write_balance {stage} {
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock {clk_core clk_fabric} {
      set arrivals [register_arrivals $clock $scene]
      lappend lines [format "%s %s %s: %d top registers at %.1f to %.1f ps, %.1f on average (the port budgets' %.1f)" \
        $stage $corner $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [mean_clock_arrival $clock $corner]]
    }

    set clock clk_core
    set mean [mean_clock_arrival $clock $corner]
    set view $::env(PARTITION_VIEWS)/$::env(PARTITION_CELL)_$corner.lib
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION_CELL)" *] -filter "name == $clock"] {
      set arrival [pin_clock_arrival $pin $clock $scene]
      set slew [pin_clock_slew $pin $scene]
      lassign [view_tree_latency $view [get_name $pin] $slew] inner_min inner_max
      set inside [expr {$arrival + ($inner_min + $inner_max) / 2}]
      lappend lines [format "%s %s %s: pin %.1f ps (slew %.1f), inside %.1f to %.1f, registers %.1f to %.1f, midway %+.1f ps from the top's mean" \
        $stage $corner [get_full_name $pin] $arrival $slew $inner_min $inner_max \
        [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}] [expr {$inside - $mean}]]
    }

    # skew between registers joined by paths, the partitions' own registers included
    with_output_to_variable skew {report_clock_skew -setup -clocks $clock -scenes $scene -include_internal_latency -digits 2}
    with_output_to_variable hold_skew {report_clock_skew -hold -clocks $clock -scenes $scene -include_internal_latency -digits 2}
    lappend lines "$stage $corner skew with the partitions' inner trees:" [string trim $skew] [string trim $hold_skew]
  }

  set channel [open $::env(REPORTS_DIR)/${stage}_balance.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
