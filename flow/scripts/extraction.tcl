# The routed stages time on sign-off's extraction: OpenRCX in openroad
# (RCX_EXE) on the stage's DEF, read for each corner. The layout tool's own
# extraction gave 13% more capacitance than sign-off's on the partition of
# r11 (correlation record).
proc extract_as_signoff {def spef} {
  set ::env(RCX_DEF) $def
  set ::env(RCX_SPEF) $spef.new
  exec $::env(RCX_EXE) -no_splash -no_init -threads 1 -exit $::env(FLOW_SCRIPTS)/rcx.tcl \
    >& $::env(LOG_DIR)/[file rootname [file tail $spef]]_rcx.log
  file rename -force $spef.new $spef
  read_extraction $spef
}

proc read_extraction {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up as they are read. Sign-off reads them after
# its extraction, so they are read here on the stage's SPEF, which is then
# read again: once the constraints have asked for an arrival, the timer keeps
# the nets' reduced models of the first reading.
proc constrain_on_extraction {spef} {
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_extraction $spef
}

# the layout as it stands, into RESULTS_DIR/STEM.def and STEM.spef
proc extract_and_read {stem} {
  write_def $::env(RESULTS_DIR)/$stem.def
  extract_as_signoff $::env(RESULTS_DIR)/$stem.def $::env(RESULTS_DIR)/$stem.spef
}
