source [file join [file dirname [info script]] liberty.tcl]

set options [parse_arguments $argv {out "" dont_use "" limit "" fast SL slower {L R}}]
set cells [liberty_read [dict get $options libraries]]
set barred [split [string trim [read [set channel [open [dict get $options dont_use]]]][close $channel]] \n]
set limit [dict get $options limit]
if {![string is double -strict $limit] || $limit <= 0 || $limit > 1} {
  error "share limit '$limit' is not a fraction"
}

# each fast cell with the nearest slower twin that may be used
set fast [dict get $options fast]
set twins {}
set missing {}
dict for {cell facts} $cells {
  if {[cell_vt $cell] ne $fast || $cell in $barred} continue
  set twin ""
  foreach vt [dict get $options slower] {
    regsub "_${fast}\$" $cell "_$vt" candidate
    if {[dict exists $cells $candidate] && $candidate ni $barred} {
      set twin $candidate
      break
    }
  }
  if {$twin eq ""} {
    lappend missing $cell
  } else {
    lappend twins $cell $twin
  }
}
if {[llength $missing] > 0} {
  error "cells without a slower twin, the cap could not be held: $missing"
}

set channel [open [dict get $options out] w]
puts $channel "# made by [file tail [info script]] from [llength [dict get $options libraries]] Liberty files"
puts $channel "set ::slvt_share_limit $limit"
puts $channel "set ::slvt_fast_tag $fast"
puts $channel "array set ::slvt_twin {"
foreach {cell twin} $twins {
  puts $channel "  $cell $twin"
}
puts $channel "}"
close $channel
puts "[expr {[llength $twins] / 2}] fast cells with a slower twin, share limit $limit"
