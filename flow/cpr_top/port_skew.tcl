# Port registers' clock arrival against the mean, on the routed database.
#
# The port budgets count from the mean clock arrival at the top's registers,
# and the registers on port paths must be clocked within PORT_SKEW_LIMIT_PCT
# of the period of that mean at every corner. The tree builder balances the
# tree as a whole, so a far branch can bring its port registers in late as a
# group (run r11: the output stage, 22 to 42 ps after the mean at SS, against
# 34.5 ps). Every scene that the flow loads is judged. Such a branch takes its lateness from chains of tree buffers, each
# feeding the next alone, that only balance levels. This stage takes buffers
# out of such chains in the branches whose port registers are late, one at a
# time, while every port register below stays within the bound on the early
# side too, and routes the joined nets again. Where that leaves port
# registers late, tree buffers above them take the fast Vt. The hold ECO
# follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_skew_in.odb 5_0_skew_in.sdc
source $::env(FLOW_SCRIPTS)/back_end.tcl

source $::env(FLOW_SCRIPTS)/extraction.tcl
extract_and_read 5_0_skew_in
constrain_on_extraction $::env(RESULTS_DIR)/5_0_skew_in.spef

set ::block [ord::get_db_block]
set block $::block
set scenes [sta::scenes]

# rising clock arrival at a pin in one scene, midway between early and late
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# clock pins of the top's own edge-triggered registers on a clock
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(PARTITION_CELL)} continue
    lappend pins $pin
  }
  return $pins
}

# clock pins of the registers on port paths, the skipped ports aside: through
# the logic forward from each input and backward from each output, to the
# first register, a block or a clock gate
proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}
}
proc stops_at {master} {
  expr {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"}
}
proc port_register_pins {clock registers} {
  set names [dict create]
  set seen [dict create]
  set stack {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in $::env(PORT_REGISTERS_SKIP) || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lappend stack [list [$bterm getIoType] $net]
  }
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] direction net
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $direction,[$net getName]]} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[is_register $master]} {
        dict set names [string map {\\ {}} [$inst getName]] 1
        continue
      }
      if {[stops_at $master]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} continue
        if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend stack [list $direction $next]
        }
      }
    }
  }
  set pins {}
  foreach pin $registers {
    if {[dict exists $names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# register clock pins below a tree buffer's output, through other buffers
proc sinks_below {inst} {
  set sinks {}
  set stack [list [$inst findITerm Y]]
  while {[llength $stack] > 0} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$load getInst] ne $inst && [string match $::env(TREE_BUFFER_CELLS)* [$master getName]]} {
        lappend stack [[$load getInst] findITerm Y]
      } else {
        lappend sinks [string map {\\ {}} [$load getName]]
      }
    }
  }
  return $sinks
}

# figures of one clock in one scene: mean over the top's registers, the port
# registers' offsets from it, and those beyond the target
proc port_offsets {clock scene} {
  set registers [register_pins $clock]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [arrival $pin $clock $scene]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set offsets [dict create]
  foreach pin [port_register_pins $clock $registers] {
    dict set offsets [get_full_name $pin] [expr {[arrival $pin $clock $scene] - $mean}]
  }
  list $mean $offsets [llength $registers]
}

proc report_offsets {stage clock scene mean offsets count limit} {
  set values [dict values $offsets]
  set over 0
  foreach value $values {
    if {abs($value) > $limit} { incr over }
  }
  puts [format "port_skew %s %s %s: mean %.2f ps over %d registers, %d port registers from %+.2f to %+.2f ps, %d beyond %.2f ps" \
    $stage $clock [$scene name] $mean $count [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over $limit]
}

set period [get_property [get_clocks $::env(PORT_SKEW_CLOCK)] period]
set limit [expr {$::env(PORT_SKEW_LIMIT_PCT) / 100.0 * $period}]
set target [expr {$limit - $::env(PORT_SKEW_MARGIN)}]
set clock $::env(PORT_SKEW_CLOCK)

# offsets in every scene, since a branch late at one corner can be the
# latest at another (r13: 26.8 ps at SS but 33.0 ps at FF)
set offsets [dict create]
foreach scene $scenes {
  lassign [port_offsets $clock $scene] mean scene_offsets count
  report_offsets before $clock $scene $mean $scene_offsets $count $limit
  dict set offsets [$scene name] $scene_offsets
}

# The choice is made on the routed tree's own timing, once: a buffer that its
# driver feeds alone and that stands within PORT_SKEW_NEAR um of it, so that
# no unbuffered wire grows, comes out if some port register below it is still
# late in some scene and none would become too early in any, counting what
# the buffers taken out above it already give.
proc late_in_any {offsets sink target} {
  dict for {name scene_offsets} $offsets {
    if {[dict exists $scene_offsets $sink] && [dict get $scene_offsets $sink] > $target} { return 1 }
  }
  return 0
}
set late_count 0
foreach sink [dict keys [dict get $offsets [[lindex $scenes 0] name]]] {
  if {[late_in_any $offsets $sink $target]} { incr late_count }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set candidates {}
if {$late_count > 0} {
  foreach inst [$block getInsts] {
    if {![string match $::env(TREE_BUFFER_NAMES)* [$inst getName]]
        || ![string match $::env(TREE_BUFFER_CELLS)* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match $::env(TREE_BUFFER_CELLS)* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} continue
    lassign [[$driver getInst] getLocation] dx dy
    lassign [$inst getLocation] bx by
    if {abs($dx - $bx) + abs($dy - $by) > $::env(PORT_SKEW_NEAR) * $dbu} continue
    set sinks [sinks_below $inst]
    set covered 0
    foreach sink $sinks {
      if {[late_in_any $offsets $sink $target]} { incr covered }
    }
    if {$covered == 0} continue
    set name [$inst getName]
    set delays [dict create]
    foreach scene $scenes {
      dict set delays [$scene name] [expr {[arrival [get_pins $name/Y] $clock $scene] - [arrival [get_pins $name/A] $clock $scene]}]
    }
    lappend candidates [list $covered $inst $delays $sinks]
  }
}

global_route -start_incremental
set removed {}
set advance [dict create]
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
  lassign $candidate covered inst delays sinks
  set still_late 0
  set fits 1
  foreach sink $sinks {
    set late 0
    dict for {scene_name delay} $delays {
      set scene_offsets [dict get $offsets $scene_name]
      if {![dict exists $scene_offsets $sink]} continue
      set key $scene_name,$sink
      set now [expr {[dict get $scene_offsets $sink] - ([dict exists $advance $key] ? [dict get $advance $key] : 0)}]
      if {$now > $target} { set late 1 }
      if {$now - $delay < -$target} { set fits 0 }
    }
    incr still_late $late
  }
  if {$still_late == 0 || !$fits} continue
  foreach sink $sinks {
    dict for {scene_name delay} $delays {
      set key $scene_name,$sink
      dict incr advance $key 0
      dict set advance $key [expr {[dict get $advance $key] + $delay}]
    }
  }
  set delay [dict get $delays [[lindex $scenes 0] name]]

  # the buffer's loads join its input net, whose wires go
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend removed $name
  puts [format "port_skew: %s taken out (%.2f ps on the routed tree), %d loads to %s, %d of %d late port registers below" \
    $name $delay [llength $loads] [$input getName] $still_late $covered]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_skew.rpt

set arguments [list -output_drc $::env(REPORTS_DIR)/5_3_skew_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_skew.log -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
if {[llength $removed] > 0} {
  detailed_route {*}$arguments
  extract_and_read 5_3_skew
}

# Where no buffer can come out, as on a branch whose buffers stand far apart,
# tree buffers above late port registers take their SLVT twin, which has the
# same footprint and needs no new routing. A swap moves the mean by its
# advance times the share of registers below, and is kept only where the
# port registers' lateness beyond the target falls and none becomes too early
# in any scene.
proc late_values {offsets target} {
  set values {}
  dict for {scene_name scene_offsets} $offsets {
    foreach value [dict values $scene_offsets] {
      if {$value > $target} { lappend values $value }
    }
  }
  return $values
}
proc excess {values target} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value - $target}]
  }
  return $total
}
proc too_early {offsets target} {
  dict for {scene_name scene_offsets} $offsets {
    foreach value [dict values $scene_offsets] {
      if {$value < -$target} { return 1 }
    }
  }
  return 0
}
set offsets [dict create]
set means [dict create]
foreach scene $scenes {
  lassign [port_offsets $clock $scene] mean scene_offsets count
  dict set offsets [$scene name] $scene_offsets
  dict set means [$scene name] $mean
}
set register_count $count
set pin_of [dict create]
foreach pin [register_pins $clock] {
  dict set pin_of [get_full_name $pin] $pin
}
set swapped {}
if {[llength [late_values $offsets $target]] > 0} {
  set db [ord::get_db]
  set ranked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::env(TREE_BUFFER_NAMES)* [$inst getName]]
        || ![string match $::env(TREE_BUFFER_CELLS)* [$master getName]]} continue
    if {![regsub {_(L|R)$} [$master getName] _$::env(PORT_SKEW_FAST_VT) twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [get_property [lindex [get_lib_cells */$twin_name] 0] dont_use]} continue
    set sinks [dict create]
    foreach sink [sinks_below $inst] {
      dict set sinks $sink 1
    }
    set covered 0
    foreach sink [dict keys $sinks] {
      if {[late_in_any $offsets $sink $target]} { incr covered }
    }
    if {$covered == 0} continue
    lappend ranked [list [expr {double($covered) / [dict size $sinks]}] $covered $inst $twin $sinks]
  }
  set ranked [lsort -real -decreasing -index 0 [lsort -integer -decreasing -index 1 $ranked]]
  foreach entry $ranked {
    lassign $entry share covered inst twin sinks
    if {[llength [late_values $offsets $target]] == 0} break
    set name [$inst getName]
    set old [$inst getMaster]
    set before [dict create]
    foreach scene $scenes {
      dict set before [$scene name] [arrival [get_pins $name/Y] $clock $scene]
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */[$twin getName]] 0]
    set trial [dict create]
    set trial_means [dict create]
    foreach scene $scenes {
      set scene_name [$scene name]
      set advance [expr {[dict get $before $scene_name] - [arrival [get_pins $name/Y] $clock $scene]}]
      set shift [expr {$advance * [dict size $sinks] / double($register_count)}]
      set mean [expr {[dict get $means $scene_name] - $shift}]
      dict set trial_means $scene_name $mean
      set scene_offsets [dict create]
      dict for {sink value} [dict get $offsets $scene_name] {
        if {[dict exists $sinks $sink]} {
          dict set scene_offsets $sink [expr {[arrival [dict get $pin_of $sink] $clock $scene] - $mean}]
        } else {
          dict set scene_offsets $sink [expr {$value + $shift}]
        }
      }
      dict set trial $scene_name $scene_offsets
    }
    set late_before [late_values $offsets $target]
    set late_after [late_values $trial $target]
    if {[too_early $trial $target] || [excess $late_after $target] >= [excess $late_before $target]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$old getName]] 0]
      continue
    }
    set offsets $trial
    set means $trial_means
    lappend swapped $name
    puts [format "port_skew: %s to %s, %d of %d registers below, %d port register offsets late before and %d after" \
      $name [$twin getName] $covered [dict size $sinks] [llength $late_before] [llength $late_after]]
  }
}

set beyond 0
foreach scene $scenes {
  lassign [port_offsets $clock $scene] mean scene_offsets count
  report_offsets after $clock $scene $mean $scene_offsets $count $limit
  foreach value [dict values $scene_offsets] {
    if {abs($value) > $limit} { incr beyond }
  }
}
puts "port_skew: [llength $removed] tree buffers taken out: $removed"
puts "port_skew: [llength $swapped] tree buffers on the fast Vt: $swapped"
# A port register still beyond the sign-off bound fails the stage here, not
# an hour later in sign-off's clock check (run r38).
if {$beyond > 0} {
  error "port_skew: $beyond port register offsets beyond [format %.2f $limit] ps after the stage"
}

orfs_write_db $::env(RESULTS_DIR)/5_0_eco_in.odb
