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
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# the layout as it stands, into RESULTS_DIR/STEM.def and STEM.spef
proc extract_and_read {stem} {
  write_def $::env(RESULTS_DIR)/$stem.def
  extract_as_signoff $::env(RESULTS_DIR)/$stem.def $::env(RESULTS_DIR)/$stem.spef
}
