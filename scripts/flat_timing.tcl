proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

# a command's report as text, also printed
proc captured {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    return -options $options $result
  }
  return $text
}

proc stamp {step} {
  puts "flat timing: $step done at [expr {[clock seconds] - $::started}] s"
}

proc warnings {text} {
  lsearch -all -inline -regexp [split $text \n] {^Warning}
}

proc level {pin instances} {
  set name [get_full_name $pin]
  foreach instance $instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

set started [clock seconds]
set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set liberty [setting FLAT_LIBERTY]
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_SPEF]
set block_spef [setting FLAT_BLOCK_SPEF none]
set constraints [setting FLAT_SDC]
set typical_only [setting FLAT_TYPICAL_ONLY none]
set unconstrained_limit [setting FLAT_UNCONSTRAINED_LIMIT 0]
set path_count [setting FLAT_PATHS 10]
set problems {}

set inputs [concat $liberty $netlists $top_spef $constraints]
if {$block_spef ne "none"} {
  lappend inputs $block_spef
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}
file mkdir $out

# libraries
foreach library $liberty {
  read_liberty $library
}

stamp "libraries"

# netlists
# Without black boxes the link leaves a missing module out and only warns, so
# every warning of the link fails the run.
foreach netlist $netlists {
  read_verilog $netlist
}
set text [captured {link_design -no_black_boxes $top}]
foreach line [warnings $text] {
  lappend problems "link: $line"
}

stamp "link"

# block instances, by their cell
set instances {}
foreach instance [get_cells -hierarchical -filter "ref_name == $block"] {
  lappend instances [get_full_name $instance]
}
set instances [lsort $instances]
if {![llength $instances]} {
  error "flat timing: $top has no instance of $block"
}
set hierarchical 0
foreach instance $instances {
  if {[get_property [get_cells $instance] is_hierarchical]} {
    incr hierarchical
  }
}
if {$hierarchical == 0 && $block_spef ne "none"} {
  error "flat timing: $block is a library cell here, so its parasitics can't be read"
}
if {$hierarchical > 0 && $block_spef eq "none"} {
  error "flat timing: $block comes from a netlist but has no parasitics"
}
if {$hierarchical > 0 && $hierarchical < [llength $instances]} {
  error "flat timing: $block is a netlist in $hierarchical of [llength $instances] instances"
}
puts "flat timing: [llength $instances] instances of $block ([expr {$hierarchical ? {netlist} : {library view}}]): $instances"

# parasitics
# The top's file goes first. Read after the blocks' files, it would replace
# the nets that cross into a block, and drop what these add inside it.
set text [captured {read_spef $top_spef}]
foreach line [warnings $text] {
  lappend problems "top parasitics: $line"
}
if {$block_spef ne "none"} {
  foreach instance $instances {
    set text [captured {read_spef -path $instance $block_spef}]
    foreach line [warnings $text] {
      lappend problems "$instance parasitics: $line"
    }
  }
}

stamp "parasitics"

# A driver without parasitics fails unless it has no net or its net no other
# pin: the extraction leaves out a dangling output (an adder's unused carry,
# an unread SRAM bit), which adds no delay.
set text [captured {report_parasitic_annotation -report_unannotated}]
set unannotated -1
set partial -1
set dangling 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins $name]
    set net [get_nets -quiet -of_objects $driver]
    set others 0
    if {$net ni {"" NULL}} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others == 0} {
      incr dangling
    }
  } elseif {$section eq "partial" && [regexp {^  ?\S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "flat timing: unparsed line of the parasitics report: $line"
  }
}
if {$unannotated < 0 || $partial < 0} {
  error "flat timing: no annotation counts in the parasitics report"
}
set unannotated [expr {$unannotated - $dangling}]
if {$unannotated > 0 || $partial > 0} {
  lappend problems "parasitics: $unannotated loaded drivers unannotated, $partial partly annotated"
}

stamp "annotation check"

# The block's constraints derate its typical-only SRAM by 10%. The top's
# constraints see no SRAM, so the flat run sets the same derate, ahead of them
# so that the port budgets are measured with it.
if {$typical_only ne "none"} {
  foreach name $typical_only {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
      error "flat timing: no library cell $name"
    }
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# constraints of the mode, on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach file $constraints {
  read_sdc $file
}
set_propagated_clock [all_clocks]

stamp "constraints"

# clock gates held open
# The kit's clock gate has a falling-only arc from CLK to GCLK under the
# condition ENA or SE, and the timer drops the unconditional arc, the only one
# with a rising edge, once that condition is constant 1. A mode that holds the
# test enable at 1 would then clock nothing behind the gate. Each test enable
# held at 1 is made don't-care for the timer instead, which leaves the gate
# with the same arcs as in the functional mode. The pin stays untimed, as any
# pin held by the mode.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set released {}
foreach pin [get_pins -quiet -of_objects $gates -filter "name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend released $pin
  }
}
set expected {}
foreach pin $released {
  lappend expected "Warning 1521: propagated logic value 1 differs from constraint value of X on pin [get_full_name $pin]."
}
set text ""
if {[llength $released]} {
  set text [captured {
    set_logic_dc $released
    foreach pin $released {
      if {[sta::pin_sim_logic_value $pin] ne "X"} {
        lappend problems "clock gates: [get_full_name $pin] is not released"
      }
    }
  }]
}
foreach line [warnings $text] {
  if {$line ni $expected} {
    lappend problems "clock gates: $line"
  }
}
if {[llength [warnings $text]] != [llength $released]} {
  lappend problems "clock gates: [llength [warnings $text]] warnings for [llength $released] released test enables"
}

# registers that the port budgets count from
set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend references [string map {, " "} $key]
  }
}

stamp "clock gates"

# constraint checks
# The released test enables are listed as unconstrained endpoints, as the
# mode's constant reaches them but no arrival does. They are counted apart.
set released_names [lmap pin $released {get_full_name $pin}]
set text [captured {check_setup -verbose}]
set unconstrained 0
set released_endpoints 0
set category ""
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count category]} {
    if {[string match "unconstrained endpoint*" $category]} {
      incr unconstrained $count
    } else {
      lappend problems "constraints: $count $category"
    }
    continue
  }
  if {$category ne "" && [string match { *} $line]} {
    if {[string match "unconstrained endpoint*" $category] && [string trim $line] in $released_names} {
      incr unconstrained -1
      incr released_endpoints
    }
    continue
  }
  error "flat timing: unparsed line of check_setup: $line"
}
if {$unconstrained > $unconstrained_limit} {
  lappend problems "constraints: $unconstrained unconstrained endpoints, limit $unconstrained_limit"
}

stamp "constraint checks"

# slack
set figures [dict create mode $mode corner $corner instances [llength $instances] \
  unannotated $unannotated partial $partial dangling $dangling unconstrained $unconstrained \
  clock_gates [llength $gates] released_test_enables [llength $released] \
  released_endpoints $released_endpoints]
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  dict set figures ${check}_wns [format %.2f $worst]
  dict set figures ${check}_tns [format %.2f $total]
  dict set figures ${check}_failing $failing
  if {$worst < 0} {
    lappend problems [format "%s: worst slack %.2f ps, total %.2f ps, %d endpoints" $check $worst $total $failing]
  }
}

stamp "slack"

# registers without their active clock edge
# The arrival query crashes the timer unless the timing is up to date, so it
# stays after the slack figures and ahead of any constraint change.
set unclocked {}
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  set vertex [lindex [$pin vertices] 0]
  set active {}
  set iterator [$vertex out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      foreach arc [$edge timing_arcs] {
        lappend active [$arc from_edge_name]
      }
    }
  }
  $iterator finish
  set clocked [expr {[llength $active] > 0 && [llength [get_property $pin clocks]] > 0}]
  foreach transition [lsort -unique $active] {
    if {[sta::vertex_worst_arrival_path_rf $vertex $transition max] eq "NULL"} {
      set clocked 0
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
set channel [open $out/unclocked.txt w]
foreach line [lsort $unclocked] {
  puts $channel $line
}
close $channel
dict set figures registers $registers
dict set figures unclocked [llength $unclocked]
if {[llength $unclocked]} {
  lappend problems "clocks: [llength $unclocked] of $registers registers get no active clock edge, first [lindex [lsort $unclocked] 0]"
}

# rising clock arrival at each gate's output, which the shift mode must share
# with the functional one
set channel [open $out/clock_gates.txt w]
set lines {}
foreach gate $gates {
  set vertex [lindex [[get_pins -of_objects $gate -filter "name == GCLK"] vertices] 0]
  set arrivals {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    lappend arrivals [expr {$path eq "NULL" ? "none" : [format %.2f [sta::time_sta_ui [sta::Path_arrival $path]]]}]
  }
  lappend lines "[get_full_name $gate] [join $arrivals { }]"
}
foreach line [lsort $lines] {
  puts $channel $line
}
close $channel

stamp "clocked registers"

# worst paths of each check and those across a block's boundary
set boundary [get_pins -of_objects [get_cells $instances]]
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 2 \
    > $out/${check}_worst.rpt
  report_checks -path_delay $side -through $boundary -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 2 > $out/${check}_boundary_worst.rpt
  set lines {}
  set across none
  foreach path [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    lappend lines [format "%s %s %10.2f  %-9s -> %-9s  %s -> %s" $check $corner $slack \
      [level $start $instances] [level $end $instances] [get_full_name $start] [get_full_name $end]]
    if {$across eq "none" || $slack < $across} {
      set across $slack
    }
  }
  if {![llength $lines]} {
    lappend problems "$check: no path crosses a boundary of $block"
  } else {
    dict set figures ${check}_wns_across [format %.2f $across]
  }
  dict set figures ${check}_boundary_paths [llength $lines]
  set channel [open $out/${check}_boundary.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts "flat timing: worst $check paths across the boundary of $block"
  puts [join $lines \n]
}

stamp "boundary paths"

# worst slack of the paths within the top and of those within one instance,
# among the worst endpoints of each path group
set ranked [setting FLAT_RANKED 5000]
foreach {check side} {setup max hold min} {
  set worst [dict create]
  set inside {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $ranked -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [level $start $instances]
    set to [level $end $instances]
    if {$from ne $to} {
      continue
    }
    set kind [expr {$from eq "top" ? "top" : "inside"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
    if {$kind eq "inside"} {
      set prefix [string length "$from/"]
      lappend inside [format "%.2f %s %s %s" $slack $from [string range [get_full_name $start] $prefix end] \
        [string range [get_full_name $end] $prefix end]]
    }
  }
  set channel [open $out/${check}_inside.txt w]
  foreach line $inside {
    puts $channel $line
  }
  close $channel
  foreach kind {top inside} {
    set value none
    if {[dict exists $worst $kind]} {
      set value [format %.2f [dict get $worst $kind]]
    }
    dict set figures ${check}_wns_$kind $value
  }
}

stamp "ranked endpoints"

# summary
foreach reference $references {
  dict set figures reference_[lindex $reference 0] [lindex $reference 1]
}
dict set figures problems [llength $problems]
dict set figures result [expr {[llength $problems] ? "fail" : "pass"}]
set channel [open $out/summary.txt w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
foreach problem $problems {
  puts $channel "problem $problem"
}
close $channel
foreach problem $problems {
  puts "flat timing: $problem"
}
puts "flat timing $mode $corner: [dict get $figures result]"
if {[llength $problems]} {
  exit 1
}
