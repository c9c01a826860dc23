# A port's register that placement left farther than PORT_REGISTERS_REACH
# from its pin is moved to the pin before the tree is built, as the port
# budgets assume. Some lie over 100 um inside, and their paths then fit
# neither the setup nor the hold side of the budget. The nearer ones stay, as
# all of them together would crowd the routing along the pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(PORT_REGISTERS_REACH) * $dbu}]

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# registers behind an input, through buffers and inverters, with those cells
proc input_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set output [output_of $inst]
    if {[single_input $inst] ne "" && $output ne "" && [$output getNet] ne "NULL"} {
      set behind [input_chain [$output getNet]]
      if {[llength $behind] > 0} {
        lappend found $inst {*}$behind
      }
    }
  }
  return $found
}

# the register ahead of an output, through buffers and inverters, with those cells
proc output_chain {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  if {[$master isSequential]} {
    return [list $inst]
  }
  set input [single_input $inst]
  if {$input eq "" || [$input getNet] eq "NULL"} {
    return {}
  }
  set ahead [output_chain [$input getNet]]
  if {[llength $ahead] == 0} {
    return {}
  }
  return [list $inst {*}$ahead]
}

set moved 0
set moved_registers 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $::env(PORT_REGISTERS_SKIP)} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set chain [input_chain $net]
  } else {
    set chain [output_chain $net]
  }
  set registers [lmap inst $chain { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
  if {[llength $registers] > 2} {
    puts "port registers: [$bterm getName] reaches [llength $registers] registers and stays a net to spread"
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set near 1
  foreach inst $registers {
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      set near 0
    }
  }
  if {$near} continue
  incr moved_registers [llength $registers]
  foreach inst $chain {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
    set master [$inst getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    set farthest [expr {max($farthest, (abs($old_x - $x) + abs($old_y - $y)) / double($dbu))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts [format "port registers: %d registers and %d cells between them and their pins moved to the pins, the farthest by %.1f um" \
  $moved_registers [expr {$moved - $moved_registers}] $farthest]

# legal places, then buffers for the longer wires behind the moved registers
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
