source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_in.odb 5_0_eco_in.sdc

# limits on sign-off's extraction of the routed layout
# The repairs before routing see estimated wires only. On run r24 one net of
# the middle channel, 145 um from a BUFx3 to its register, reached 326 ps of
# slew at SS against the 320 ps limit, which sign-off failed.
source $::env(FLOW_SCRIPTS)/extraction.tcl
extract_and_read 5_3_electrical_in
constrain_on_extraction $::env(RESULTS_DIR)/5_3_electrical_in.spef

# pins over a slew or capacitance limit in any scene, from the timer's report,
# which must agree with its own counts
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      dict set pins $name 1
    }
  }
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$counted > 0 && [dict size $pins] == 0} {
    error "electrical: the timer counts $counted violations, and none was read from its report"
  }
  return [dict keys $pins]
}

set pins [violating_pins]
puts "electrical: [llength $pins] pins over their slew or capacitance limit on the routed layout: $pins"

# Each driver of such a pin takes the smallest cell of its kind and flavour
# with at least twice its drive. Only new wires could say more, so the result
# is judged on a new extraction after routing.
set block [ord::get_db_block]
set resized {}
foreach name $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "electrical: $name has no single driving cell pin"
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[dict exists $resized [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive fast flavour]} {
    error "electrical: no larger size is known for $master ([$inst getName])"
  }
  set choice ""
  set choice_drive 0
  foreach cell [get_lib_cells */${kind}x*_$flavour] {
    set cell_name [get_name $cell]
    if {[get_property $cell dont_use] || ![regexp "^${kind}x(\\d+)f?_$flavour\$" $cell_name -> size]} continue
    if {$size >= 2 * $drive && ($choice eq "" || $size < $choice_drive)} {
      set choice $cell_name
      set choice_drive $size
    }
  }
  if {$choice eq ""} {
    error "electrical: no usable $kind of twice the drive of $master for [$inst getName]"
  }
  dict set resized [$inst getName] [list $master $choice]
}

if {[dict size $resized] > 0} {
  remove_fillers
  global_route -start_incremental
  dict for {name change} $resized {
    replace_cell $name [lindex $change 1]
    puts "electrical: $name from [lindex $change 0] to [lindex $change 1]"
  }

  # the resized cells find places among the others, which stay put
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # every net of a resized cell is routed again
  set nets {}
  dict for {name change} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_electrical.rpt

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_3_electrical_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_electrical.log -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  extract_and_read 5_3_electrical
  set left [violating_pins]
  if {[llength $left] > 0} {
    error "electrical: [llength $left] pins still over their limit after the repair: $left"
  }
}
puts "electrical: [dict size $resized] cells resized, no pin over its limit"

orfs_write_db $::env(RESULTS_DIR)/5_0_eco_in.odb
