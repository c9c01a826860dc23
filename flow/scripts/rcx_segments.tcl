# extraction as sign-off runs it, for the timer
source $::env(FLOW_SCRIPTS)/rcx.tcl

# once more with a resistor for every wire and via, so that each piece of
# capacitance and resistance has its own layer
extract_parasitics -ext_model_file $::env(RCX_RULES) -max_res 0 -no_merge_via_res

# per net and layer: wire length, resistance and capacitance; per via layer:
# count and resistance
set channel [open $::env(RCX_SEGMENTS).new w]
puts $channel "net\ttype\tlayer\tlength_um\tcount\tres_ohm\tcap_ff"
set nets 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  array unset length
  array unset count
  array unset res
  array unset cap
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[[$via getBottomLayer] getUpperLayer] getName]
      set size 0
    } else {
      set layer [[$shape getTechLayer] getName]
      set size [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
    }
    foreach key {length count res cap} {
      if {![info exists ${key}($layer)]} {
        set ${key}($layer) 0
      }
    }
    set length($layer) [expr {$length($layer) + $size}]
    incr count($layer)
    set res($layer) [expr {$res($layer) + [$rseg getResistance 0]}]
    set cap($layer) [expr {$cap($layer) + [$rseg getTotalCapacitance 0]}]
  }
  foreach layer [lsort [array names length]] {
    puts $channel [format "%s\t%s\t%s\t%.4f\t%d\t%.4f\t%.6f" [$net getName] $type $layer $length($layer) \
      $count($layer) $res($layer) $cap($layer)]
  }
  incr nets
}
close $channel
if {$nets == 0} {
  error "no routed signal or clock net in $::env(RCX_DEF)"
}
puts "segments of $nets nets written"

file rename -force $::env(RCX_SEGMENTS).new $::env(RCX_SEGMENTS)
