source $::env(FLOW_SCRIPTS)/port_arcs.tcl

# abstract and timing view, under a host netlist of one instance
read_lef $::env(TECH_LEF)
read_lef $::env(READ_BACK_LEF)
read_liberty $::env(READ_BACK_LIBERTY)
read_verilog $::env(READ_BACK_HOST)
link_design $::env(READ_BACK_HOST_MODULE)

set cell $::env(READ_BACK_CELL)
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "the abstract has no macro $cell"
}
proc microns {values} {
  lmap value $values {format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]}
}
proc corners {box} {
  microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# layout view: size, pins and obstructions, by layer
set lines {}
foreach layer [$tech getLayers] {
  lappend lines "layer [$layer getName] [$layer getNumber]"
}
lappend lines "size [microns [list [$master getWidth] [$master getHeight]]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        error "pin [$mterm getName] has a shape without a layer"
      }
      lappend lines "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$layer getName] [corners $box]"
    }
  }
}
foreach box [$master getObstructions] {
  lappend lines "obstruction [[$box getTechLayer] getName] [corners $box]"
}

# timing view and netlist: pins and ports, by direction
foreach pin [get_lib_pins -of_objects [get_lib_cells */$cell]] {
  lappend lines "liberty [get_name $pin] [get_property $pin direction]"
}
foreach port [get_ports *] {
  lappend lines "netlist [get_full_name $port] [get_property $port direction]"
}

set channel [open $::env(READ_BACK_DUMP) w]
puts $channel [join $lines \n]
close $channel

# port arcs of the timing view, under the derates that the chip sets on
# every cell
source $::env(READ_BACK_DERATES)
set inputs [port_arc_constraints $::env(PORT_ARC_CLOCKS) $::env(PORT_ARC_PERIOD) $::env(PORT_ARC_SLEW) \
  $::env(PORT_ARC_LOAD)]
set count [write_port_arcs $::env(PORT_ARC_OUT) $::env(PORT_ARC_CLOCKS) $::env(PORT_ARC_PERIOD) $inputs]
if {$count == 0} {
  error "no port arc in the timing view"
}
puts "read back: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions, $count port arcs"
