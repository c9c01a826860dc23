set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(SCAN_TWIN_FILE)]
array set scan_twin [string map {\n " "} [read $channel]]
close $channel

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "no scan enable port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]

# Each register is rebuilt under its own name on its scan twin, so that the
# equivalence check still pairs it with the RTL. SI stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} continue
  set master [$db findMaster $scan_twin($plain)]
  if {$master eq "NULL"} {
    error "scan twin $scan_twin($plain) of $plain is not loaded"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm $::env(SCAN_ENABLE_PIN)] eq "NULL"} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0} {
  error "registers without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped registers on their scan twins"
