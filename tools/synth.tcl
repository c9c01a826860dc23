# gatesyn tools/synth.tcl -top T -rtl FILES -sdc F -libs FILES -dont_use F -tie {HI pin LO pin}
#   -out NETLIST -reports DIR [-sdc_dir DIR] [-threads N] [-effort E]
set settings [dict create sdc_dir "" threads 8 effort medium resets "" leak_price ""]
foreach {name value} $argv {
  dict set settings [string trimleft $name -] $value
}
foreach name {top rtl sdc libs dont_use tie out reports} {
  if {![dict exists $settings $name]} {
    error "synth.tcl needs -$name"
  }
}
file mkdir [dict get $settings reports]
set reports [dict get $settings reports]

set_thread_count [dict get $settings threads]

# libraries, macros last
foreach library [dict get $settings libs] {
  read_liberty $library
}
set channel [open [dict get $settings dont_use]]
set barred [split [string trim [read $channel]] \n]
close $channel
set_dont_use $barred
lassign [dict get $settings tie] high_cell high_pin low_cell low_pin
set_tie_cells -high [list $high_cell $high_pin] -low [list $low_cell $low_pin] -per_port

# registers as written, for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[dict get $settings leak_price] ne ""} {
  set_layout_estimate -figures [list leak_price [dict get $settings leak_price]]
}
if {[dict get $settings resets] ne ""} {
  set_reset_inputs [dict get $settings resets]
}

read_rtl -top [dict get $settings top] -unit_per_file {*}[dict get $settings rtl]

if {[dict get $settings sdc_dir] ne ""} {
  read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]
} else {
  read_sdc [dict get $settings sdc]
}

# clock gates stay as instantiated, enabled or not
set gates {}
foreach cell [get_cells -hierarchical -filter {defined(liberty_cell)}] {
  if {[string match ICG* [get_name [get_property $cell liberty_cell]]]} {
    lappend gates $cell
  }
}
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

synthesize -effort [dict get $settings effort] -stages $reports/stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_register_record $reports/synth_registers.tsv
write_netlist [dict get $settings out]
