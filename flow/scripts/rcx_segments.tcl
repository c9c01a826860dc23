source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# Sign-off extracts with the kit's via resistance, which the technology LEF
# lacks, so each cut layer takes the platform's value.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# extraction as the final stage runs it, for the timer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF).new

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

file rename -force $::env(RCX_SPEF).new $::env(RCX_SPEF)
file rename -force $::env(RCX_SEGMENTS).new $::env(RCX_SEGMENTS)
