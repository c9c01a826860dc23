source $::env(SLVT_CAP_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# logic cells, without taps, fill and macros
set cells 0
set fast {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[info exists ::slvt_twin([$master getName])]} {
    lappend fast $inst
  }
}
set allowed [expr {int(floor($::slvt_share_limit * $cells))}]
set excess [expr {[llength $fast] - $allowed}]
puts [format "slvt share: %d of %d cells (%.1f%%), cap %d" [llength $fast] $cells \
  [expr {100.0 * [llength $fast] / $cells}] $allowed]

# Over the cap, the cells with the most setup slack take their slower twin,
# which has the same footprint, so the placement stands.
if {$excess > 0} {
  estimate_parasitics -placement
  set ranked {}
  foreach inst $fast {
    set cell [get_cells [$inst getName]]
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    lappend ranked [list $inst $slack]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 0]
    $inst swapMaster [$db findMaster $::slvt_twin([[$inst getMaster] getName])]
  }
  puts [format "slvt share: %d cells swapped to a slower twin, least slack among them %.1f" \
    $excess [lindex $ranked [expr {$excess - 1}] 1]]
  report_worst_slack -max
}
