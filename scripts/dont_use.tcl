source [file join [file dirname [info script]] liberty.tcl]

set options [parse_arguments $argv {out "" twins "" bar ""}]
set cells [liberty_read [dict get $options libraries]]

proc scan_twin {cells cell} {
  set facts [dict get $cells $cell]
  foreach candidate [dict keys $cells] {
    set other [dict get $cells $candidate]
    if {[dict get $other sequential] ne "ff"} continue
    if {"SE" ni [dict get $other inputs] || "SI" ni [dict get $other inputs]} continue
    if {[cell_vt $candidate] ne [cell_vt $cell]} continue
    if {[cell_drive $candidate] != [cell_drive $cell]} continue
    if {[lsort [dict get $other outputs]] ne [lsort [dict get $facts outputs]]} continue
    set same 1
    foreach key {clocked_on clear preset} {
      if {[dict get $other $key] ne [dict get $facts $key]} { set same 0 }
    }
    if {$same} {
      return $candidate
    }
  }
  return ""
}

set barred {}
set kept_flops {}

# platform bars
foreach pattern [dict get $options bar] {
  set hits [lsearch -all -inline -glob [dict keys $cells] $pattern]
  if {[llength $hits] == 0} {
    puts stderr "warning: bar pattern $pattern matches no cell"
  }
  lappend barred {*}$hits
}

# registers without a scan twin, scan registers, latches
dict for {cell facts} $cells {
  set kind [dict get $facts sequential]
  if {$kind eq "" || [dict get $facts clock_gate]} continue
  if {$kind eq "latch"} {
    lappend barred $cell
  } elseif {"SE" in [dict get $facts inputs]} {
    lappend barred $cell
  } elseif {[scan_twin $cells $cell] eq ""} {
    lappend barred $cell
  } else {
    lappend kept_flops $cell
  }
}

set barred [lsort -unique $barred]
set kept_flops [lsort [lmap cell $kept_flops { expr {$cell in $barred ? [continue] : $cell} }]]
if {[llength $kept_flops] == 0} {
  error "every register cell is barred, synthesis would have none left"
}
write_list [dict get $options out] $barred
write_list [dict get $options twins] [lmap cell $kept_flops { list $cell [scan_twin $cells $cell] }]
puts "[llength $barred] cells barred of [dict size $cells], [llength $kept_flops] registers with a scan twin"
