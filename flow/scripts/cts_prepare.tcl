# The tree builder would put the SRAM on a macro tree of its own, clocked far
# ahead of the registers around it. Its clock pins are taken off the clock net
# here and hung on a leaf of the register tree once that is built
# (macro_clocks.tcl).
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lappend held [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
odb::dbStringProperty_create $block macro_clock_pins $held
puts "clock tree: [llength $held] macro clock pins held off the tree"
