proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat port arcs: $name is not set"
  }
  string trim $::env($name)
}

set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set liberty [setting FLAT_LIBERTY]
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_SPEF]
set block_spef [setting FLAT_BLOCK_SPEF]
set derates [setting FLAT_DERATES]
set clocks [setting PORT_ARC_CLOCKS]
set period [setting PORT_ARC_PERIOD]
set slew [setting PORT_ARC_SLEW]
set load [setting PORT_ARC_LOAD]
set out [setting PORT_ARC_OUT]
foreach file [concat $liberty $netlists $top_spef $block_spef $derates] {
  if {![file isfile $file] || ![file readable $file]} {
    error "flat port arcs: cannot read $file"
  }
}
source [file join [file dirname [info script]] .. flow scripts port_arcs.tcl]

foreach library $liberty {
  read_liberty $library
}

# A missing module would only be warned of and left out, so the link takes
# no black box.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -no_black_boxes $top

# The top's parasitics go first, since read after a block's they would
# replace the nets that cross into it.
read_spef $top_spef
set instances [get_cells -hierarchical -filter "ref_name == $block"]
if {![llength $instances]} {
  error "flat port arcs: $top has no instance of $block"
}
foreach instance $instances {
  read_spef -path [get_full_name $instance] $block_spef
}
puts "flat port arcs: [llength $instances] instances of $block read with their parasitics"

# the derates of both levels' constraints: the OCV and the SRAM's margin
foreach file $derates {
  source $file
}

set inputs [port_arc_constraints $clocks $period $slew $load]
set count [write_port_arcs $out $clocks $period $inputs]
if {$count == 0} {
  error "flat port arcs: no port arc found"
}
puts "flat port arcs: $count arcs into $out"
