source [file join [file dirname [info script]] liberty.tcl]

set options [parse_arguments $argv {out "" dont_use "" vt "" most_drive 3}]
set cells [liberty_read [dict get $options libraries]]
set barred [split [string trim [read [set channel [open [dict get $options dont_use]]]][close $channel]] \n]

# weakest buffers of the slowest threshold: the most delay for their area
set buffers {}
dict for {cell facts} $cells {
  if {![is_buffer $facts] || $cell in $barred} continue
  if {[cell_vt $cell] ne [dict get $options vt]} continue
  if {[cell_drive $cell] > [dict get $options most_drive]} continue
  lappend buffers $cell
}
if {[llength $buffers] == 0} {
  error "no hold buffer left of threshold [dict get $options vt]"
}

write_list [dict get $options out] [lsort $buffers]
puts "[llength $buffers] hold buffers"
