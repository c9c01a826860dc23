SIM_EXE := /usr/local/bin/poppy
SIM_THREADS ?= 4
SIM_BUILD ?= $(BUILD)/sim

# The cell models run in four states from X, without their timing. The
# simulator's default time unit is given to the package, which has none.
SIM_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# the kit's RVT models, with LVT and SLVT wrappers; the kit's dff.v repeats
# modules of its SEQ file and is left out
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
SIM_MODELS = $(KIT_MODELS) $(SIM_BUILD)/vt_models.v $(ROOT)/models/fakeregfile_128x64.v

$(SIM_BUILD)/vt_models.v: $(ROOT)/tb/gate/vt_models.py $(KIT_MODELS)
	@mkdir -p $(dir $@)
	python3 $< --out $@.new $(KIT_MODELS)
	mv $@.new $@

# Each level runs on the flow's routed netlist when there is one, or else on
# a netlist written from its placed database. The top binds the netlist of
# the partition whose views it was built with.
SIM_PARTITION_SOURCE ?= $(firstword $(wildcard $(PARTITION_BUILD)/final.v) $(P_RESULTS)/3_place.odb)
SIM_TOP_SOURCE ?= $(firstword $(wildcard $(TOP_BUILD)/final.v) $(T_RESULTS)/3_place.odb)
SIM_TOP_PARTITION_SOURCE ?= $(firstword $(wildcard $(PARTITION_VIEWS)/final.v) $(SIM_PARTITION_SOURCE))

# The stitching report of placement is in the log of global placement. An
# empty name leaves the comparison out, for a netlist from another run.
SIM_PARTITION_STITCH_LOG ?= $(PARTITION_BUILD)/logs/asap7/$(PARTITION)/base/3_3_place_gp.log
SIM_TOP_STITCH_LOG ?= $(TOP_BUILD)/logs/asap7/$(TOP)/base/3_3_place_gp.log

SIM_P = $(SIM_BUILD)/partition
SIM_T = $(SIM_BUILD)/top
SIM_PARTITION_NETLISTS = $(SIM_P)/netlist.v
SIM_TOP_NETLISTS = $(SIM_T)/netlist.v $(SIM_T)/partition.v

# $(call sim_netlist,source,netlist)
define sim_netlist
@mkdir -p $(dir $(2))
@test -f $(1) || { echo "$(1): no layout netlist or database"; exit 1; }
$(if $(filter %.odb,$(1)),ODB_FILE=$(1) VERILOG_FILE=$(2) $(PNR_EXE) -no_init -threads $(SIM_THREADS) \
  -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; },cp $(1) $(2))
endef

# $(call scan_trace,folder,top,chains,netlists,stitch logs)
define scan_trace
rm -f $(1)/chains.f $(1)/chains.txt
python3 $(ROOT)/scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(4)) --models $(SIM_MODELS) \
  --chains $(3) $(addprefix --stitch-log ,$(5)) --plusargs $(1)/chains.f --list $(1)/chains.txt | tee $(1)/trace.log
endef

# Only exit 0 with the bench's own pass line passes.
# $(call sim_run,folder,run,top module,files,plusargs,verdict)
define sim_run
cd $(1) && { $(SIM_EXE) sim $(SIM_OPTIONS) --top $(3) $(5) $(4) > $(2).log 2>&1; echo $$? > $(2).exit; }
@grep -E '^(chain [0-9]+:|NOTE|core cycles|clock gates)' $(1)/$(2).log || true
@grep -qx '$(6) PASS' $(1)/$(2).log && test "$$(cat $(1)/$(2).exit)" = 0 \
  || { tail -20 $(1)/$(2).log; echo "$(1)/$(2).log: $(6) did not pass (exit $$(cat $(1)/$(2).exit))"; exit 1; }
@echo "$(6) PASS"
endef

# scan shift: the chains are traced in the netlist and shifted through with
# their traced lengths and inversions, or with those of SCAN_PLUSARGS, which
# leaves the trace out
SHIFT_FILES = $(ROOT)/tb/gate/scan_shift_tb.sv $(SIM_MODELS)
SCAN_PLUSARGS ?=

.PHONY: scan-trace-partition scan-shift-partition scan-trace-top scan-shift-top
scan-trace-partition: $(SIM_BUILD)/vt_models.v
	$(call sim_netlist,$(SIM_PARTITION_SOURCE),$(SIM_P)/netlist.v)
	$(call scan_trace,$(SIM_P),$(PARTITION),4,$(SIM_PARTITION_NETLISTS),\
	  $(if $(SIM_PARTITION_STITCH_LOG),$(PARTITION)=$(SIM_PARTITION_STITCH_LOG)))

scan-shift-partition: $(SIM_BUILD)/vt_models.v $(if $(SCAN_PLUSARGS),,scan-trace-partition)
	$(if $(SCAN_PLUSARGS),$(call sim_netlist,$(SIM_PARTITION_SOURCE),$(SIM_P)/netlist.v))
	$(call sim_run,$(SIM_P),shift,scan_shift_tb,$(SHIFT_FILES) $(SIM_PARTITION_NETLISTS),\
	  -f $(or $(SCAN_PLUSARGS),$(SIM_P)/chains.f),SCAN SHIFT)

scan-trace-top: $(SIM_BUILD)/vt_models.v
	$(call sim_netlist,$(SIM_TOP_SOURCE),$(SIM_T)/netlist.v)
	$(call sim_netlist,$(SIM_TOP_PARTITION_SOURCE),$(SIM_T)/partition.v)
	$(call scan_trace,$(SIM_T),$(TOP),5,$(SIM_TOP_NETLISTS),$(if $(SIM_TOP_STITCH_LOG),$(TOP)=$(SIM_TOP_STITCH_LOG)))

scan-shift-top: $(SIM_BUILD)/vt_models.v $(if $(SCAN_PLUSARGS),,scan-trace-top)
	$(if $(SCAN_PLUSARGS),$(call sim_netlist,$(SIM_TOP_SOURCE),$(SIM_T)/netlist.v))
	$(if $(SCAN_PLUSARGS),$(call sim_netlist,$(SIM_TOP_PARTITION_SOURCE),$(SIM_T)/partition.v))
	$(call sim_run,$(SIM_T),shift,scan_shift_tb,-D TOP_LEVEL $(SHIFT_FILES) $(SIM_TOP_NETLISTS),\
	  -f $(or $(SCAN_PLUSARGS),$(SIM_T)/chains.f),SCAN SHIFT)

# reset from an unknown state; RESET_PLUSARGS=+skip_reset leaves the resets
# high, to see the check fail
RESET_PLUSARGS ?=

.PHONY: reset-sim-partition reset-sim-top
reset-sim-partition: $(SIM_BUILD)/vt_models.v
	$(call sim_netlist,$(SIM_PARTITION_SOURCE),$(SIM_P)/netlist.v)
	$(call sim_run,$(SIM_P),reset,reset_partition_tb,$(ROOT)/rtl/cpr_pkg.sv $(ROOT)/tb/gate/reset_probe.sv \
	  $(ROOT)/tb/gate/reset_partition_tb.sv $(SIM_MODELS) $(SIM_PARTITION_NETLISTS),$(RESET_PLUSARGS),RESET SIM)

reset-sim-top: $(SIM_BUILD)/vt_models.v
	$(call sim_netlist,$(SIM_TOP_SOURCE),$(SIM_T)/netlist.v)
	$(call sim_netlist,$(SIM_TOP_PARTITION_SOURCE),$(SIM_T)/partition.v)
	$(call sim_run,$(SIM_T),reset,reset_top_tb,$(ROOT)/rtl/cpr_pkg.sv $(ROOT)/tb/gate/reset_probe.sv \
	  $(ROOT)/tb/gate/reset_top_tb.sv $(SIM_MODELS) $(SIM_TOP_NETLISTS),$(RESET_PLUSARGS),RESET SIM)

# each check once more on bad inputs, where it must fail
.PHONY: sim-selftest-partition sim-selftest-top
sim-selftest-partition sim-selftest-top: sim-selftest-%:
	SIM_BUILD=$(SIM_BUILD) bash $(ROOT)/tests/scan_shift_selftest.sh $*
	SIM_BUILD=$(SIM_BUILD) bash $(ROOT)/tests/reset_sim_selftest.sh $*

# reference model alone against the channel's true phase, one run a seed.
# Every seed runs before the verdict, which needs exit 0 and MODEL PASS as
# the last line of each log. Seeds that give the same figures fail as well,
# because then +seed did not reach the bench.
MODEL_SEEDS ?= 1 2 3
MODEL_FILES ?= $(addprefix $(ROOT)/,rtl/cpr_pkg.sv tb/cpr_model_pkg.sv tb/cpr_stim_pkg.sv tb/cpr_model_check.sv)
SIM_M = $(SIM_BUILD)/model

.PHONY: model-selftest
model-selftest:
	@mkdir -p $(SIM_M)
	printf '%s\n' $(MODEL_FILES) > $(SIM_M)/files.f
	cd $(SIM_M) && for seed in $(MODEL_SEEDS); do \
	  $(SIM_EXE) sim $(SIM_OPTIONS) --top cpr_model_check -f files.f +seed=$$seed > seed$$seed.log 2>&1; \
	  echo $$? > seed$$seed.exit; \
	done
	@cd $(SIM_M) && failed=0 && for seed in $(MODEL_SEEDS); do \
	  verdict=$$(tail -n 1 seed$$seed.log); \
	  if [ "$$verdict" = "MODEL PASS" ] && [ "$$(cat seed$$seed.exit)" = 0 ]; then \
	    echo "seed $$seed: MODEL PASS"; \
	  elif [[ "$$verdict" == "MODEL FAIL"* ]]; then \
	    grep -E '^(64|256)-QAM|FAIL:' seed$$seed.log | grep -B1 'FAIL:' | grep -v '^--'; \
	    echo "seed $$seed: $$verdict (exit $$(cat seed$$seed.exit))"; failed=1; \
	  else \
	    tail -20 seed$$seed.log; \
	    echo "$(SIM_M)/seed$$seed.log: no verdict (exit $$(cat seed$$seed.exit))"; failed=1; \
	  fi; \
	  grep '^  rms phase error' seed$$seed.log > seed$$seed.figures; \
	done; \
	for first in $(MODEL_SEEDS); do for second in $(MODEL_SEEDS); do \
	  if [ $$first -lt $$second ] && [ -s seed$$first.figures ] && cmp -s seed$$first.figures seed$$second.figures; then \
	    echo "seeds $$first and $$second: the same figures"; failed=1; \
	  fi; \
	done; done; \
	test $$failed = 0 || { echo "$(SIM_M): MODEL did not pass"; exit 1; }
	@echo "MODEL PASS"
