# hand-off views of both levels, from their final routed databases, and their
# read-back against the layout
VIEWS = $(BUILD)/views
P_HANDOFF = $(VIEWS)/$(PARTITION)
T_HANDOFF = $(VIEWS)/$(TOP)
T_VIEWS = $(TOP_BUILD)/views
VIEW_MODES = func shift
VIEWS_THREADS ?= 4
VIEWS_EMPTY_CELLS = $(basename $(notdir $(P_ADDITIONAL_LIBS)))

P_HANDOFF_FILES = $(addprefix $(P_HANDOFF)/$(PARTITION),.gds .lef .v .spef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
T_HANDOFF_FILES = $(addprefix $(T_HANDOFF)/$(TOP),.gds .lef .v .spef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# $(call handoff_copy,source,target)
define handoff_copy
@mkdir -p $(dir $(2))
cp $(1) $(2).new
@test -s $(2).new || { echo "$(2): $(1) is empty"; exit 1; }
mv $(2).new $(2)
endef

# $(call handoff_session,flow,script,log,settings)
define handoff_session
@mkdir -p $(dir $(3))
$(1) NUM_CORES=$(VIEWS_THREADS) run RUN_SCRIPT=$(ROOT)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) \
  $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# partition: the routed views that the top's flow reads, and the layout's own files
$(P_HANDOFF)/$(PARTITION).gds: $(P_ECO_RESULTS)/6_final.odb
	$(call handoff_copy,$(P_ECO_RESULTS)/6_final.gds,$@)

$(P_HANDOFF)/$(PARTITION).v: $(P_ECO_RESULTS)/6_final.odb
	$(call handoff_copy,$(P_ECO_RESULTS)/6_final.v,$@)

$(P_HANDOFF)/$(PARTITION).spef: $(P_ECO_RESULTS)/6_final.odb
	$(call handoff_copy,$(P_ECO_RESULTS)/6_final.spef,$@)

$(P_HANDOFF)/$(PARTITION).lef: $(ROUTED_VIEWS)/$(PARTITION).lef
	$(call handoff_copy,$<,$@)

$(P_HANDOFF)/$(PARTITION)_%.lib: $(ROUTED_VIEWS)/$(PARTITION)_%.lib
	$(call handoff_copy,$<,$@)

$(P_HANDOFF)/$(PARTITION)_%.sdc: $(P_ECO_RESULTS)/6_final.odb $(PARTITION_SDC) $(ROOT)/flow/scripts/mode_constraints.tcl
	$(call handoff_session,$(PARTITION_FLOW),mode_constraints.tcl,$(P_VIEWS)/sdc_$*.log,\
	  VIEW_ODB=$(P_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(P_ECO_RESULTS)/6_final.spef VIEW_SDC=$(PARTITION_SDC) \
	  VIEW_MODE=$* VIEW_SLOW_LIB_FILES='$(VIEW_LIBS_slow)' VIEW_FAST_LIB_FILES='$(VIEW_LIBS_fast)' VIEW_CONSTRAINTS=$@.new)
	@grep -q '^create_clock' $@.new || { echo "$@.new: no clock"; exit 1; }
	mv $@.new $@

# top: the abstract with the keep-out open below the mesh, one timing view a
# corner on the partition's routed view of the same corner, from the
# constraints without a driving cell, and the layout's own files. The timing
# views take the layout tool's settings in VIEW_TOOL, so that they are timed as
# the chip's sign-off times them.
T_VIEW_PARTITION_slow = $$(WC_NLDM_LIB_FILES) $(ROUTED_VIEWS)/$(PARTITION)_slow.lib
T_VIEW_PARTITION_typical = $$(TC_NLDM_LIB_FILES) $(ROUTED_VIEWS)/$(PARTITION)_typical.lib
T_VIEW_PARTITION_fast = $$(BC_NLDM_LIB_FILES) $(ROUTED_VIEWS)/$(PARTITION)_fast.lib
KEEPOUT_OPEN_BELOW = M8

$(T_HANDOFF)/$(TOP).gds: $(T_ECO_RESULTS)/6_final.odb
	$(call handoff_copy,$(T_ECO_RESULTS)/6_final.gds,$@)

$(T_HANDOFF)/$(TOP).v: $(T_ECO_RESULTS)/6_final.odb
	$(call handoff_copy,$(T_ECO_RESULTS)/6_final.v,$@)

$(T_HANDOFF)/$(TOP).spef: $(T_ECO_RESULTS)/6_final.odb
	$(call handoff_copy,$(T_ECO_RESULTS)/6_final.spef,$@)

$(T_HANDOFF)/$(TOP).lef: $(T_ECO_RESULTS)/6_final.odb $(ROOT)/flow/scripts/keepout_abstract.tcl
	$(call handoff_session,$(TOP_FLOW),keepout_abstract.tcl,$(T_VIEWS)/view_lef.log,\
	  VIEW_ODB=$(T_ECO_RESULTS)/6_final.odb VIEW_LEF=$@.new VIEW_OPEN_BELOW=$(KEEPOUT_OPEN_BELOW))
	@grep -q '^MACRO $(TOP)$$' $@.new || { echo "$@.new: no macro $(TOP)"; exit 1; }
	@grep '^abstract:' $(T_VIEWS)/view_lef.log
	mv $@.new $@

$(T_VIEWS)/$(TOP).sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	@test $$(grep -c '^[[:space:]]*set_driving_cell' $<) -gt 0 || { echo "$<: no set_driving_cell line to leave out"; exit 1; }
	@! grep -q 'driving_cell' $@.new || { echo "$@: a driving cell is still set"; exit 1; }
	mv $@.new $@

$(T_HANDOFF)/$(TOP)_%.lib: $(T_ECO_RESULTS)/6_final.odb $(ROUTED_VIEWS)/$(PARTITION)_%.lib $(T_VIEWS)/$(TOP).sdc \
  $(ROOT)/flow/scripts/routed_views.tcl $(VIEW_TOOL_SETTINGS)
	$(call handoff_session,$(TOP_FLOW),routed_views.tcl,$(T_VIEWS)/view_$*.log,\
	  VIEW_ODB=$(T_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(T_ECO_RESULTS)/6_final.spef VIEW_SDC=$(T_VIEWS)/$(TOP).sdc \
	  VIEW_CORNER=$* VIEW_LIB_FILES='$(T_VIEW_PARTITION_$*)' VIEW_LIB=$@.new $(VIEW_TOOL))
	@grep -Eq 'cell *\( *"?$(TOP)"? *\)' $@.new || { echo "$@.new: no cell $(TOP)"; exit 1; }
	mv $@.new $@

$(T_HANDOFF)/$(TOP)_%.sdc: $(T_ECO_RESULTS)/6_final.odb $(ROUTED_LIBS) $(TOP_SDC) $(ROOT)/flow/scripts/mode_constraints.tcl
	$(call handoff_session,$(TOP_FLOW),mode_constraints.tcl,$(T_VIEWS)/sdc_$*.log,\
	  VIEW_ODB=$(T_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(T_ECO_RESULTS)/6_final.spef VIEW_SDC=$(TOP_SDC) \
	  VIEW_MODE=$* VIEW_SLOW_LIB_FILES='$(T_VIEW_PARTITION_slow)' VIEW_FAST_LIB_FILES='$(T_VIEW_PARTITION_fast)' \
	  VIEW_CONSTRAINTS=$@.new)
	@grep -q '^create_clock' $@.new || { echo "$@.new: no clock"; exit 1; }
	mv $@.new $@

# The kit has one set of extraction rules, which sign-off reads at every
# corner, so one SPEF of each level serves SS, TT and FF.
.PHONY: views
views: $(P_HANDOFF_FILES) $(T_HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "$$file: missing or empty"; exit 1; }; done
	@ls -l $^ | awk '{ printf "%12d  %s\n", $$5, $$NF }'
	@echo "views: $(VIEWS_EMPTY_CELLS) is a black box, an empty cell in both GDS files, since the kit has no layout of it"
	@echo "views: the top's GDS holds the partition's own, merged by the flow"
	@echo "views: one SPEF a level serves SS, TT and FF, since the kit has one set of extraction rules"
	@echo "views: the timing views hold the OCV derate in their port checks, and their delays take the reader's own derate"

# read-back: the top's abstract and timing view at SS and FF as a chip reads
# them, against flat timing of the same layout, and its GDS against its DEF
VIEWS_CHECK = $(BUILD)/views_check
VIEWS_STA ?= sta
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
VIEWS_CHECK_CORNERS = slow fast
V_FLAT_LIBS_slow = $(FLAT_TIMING_SLOW_LIBS)
V_FLAT_LIBS_fast = $(FLAT_TIMING_FAST_LIBS)

# Both sessions time every port at zero delay against its own clock, with a
# 20 ps transition at every input and the specification's 5 fF at every
# output. Arcs do not depend on the period, so both clocks take 1 ns.
PORT_ARC_SETTINGS = PORT_ARC_CLOCKS="clk_core clk_fabric" PORT_ARC_PERIOD=1000 PORT_ARC_SLEW=20 PORT_ARC_LOAD=5

# The view interpolates its tables between the characterized transitions and
# loads, and it lumps the wire at each pin into a pin capacitance. Together
# these moved its arcs by up to 1.1 ps at SS and 0.9 ps at FF from flat
# timing on the layout of r15, so arcs may differ by 2 ps.
VIEWS_ARC_TOLERANCE = 2

# the top's abstract: pins by name on their side and layer (the first
# expression that matches counts), the keep-out open and the mesh closed
TOP_PIN_LAYER_HORIZONTAL = $(shell sed -n 's/^export PIN_LAYER_HORIZONTAL = //p' $(TOP_CONFIG))
TOP_PIN_LAYER_VERTICAL = $(shell sed -n 's/^export PIN_LAYER_VERTICAL = //p' $(TOP_CONFIG))
TOP_SUPPLY_LAYERS = $(shell sed -n 's/^export PDN_PIN_LAYERS = //p' $(TOP_CONFIG))
MESH_LAYERS = M8 M9
# from three quarters of the width and two thirds of the height to the
# north-east corner
VIEWS_KEEPOUT = 3/4 2/3
VIEWS_LAYOUT_ARGS = --keepout-from $(VIEWS_KEEPOUT) --open-below $(KEEPOUT_OPEN_BELOW) --closed $(MESH_LAYERS) \
  --side west $(TOP_PIN_LAYER_HORIZONTAL) ^in_ --side east $(TOP_PIN_LAYER_HORIZONTAL) ^out_ \
  --side south $(TOP_PIN_LAYER_VERTICAL) . --supplies VDD VSS --supply-layers $(TOP_SUPPLY_LAYERS)

# the top's GDS: its partitions where the DEF places them, the SRAM as an
# empty cell, and no layer of the kit below the mesh in the keep-out
KIT_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
VIEWS_GDS_ARGS = --top $(TOP) --def $(T_ECO_RESULTS)/6_final.def --block $(PARTITION) \
  --block-lef $(P_HANDOFF)/$(PARTITION).lef --count 8 --empty $(VIEWS_EMPTY_CELLS) --layer-map $(KIT_LAYER_MAP) \
  --keepout-from $(VIEWS_KEEPOUT) --allowed M8 V8 M9 V9

$(VIEWS_CHECK)/$(TOP)_host.v: $(T_HANDOFF)/$(TOP).v $(ROOT)/scripts/views_check.py
	@mkdir -p $(dir $@)
	python3 $(ROOT)/scripts/views_check.py host --netlist $< --module $(TOP) --host $(TOP)_host --out $@

$(VIEWS_CHECK)/read_back_%/arcs.txt: $(VIEWS_CHECK)/$(TOP)_host.v $(T_HANDOFF)/$(TOP).lef $(T_HANDOFF)/$(TOP)_%.lib \
  $(VIEWS_CHECK)/derates_$(TOP).sdc $(ROOT)/flow/scripts/views_read_back.tcl $(ROOT)/flow/scripts/port_arcs.tcl
	$(call handoff_session,$(TOP_FLOW),views_read_back.tcl,$(VIEWS_CHECK)/read_back_$*/session.log,\
	  READ_BACK_LEF=$(T_HANDOFF)/$(TOP).lef READ_BACK_LIBERTY=$(T_HANDOFF)/$(TOP)_$*.lib \
	  READ_BACK_HOST=$(VIEWS_CHECK)/$(TOP)_host.v READ_BACK_HOST_MODULE=$(TOP)_host READ_BACK_CELL=$(TOP) \
	  READ_BACK_DUMP=$(VIEWS_CHECK)/read_back_$*/dump.txt READ_BACK_DERATES=$(VIEWS_CHECK)/derates_$(TOP).sdc \
	  $(PORT_ARC_SETTINGS) PORT_ARC_OUT=$@.new)
	mv $@.new $@

$(VIEWS_CHECK)/derates_%.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(dir $@)
	grep '^[[:space:]]*set_timing_derate' $< > $@.new
	@test -s $@.new || { echo "$<: no derate"; exit 1; }
	mv $@.new $@

# The flat layout takes the derates of both levels: the OCV and the SRAM's
# margin. A flat session takes about 6 GB, so the fast one waits for the slow
# one.
V_DERATES = $(VIEWS_CHECK)/derates_$(TOP).sdc $(VIEWS_CHECK)/derates_$(PARTITION).sdc
$(VIEWS_CHECK)/flat_fast/arcs.txt: | $(VIEWS_CHECK)/flat_slow/arcs.txt
$(VIEWS_CHECK)/flat_%/arcs.txt: $(T_HANDOFF)/$(TOP).v $(T_HANDOFF)/$(TOP).spef $(P_HANDOFF)/$(PARTITION).v \
  $(P_HANDOFF)/$(PARTITION).spef $(V_DERATES) $(ROOT)/scripts/flat_port_arcs.tcl $(ROOT)/flow/scripts/port_arcs.tcl
	@mkdir -p $(dir $@)
	FLAT_TOP=$(TOP) FLAT_BLOCK=$(PARTITION) FLAT_LIBERTY="$(V_FLAT_LIBS_$*)" \
	  FLAT_NETLISTS="$(T_HANDOFF)/$(TOP).v $(P_HANDOFF)/$(PARTITION).v" FLAT_SPEF=$(T_HANDOFF)/$(TOP).spef \
	  FLAT_BLOCK_SPEF=$(P_HANDOFF)/$(PARTITION).spef FLAT_DERATES="$(V_DERATES)" $(PORT_ARC_SETTINGS) \
	  PORT_ARC_OUT=$@.new /usr/bin/time -f "%e s, %M kB" \
	  $(VIEWS_STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(ROOT)/scripts/flat_port_arcs.tcl \
	  > $(dir $@)session.log 2>&1 || { tail -20 $(dir $@)session.log; exit 1; }
	@tail -2 $(dir $@)session.log
	mv $@.new $@

V_READ_BACK = $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK)/read_back_$(corner)/arcs.txt)
V_FLAT = $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK)/flat_$(corner)/arcs.txt)

.PHONY: views-check
views-check: $(V_READ_BACK) $(V_FLAT) $(T_HANDOFF)/$(TOP).gds $(T_ECO_RESULTS)/6_final.odb $(P_HANDOFF)/$(PARTITION).lef
	@test -n "$(KLAYOUT_PYTHON)" || { echo "views check: no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  python3 $(ROOT)/scripts/views_check.py layout --dump $(VIEWS_CHECK)/read_back_$$corner/dump.txt \
	    $(VIEWS_LAYOUT_ARGS) || status=1; \
	done; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  python3 $(ROOT)/scripts/views_check.py arcs --view $(VIEWS_CHECK)/read_back_$$corner/arcs.txt \
	    --flat $(VIEWS_CHECK)/flat_$$corner/arcs.txt --corner $$corner --tolerance $(VIEWS_ARC_TOLERANCE) || status=1; \
	done; \
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/views_check.py gds --gds $(T_HANDOFF)/$(TOP).gds $(VIEWS_GDS_ARGS) || status=1; \
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) LAYOUT_ARGS="$(VIEWS_LAYOUT_ARGS)" GDS_ARGS="$(VIEWS_GDS_ARGS)" \
	  bash $(ROOT)/tests/views_check_selftest.sh $(VIEWS_CHECK) $(T_HANDOFF)/$(TOP).gds || status=1; \
	if [ $$status -ne 0 ]; then echo "views check: FAIL"; else echo "views check: PASS"; fi; \
	exit $$status
