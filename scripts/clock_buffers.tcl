source [file join [file dirname [info script]] liberty.tcl]

set options [parse_arguments $argv {out "" dont_use "" vt "" least_drive 4}]
set cells [liberty_read [dict get $options libraries]]
set barred [split [string trim [read [set channel [open [dict get $options dont_use]]]][close $channel]] \n]

# buffers of the tree's threshold, strong enough for the clock slew limit
set buffers {}
dict for {cell facts} $cells {
  if {![is_buffer $facts] || $cell in $barred} continue
  if {[cell_vt $cell] ne [dict get $options vt]} continue
  if {[cell_drive $cell] < [dict get $options least_drive]} continue
  lappend buffers $cell
}
if {[llength $buffers] == 0} {
  error "no clock buffer left of threshold [dict get $options vt]"
}

write_list [dict get $options out] [lsort -command {apply {{a b} {expr {[cell_drive $a] < [cell_drive $b] ? -1 : 1}}}} $buffers]
puts "[llength $buffers] clock buffers"
