# The constraints of one mode, written out with every value that the mode and
# the routed tree decide: periods, case analysis, and each port budget against
# the register nearest the mean clock arrival. Both corners are loaded, so
# that this register is the nearest at both.
define_corners slow fast
foreach library $::env(VIEW_SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEW_FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(VIEW_ODB)
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_CONSTRAINTS).corners

# The writer names the slow library of each driving cell, which a session of
# another corner does not hold, so the cell is left to be found by name.
set channel [open $::env(VIEW_CONSTRAINTS).corners]
set text [read $channel]
close $channel
set named [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text]
set channel [open $::env(VIEW_CONSTRAINTS) w]
puts -nonewline $channel $text
close $channel
file delete $::env(VIEW_CONSTRAINTS).corners
puts "constraints: mode $::env(VIEW_MODE), $named driving cells found by name"
