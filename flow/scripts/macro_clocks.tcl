set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set property [odb::dbStringProperty_find $block macro_clock_pins]
set hung [dict create]
if {$property eq "NULL"} {
  error "no macro clock pins were held before the clock tree"
}

# A leaf net is ungated when it reaches the root through buffers and
# inverters alone.
proc reaches_root {net root} {
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

foreach entry [$property getValue] {
  lassign $entry inst_name pin_name root
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y

  # nearest register whose clock comes ungated from the same root
  set best ""
  set best_distance 0
  set checked [dict create]
  foreach clock_pin [get_pins -hierarchical */* -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $clock_pin]
    if {[get_property $cell is_macro]} continue
    set inst [$block findInst [get_full_name $cell]]
    set leaf_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
    set leaf [$leaf_iterm getNet]
    if {$leaf eq "NULL"} continue
    if {![dict exists $checked [$leaf getName]]} {
      dict set checked [$leaf getName] [reaches_root $leaf $root]
    }
    if {![dict get $checked [$leaf getName]]} continue
    lassign [$leaf_iterm getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated register on $root for $inst_name/$pin_name"
  }
  dict lappend hung [$best getName] $iterm
  puts [format "clock tree: %s/%s on %s, %.1f um from its register" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
odb::dbProperty_destroy $property

# A macro's clock pin loads a leaf far more than a register does (25 fF on
# the SRAM), so each leaf that takes macro pins gets a second driver, fed from
# the same net as its own, which drives the macro pins alone from beside them:
# a MACRO_CLOCK_BUFFER, or else a copy of the leaf's driver.
set core [$block getCoreArea]
foreach {leaf_name iterms} $hung {
  set leaf [$block findNet $leaf_name]
  set driver [[$leaf getFirstOutput] getInst]
  set master [$driver getMaster]
  if {[info exists ::env(MACRO_CLOCK_BUFFER)]} {
    set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
    if {$master eq "NULL"} {
      error "no cell $::env(MACRO_CLOCK_BUFFER) for the macro clock pins"
    }
  }
  set twin [odb::dbInst_create $block $master "${leaf_name}_macro_driver"]
  set twin_net [odb::dbNet_create $block "${leaf_name}_macro"]
  $twin_net setSigType CLOCK
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      set feed [$pin getNet]
    }
  }
  foreach pin [$twin getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed
    } elseif {[$pin isOutputSignal]} {
      $pin connect $twin_net
    }
  }
  foreach iterm $iterms {
    $iterm connect $twin_net
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set x [expr {min(max($x - [$master getWidth], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  puts "clock tree: [llength $iterms] macro clock pins driven by [$twin getName] ([$master getName])"
}
