# flat timing across the hierarchy: the top's routed netlist and parasitics,
# with every partition instance read from the partition's own, in one session
# for each mode and corner
FLAT_TIMING_OUT ?= $(BUILD)/flat_timing
FLAT_TIMING_THREADS ?= 4

# A session of the flat top takes about 7 GB and 15 to 19 minutes, so they
# run one at a time.
FLAT_TIMING_JOBS ?= 1

# The SRAM has a typical view only, so both corners read it and their figures
# on SRAM paths are estimates.
FLAT_TIMING_SLOW_LIBS = $(P_WC_NLDM_LIB_FILES) $(P_ADDITIONAL_LIBS)
FLAT_TIMING_FAST_LIBS = $(subst _SS_,_FF_,$(P_WC_NLDM_LIB_FILES)) $(P_ADDITIONAL_LIBS)
FLAT_TIMING_TYPICAL_ONLY = $(basename $(notdir $(P_ADDITIONAL_LIBS)))

# Each level's sign-off leaves no endpoint unconstrained, and neither may the
# flat run.
FLAT_TIMING_UNCONSTRAINED = 0

.PHONY: flat-timing flat-timing-selftest
flat-timing: flat-timing-selftest final-partition final-top
	bash $(ROOT)/scripts/flat_timing.sh --top $(TOP) --block $(PARTITION) \
	  --netlists "$(TOP_BUILD)/final.v $(PARTITION_BUILD)/final.v" \
	  --spef $(TOP_BUILD)/final.spef --block-spef $(PARTITION_BUILD)/final.spef --sdc $(TOP_SDC) \
	  --slow-liberty "$(FLAT_TIMING_SLOW_LIBS)" --fast-liberty "$(FLAT_TIMING_FAST_LIBS)" \
	  --typical-only "$(FLAT_TIMING_TYPICAL_ONLY)" --unconstrained-limit $(FLAT_TIMING_UNCONSTRAINED) \
	  --jobs $(FLAT_TIMING_JOBS) --threads $(FLAT_TIMING_THREADS) --out $(FLAT_TIMING_OUT)

flat-timing-selftest:
	bash $(ROOT)/tests/flat_timing_selftest.sh
