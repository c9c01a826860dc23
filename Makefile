ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff
BUILD ?= $(ROOT)/build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth-partition floorplan-partition place-partition synth-top floorplan-top place-top
all: place-partition

# A stage is redone when the content of its inputs changes. Its key file
# holds their hashes and is rewritten only when these differ, so make's
# dates follow content. Each key holds the key of the stage before.
# $(call update_key,key file,input files,settings)
define update_key
@mkdir -p $(dir $(1))
@{ sha256sum $(sort $(2)); printf '%s\n' '$(strip $(3))'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# partition
PARTITION := cpr_partition
PARTITION_BUILD ?= $(BUILD)/$(PARTITION)
PARTITION_RTL ?= $(ROOT)/rtl/cpr_pkg.sv $(filter-out %/cpr_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
PARTITION_SDC ?= $(ROOT)/constraints/$(PARTITION).sdc
PARTITION_CONFIG := $(ROOT)/flow/$(PARTITION)/config.mk
PARTITION_RESETS := rst_core_n

P_RESULTS = $(PARTITION_BUILD)/results/asap7/$(PARTITION)/base
P_REPORTS = $(PARTITION_BUILD)/reports/asap7/$(PARTITION)/base
P_LISTS = $(PARTITION_BUILD)/lists
P_KEYS = $(PARTITION_BUILD)/keys

# The flow's own goals run one after the other, also under make -j.
PARTITION_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_BUILD) $(FLOW_TOOL)
# Synthesis never picks a scan register; the layout may size the scan
# registers that the floorplan swapped in, so its list leaves them out.
LAYOUT_DONT_USE = $$(echo $$(grep -v '^SDFH' $(P_LISTS)/dont_use.txt))
PARTITION_FLOW_LISTS = \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  SCAN_TWIN_FILE=$(P_LISTS)/scan_twins.txt \
  HOLD_CELLS_FILE=$(P_LISTS)/hold_cells.txt \
  CTS_BUF_LIST="$$(echo $$(cat $(P_LISTS)/clock_buffers.txt))" \
  SLVT_CAP_FILE=$(P_LISTS)/slvt_cap.tcl

# kit files and settings of the flow, as the flow itself resolves them
KIT_VARIABLES = WC_NLDM_LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
  SLVT_SHARE_LIMIT CLOCK_TREE_VT HOLD_VT
$(PARTITION_BUILD)/kit.mk: $(PARTITION_CONFIG) $(ROOT)/flow/common.mk
	@mkdir -p $(dir $@)
	$(PARTITION_FLOW) $(addprefix print-,$(KIT_VARIABLES)) | sed -n 's/^\([A-Z0-9_]*\): /P_\1 := /p' > $@.new
	@test $$(wc -l < $@.new) -eq $(words $(KIT_VARIABLES)) || { echo "flow settings incomplete in $@.new"; exit 1; }
	mv $@.new $@
-include $(PARTITION_BUILD)/kit.mk

# cell lists
LIST_SCRIPTS = $(addprefix $(ROOT)/scripts/,dont_use.tcl clock_buffers.tcl hold_cells.tcl slvt_cap.tcl liberty.tcl)
$(P_KEYS)/lists: FORCE
	$(call update_key,$@,$(LIST_SCRIPTS) $(P_WC_NLDM_LIB_FILES),$(P_DONT_USE_CELLS) $(P_SLVT_SHARE_LIMIT) $(P_CLOCK_TREE_VT) $(P_HOLD_VT))

$(P_LISTS)/done: $(P_KEYS)/lists
	@mkdir -p $(P_LISTS)
	tclsh $(ROOT)/scripts/dont_use.tcl -out $(P_LISTS)/dont_use.txt -twins $(P_LISTS)/scan_twins.txt \
	  -bar "$(P_DONT_USE_CELLS)" $(P_WC_NLDM_LIB_FILES)
	tclsh $(ROOT)/scripts/clock_buffers.tcl -out $(P_LISTS)/clock_buffers.txt -dont_use $(P_LISTS)/dont_use.txt \
	  -vt $(P_CLOCK_TREE_VT) $(P_WC_NLDM_LIB_FILES)
	tclsh $(ROOT)/scripts/hold_cells.tcl -out $(P_LISTS)/hold_cells.txt -dont_use $(P_LISTS)/dont_use.txt \
	  -vt $(P_HOLD_VT) $(P_WC_NLDM_LIB_FILES)
	tclsh $(ROOT)/scripts/slvt_cap.tcl -out $(P_LISTS)/slvt_cap.tcl -dont_use $(P_LISTS)/dont_use.txt \
	  -limit $(P_SLVT_SHARE_LIMIT) $(P_WC_NLDM_LIB_FILES)
	touch $@

# synthesis
$(P_KEYS)/synth: $(P_LISTS)/done FORCE
	$(call update_key,$@,$(PARTITION_RTL) $(PARTITION_SDC) $(P_LISTS)/dont_use.txt $(TOOLS_DIR)/synth.tcl \
	  $(P_WC_NLDM_LIB_FILES) $(P_ADDITIONAL_LIBS),$(PARTITION) $(PARTITION_RTL) $(SYNTH_SETTINGS))

$(P_RESULTS)/1_synth.odb: $(P_KEYS)/synth
	@mkdir -p $(P_RESULTS) $(P_REPORTS)/synth
	$(call synthesize,$(PARTITION),$(PARTITION_RTL),$(PARTITION_SDC),$(P_WC_NLDM_LIB_FILES) $(P_ADDITIONAL_LIBS),\
	  $(P_LISTS)/dont_use.txt,$(P_TIEHI_CELL_AND_PORT) $(P_TIELO_CELL_AND_PORT),$(PARTITION_RESETS),\
	  $(P_RESULTS)/1_2_yosys.v,$(P_REPORTS)/synth)
	cp $(PARTITION_SDC) $(P_RESULTS)/1_2_yosys.sdc
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) do-1_synth
	$(call write_def,$@,$(P_RESULTS)/1_synth.def)
	cp $(P_RESULTS)/1_2_yosys.v $(PARTITION_BUILD)/synth.v

synth-partition: $(P_RESULTS)/1_synth.odb

# floorplan: scan swap, outline, pins, macro, taps, power grid
FLOORPLAN_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,floorplan.tcl scan_swap.tcl pin_plan.tcl pins.tcl \
  macro_place.tcl pdn.tcl technology.tcl)
$(P_KEYS)/floorplan: $(P_KEYS)/synth FORCE
	$(call update_key,$@,$(P_KEYS)/synth $(FLOORPLAN_SCRIPTS) $(PARTITION_CONFIG) $(ROOT)/flow/$(PARTITION)/layer_rc.tcl \
	  $(ROOT)/flow/common.mk \
	  $(TOOLS_DIR)/tools.mk $(P_LISTS)/dont_use.txt $(P_LISTS)/scan_twins.txt $(P_LISTS)/hold_cells.txt,)

$(P_RESULTS)/2_floorplan.odb: $(P_KEYS)/floorplan $(P_RESULTS)/1_synth.odb
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) do-floorplan
	$(call write_def,$@,$(P_RESULTS)/2_floorplan.def)
	cp $(P_RESULTS)/2_floorplan.def $(PARTITION_BUILD)/floorplan.def

floorplan-partition: $(P_RESULTS)/2_floorplan.odb

# placement: global placement, scan stitching, repair, detailed placement
PLACE_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,scan_stitch.tcl vt_cap.tcl technology.tcl)
$(P_KEYS)/place: $(P_KEYS)/floorplan FORCE
	$(call update_key,$@,$(P_KEYS)/floorplan $(PLACE_SCRIPTS) $(P_LISTS)/slvt_cap.tcl,)

$(P_RESULTS)/3_place.odb: $(P_KEYS)/place $(P_RESULTS)/2_floorplan.odb
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) do-place
	$(call write_def,$@,$(P_RESULTS)/3_place.def)
	cp $(P_RESULTS)/3_place.def $(PARTITION_BUILD)/placed.def
	@grep -E '^(wns|tns) max' $(P_REPORTS)/3_detailed_place.rpt

place-partition: $(P_RESULTS)/3_place.odb

# hand-off views: the layout abstract, and one timing view a corner, each
# corner in a session of its own, from the placed partition for now
VIEW_SOURCE ?= $(P_RESULTS)/3_place.odb
VIEW_CORNERS = slow typical fast
VIEW_LIBS_slow = $$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
VIEW_LIBS_typical = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
VIEW_LIBS_fast = $$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
P_VIEWS = $(PARTITION_BUILD)/views
P_LEF = $(PARTITION_BUILD)/$(PARTITION).lef
P_LIBS = $(foreach corner,$(VIEW_CORNERS),$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)

$(P_VIEWS)/$(PARTITION).sdc: $(PARTITION_SDC)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	@test $$(grep -c '^[[:space:]]*set_driving_cell' $<) -gt 0 || { echo "$<: no set_driving_cell line to leave out"; exit 1; }
	@! grep -q 'driving_cell' $@.new || { echo "$@: a driving cell is still set"; exit 1; }
	mv $@.new $@

$(P_LEF): $(VIEW_SOURCE) $(ROOT)/flow/scripts/abstract.tcl
	@mkdir -p $(P_VIEWS)
	$(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=view_lef \
	  ABSTRACT_ODB=$(VIEW_SOURCE) ABSTRACT_LEF=$@.new > $(P_VIEWS)/lef.log 2>&1 || { tail -20 $(P_VIEWS)/lef.log; exit 1; }
	mv $@.new $@

$(PARTITION_BUILD)/$(PARTITION)_%.lib: $(VIEW_SOURCE) $(P_VIEWS)/$(PARTITION).sdc $(ROOT)/flow/scripts/abstract.tcl
	@mkdir -p $(P_VIEWS)
	$(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=view_$* \
	  ABSTRACT_ODB=$(VIEW_SOURCE) ABSTRACT_SDC=$(P_VIEWS)/$(PARTITION).sdc ABSTRACT_CORNER=$* \
	  ABSTRACT_LIB_FILES='$(VIEW_LIBS_$*)' ABSTRACT_LIB=$@.new > $(P_VIEWS)/$*.log 2>&1 || { tail -20 $(P_VIEWS)/$*.log; exit 1; }
	@grep -Eq 'cell *\( *"?$(PARTITION)"? *\)' $@.new || { echo "$@.new: no cell $(PARTITION)"; exit 1; }
	mv $@.new $@

.PHONY: abstract-partition
abstract-partition: $(P_LEF) $(P_LIBS)

# top level, with the partition as a hardened block from its views
TOP := cpr_top
TOP_BUILD ?= $(BUILD)/$(TOP)
TOP_RTL ?= $(PARTITION_RTL)
TOP_SDC ?= $(ROOT)/constraints/$(TOP).sdc
TOP_CONFIG := $(ROOT)/flow/$(TOP)/config.mk
TOP_RESETS := rst_core_n rst_fabric_n
# port_skew.tcl belongs to the ECO stage alone, whose key names it
TOP_SCRIPTS = $(filter-out %/port_skew.tcl,$(wildcard $(ROOT)/flow/$(TOP)/*.tcl))

# The top reads the partition's views from its own run, or from a folder that
# PARTITION_VIEWS names, such as that of a routed partition built elsewhere.
PARTITION_VIEWS ?= $(PARTITION_BUILD)
T_VIEW_LEF = $(PARTITION_VIEWS)/$(PARTITION).lef
T_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)
P_SLOW_LIB = $(PARTITION_VIEWS)/$(PARTITION)_slow.lib

T_RESULTS = $(TOP_BUILD)/results/asap7/$(TOP)/base
T_REPORTS = $(TOP_BUILD)/reports/asap7/$(TOP)/base
T_KEYS = $(TOP_BUILD)/keys

# the kit's files and the cell lists are the partition's, from the same kit
TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) $(FLOW_TOOL)

# The top is built on the routed partition's views. Built in this checkout,
# they are copied over the placed ones by views-partition, which must end
# before the top reads them, also under make -j.
ifeq ($(PARTITION_VIEWS),$(PARTITION_BUILD))
TOP_VIEW_INPUTS = | views-partition
else
TOP_VIEW_INPUTS = $(T_VIEW_LIBS)
endif

# synthesis
$(T_KEYS)/synth: $(P_LISTS)/done FORCE $(TOP_VIEW_INPUTS)
	$(call update_key,$@,$(TOP_RTL) $(TOP_SDC) $(P_LISTS)/dont_use.txt $(TOOLS_DIR)/synth.tcl \
	  $(P_WC_NLDM_LIB_FILES) $(P_SLOW_LIB),$(TOP) $(TOP_RTL) $(SYNTH_SETTINGS))

$(T_RESULTS)/1_synth.odb: $(T_KEYS)/synth
	@mkdir -p $(T_RESULTS) $(T_REPORTS)/synth
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(P_WC_NLDM_LIB_FILES) $(P_SLOW_LIB),\
	  $(P_LISTS)/dont_use.txt,$(P_TIEHI_CELL_AND_PORT) $(P_TIELO_CELL_AND_PORT),$(TOP_RESETS),\
	  $(T_RESULTS)/1_2_yosys.v,$(T_REPORTS)/synth)
	cp $(TOP_SDC) $(T_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) do-1_synth
	$(call write_def,$@,$(T_RESULTS)/1_synth.def)
	cp $(T_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

synth-top: $(T_RESULTS)/1_synth.odb

# floorplan: outline from the partitions, scan swap, pins, partitions and
# keep-out, taps, power grid
TOP_FLOORPLAN_SCRIPTS = $(TOP_SCRIPTS) $(addprefix $(ROOT)/flow/scripts/,pin_plan.tcl scan_swap.tcl technology.tcl)
$(T_KEYS)/floorplan: $(T_KEYS)/synth $(T_VIEW_LEF) $(T_VIEW_LIBS) FORCE
	$(call update_key,$@,$(T_KEYS)/synth $(TOP_FLOORPLAN_SCRIPTS) $(TOP_CONFIG) $(ROOT)/flow/$(TOP)/layer_rc.tcl \
	  $(ROOT)/flow/common.mk \
	  $(TOOLS_DIR)/tools.mk $(T_VIEW_LEF) $(T_VIEW_LIBS) $(P_LISTS)/dont_use.txt $(P_LISTS)/scan_twins.txt \
	  $(P_LISTS)/hold_cells.txt,)

$(T_RESULTS)/2_floorplan.odb: $(T_KEYS)/floorplan $(T_RESULTS)/1_synth.odb
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) do-floorplan
	$(call write_def,$@,$(T_RESULTS)/2_floorplan.def)
	cp $(T_RESULTS)/2_floorplan.def $(TOP_BUILD)/floorplan.def

floorplan-top: $(T_RESULTS)/2_floorplan.odb

# placement: global placement, scan stitching, repair, detailed placement
$(T_KEYS)/place: $(T_KEYS)/floorplan FORCE
	$(call update_key,$@,$(T_KEYS)/floorplan $(PLACE_SCRIPTS) $(P_LISTS)/slvt_cap.tcl,)

$(T_RESULTS)/3_place.odb: $(T_KEYS)/place $(T_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) do-place
	$(call write_def,$@,$(T_RESULTS)/3_place.def)
	cp $(T_RESULTS)/3_place.def $(TOP_BUILD)/placed.def
	@grep -E '^(wns|tns) max' $(T_REPORTS)/3_detailed_place.rpt

place-top: $(T_RESULTS)/3_place.odb

# layout picture of the placed top, drawn by OpenROAD from the DEF; at the
# top's size the cells show only in an image about 2,400 pixels wide
TOP_PICTURE = $(ROOT)/doc/images/$(TOP).png
TOP_FINAL_RESULTS = $(TOP_BUILD)/results/asap7/$(TOP)/eco
$(TOP_PICTURE): $(TOP_FINAL_RESULTS)/6_final.odb $(ROOT)/scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) OPENROAD_EXE=$(PICTURE_EXE) run RUN_SCRIPT=$(ROOT)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_LEFS='$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)' \
	  PICTURE_DEF=$(TOP_FINAL_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=800 > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

.PHONY: picture-top
picture-top: $(TOP_PICTURE)

# top back end
# clock tree: port registers to their pins, one tree a clock, on which the
# partitions' pins are balanced by the trees inside them, the constraints
# read again for the port budgets, repair at both corners, the SLVT cap
TOP_CTS_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,port_registers.tcl back_end.tcl vt_cap.tcl technology.tcl) \
  $(addprefix $(ROOT)/flow/$(TOP)/,tree_prepare.tcl tree_repair.tcl balance.tcl) $(TOOLS_DIR)/layout_top.tcl
$(T_KEYS)/cts: $(T_KEYS)/place FORCE
	$(call update_key,$@,$(T_KEYS)/place $(TOP_CTS_SCRIPTS) $(P_LISTS)/clock_buffers.txt $(P_LISTS)/hold_cells.txt \
	  $(ROOT)/flow/$(TOP)/margins.mk,)

$(T_RESULTS)/4_cts.odb: $(T_KEYS)/cts $(T_RESULTS)/3_place.odb
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) $(TOP_FLOW_TOOL) TREE_SDC_FILE=$(TOP_SDC) do-cts
	$(call write_def,$@,$(T_RESULTS)/4_cts.def)
	cp $(T_RESULTS)/4_cts.def $(TOP_BUILD)/cts.def
	@grep -E 'slack|cells' $(T_REPORTS)/4_cts_figures.rpt

.PHONY: cts-top
cts-top: $(T_RESULTS)/4_cts.odb

# global route: repair on the routes' parasitics with the hold cells, the
# SLVT cap; the router stops on any overflow
TOP_GRT_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,route_repair.tcl back_end.tcl vt_cap.tcl) \
  $(addprefix $(ROOT)/flow/$(TOP)/,route_repair.tcl balance.tcl)
$(T_KEYS)/grt: $(T_KEYS)/cts FORCE
	$(call update_key,$@,$(T_KEYS)/cts $(TOP_GRT_SCRIPTS),)

$(T_RESULTS)/5_1_grt.odb: $(T_KEYS)/grt $(T_RESULTS)/4_cts.odb
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) $(TOP_FLOW_TOOL) TREE_SDC_FILE=$(TOP_SDC) do-5_1_grt
	$(call write_def,$@,$(T_RESULTS)/5_1_grt.def)
	cp $(T_RESULTS)/5_1_grt.def $(TOP_BUILD)/grt.def
	@grep -E 'slack|cells' $(T_REPORTS)/5_1_grt_figures.rpt

.PHONY: global-route-top
global-route-top: $(T_RESULTS)/5_1_grt.odb

# detailed route and filler cells
$(T_KEYS)/route: $(T_KEYS)/grt FORCE
	$(call update_key,$@,$(T_KEYS)/grt,)

$(T_RESULTS)/5_route.odb: $(T_KEYS)/route $(T_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) $(TOP_FLOW_TOOL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$@,$(T_RESULTS)/5_route.def)
	cp $(T_RESULTS)/5_route.def $(TOP_BUILD)/route.def
	@test -f $(T_REPORTS)/5_route_drc.rpt
	@echo "router violations: $$(grep -c '^violation type' $(T_REPORTS)/5_route_drc.rpt)"

.PHONY: route-top
route-top: $(T_RESULTS)/5_route.odb

# The routed stages extract as sign-off does, in a session of its own.
EXTRACTION_SCRIPTS = extraction.tcl rcx.tcl

# hold ECO on the routed database, as at the partition, after the port
# register ECO and a repair of slew and capacitance on sign-off's extraction
T_ECO_RESULTS = $(TOP_FINAL_RESULTS)
T_ECO_REPORTS = $(TOP_BUILD)/reports/asap7/$(TOP)/eco
# Before the hold ECO, tree buffers that only balance levels come out of the
# branches whose port registers are clocked too late against the mean
# (flow/cpr_top/port_skew.tcl): the sign-off bound of 5% of the period, less
# 5 ps, for clk_core, whose port registers the output stage holds. A buffer
# comes out only if its driver stands within PORT_SKEW_NEAR um: on r38 the
# output stage's branch runs 540 um east of the root, and the single-load
# buffers above its late leaves stood 10.2 and 13.9 um from their drivers, so
# at 10 um none came out and 19 (SS) to 46 (FF) port registers stayed beyond
# the bound. A buffer taken out leaves at most 15 um more clock wire on
# its driver, a BUFx12f. Where that is not enough, tree buffers above the
# late port registers take their SLVT twin (PORT_SKEW_FAST_VT), which needs
# no new routing: on trial r40 no buffer stood near enough, and 27 swaps
# brought 325 offsets beyond the bound (up to 41.68 ps at FF) within it.
PORT_SKEW_SETTINGS = PORT_SKEW_CLOCK=clk_core PORT_SKEW_LIMIT_PCT=5 PORT_SKEW_MARGIN=5 PORT_SKEW_NEAR=15 \
  TREE_BUFFER_CELLS=BUF TREE_BUFFER_NAMES=clkbuf_ PORT_SKEW_FAST_VT=SL

$(T_KEYS)/eco: $(T_KEYS)/route FORCE
	$(call update_key,$@,$(T_KEYS)/route $(addprefix $(ROOT)/flow/scripts/,eco_electrical.tcl eco_hold.tcl eco_trim.tcl back_end.tcl \
	  vt_cap.tcl $(EXTRACTION_SCRIPTS)) \
	  $(ROOT)/flow/$(TOP)/port_skew.tcl $(TOP_SDC) $(TOP_CONFIG),$(PORT_SKEW_SETTINGS))

$(T_ECO_RESULTS)/5_route.odb: $(T_KEYS)/eco $(T_RESULTS)/5_route.odb
	@mkdir -p $(T_ECO_RESULTS)
	cp $(T_RESULTS)/5_route.odb $(T_ECO_RESULTS)/5_0_skew_in.odb
	cp $(T_RESULTS)/5_route.sdc $(T_ECO_RESULTS)/5_0_skew_in.sdc
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) $(TOP_FLOW_TOOL) FLOW_VARIANT=eco TREE_SDC_FILE=$(TOP_SDC) \
	  $(PORT_SKEW_SETTINGS) run RUN_SCRIPT=$(ROOT)/flow/$(TOP)/port_skew.tcl RUN_LOG_NAME_STEM=5_3_skew
	@grep -E '^port_skew' $(TOP_BUILD)/logs/asap7/$(TOP)/eco/5_3_skew.log
	cp $(T_RESULTS)/5_route.sdc $(T_ECO_RESULTS)/5_0_eco_in.sdc
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) $(TOP_FLOW_TOOL) FLOW_VARIANT=eco TREE_SDC_FILE=$(TOP_SDC) \
	  run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_electrical.tcl RUN_LOG_NAME_STEM=5_3_electrical
	@grep -E '^electrical' $(TOP_BUILD)/logs/asap7/$(TOP)/eco/5_3_electrical.log
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) $(TOP_FLOW_TOOL) FLOW_VARIANT=eco TREE_SDC_FILE=$(TOP_SDC) \
	  run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -E '^eco' $(TOP_BUILD)/logs/asap7/$(TOP)/eco/5_4_eco.log
	@echo "router violations: $$(grep -c '^violation type' $(T_ECO_REPORTS)/5_route_drc.rpt)"

.PHONY: eco-top
eco-top: $(T_ECO_RESULTS)/5_route.odb

# extraction and final reports, and the GDS with the partition's own merged
# in (from the folder of its views) and the SRAM as an empty cell
T_VIEW_GDS = $(PARTITION_VIEWS)/final.gds
$(T_KEYS)/final: $(T_KEYS)/eco FORCE
	$(call update_key,$@,$(T_KEYS)/eco $(T_VIEW_GDS) \
	  $(addprefix $(ROOT)/flow/$(TOP)/,final_report.tcl final_figures.tcl balance.tcl) \
	  $(addprefix $(ROOT)/flow/scripts/,back_end.tcl $(EXTRACTION_SCRIPTS)),)

$(T_ECO_RESULTS)/6_final.odb: $(T_KEYS)/final $(T_ECO_RESULTS)/5_route.odb
	$(TOP_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) $(TOP_FLOW_TOOL) FLOW_VARIANT=eco TREE_SDC_FILE=$(TOP_SDC) do-finish do-gds
	for kind in odb def gds v spef; do cp $(T_ECO_RESULTS)/6_final.$$kind $(TOP_BUILD)/final.$$kind; done
	@grep -E 'slack|cells' $(T_ECO_REPORTS)/6_final_figures.rpt

.PHONY: final-top
final-top: $(T_ECO_RESULTS)/6_final.odb

# The flow joins the lines of a list passed in a variable into one word, so
# the back end passes each generated cell list as one line of names.
BACK_END_LISTS = \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  CTS_BUF_LIST="$$(echo $$(cat $(P_LISTS)/clock_buffers.txt))"

# clock tree: port registers to their pins, the SRAM's clock pins held off
# the tree, the constraints read again for the port budgets, repair at both
# corners, the SLVT cap
CTS_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,tree_prepare.tcl port_registers.tcl cts_prepare.tcl macro_clocks.tcl \
  tree_repair.tcl back_end.tcl vt_cap.tcl technology.tcl)
$(P_KEYS)/cts: $(P_KEYS)/place FORCE
	$(call update_key,$@,$(P_KEYS)/place $(CTS_SCRIPTS) $(P_LISTS)/clock_buffers.txt $(ROOT)/flow/$(PARTITION)/margins.mk,)

$(P_RESULTS)/4_cts.odb: $(P_KEYS)/cts $(P_RESULTS)/3_place.odb
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) TREE_SDC_FILE=$(PARTITION_SDC) do-cts
	$(call write_def,$@,$(P_RESULTS)/4_cts.def)
	cp $(P_RESULTS)/4_cts.def $(PARTITION_BUILD)/cts.def
	@grep -E 'slack|cells' $(P_REPORTS)/4_cts_figures.rpt

.PHONY: cts-partition
cts-partition: $(P_RESULTS)/4_cts.odb

# global route: repair on the routes' parasitics with the hold cells, the
# SLVT cap, the antenna check
GRT_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,route_repair.tcl back_end.tcl vt_cap.tcl global_route_layers.tcl)
$(P_KEYS)/grt: $(P_KEYS)/cts FORCE
	$(call update_key,$@,$(P_KEYS)/cts $(GRT_SCRIPTS),)

$(P_RESULTS)/5_1_grt.odb: $(P_KEYS)/grt $(P_RESULTS)/4_cts.odb
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) TREE_SDC_FILE=$(PARTITION_SDC) do-5_1_grt
	$(call write_def,$@,$(P_RESULTS)/5_1_grt.def)
	cp $(P_RESULTS)/5_1_grt.def $(PARTITION_BUILD)/grt.def
	@grep -E 'slack|cells' $(P_REPORTS)/5_1_grt_figures.rpt

.PHONY: global-route-partition
global-route-partition: $(P_RESULTS)/5_1_grt.odb

# detailed route and filler cells
$(P_KEYS)/route: $(P_KEYS)/grt FORCE
	$(call update_key,$@,$(P_KEYS)/grt,)

$(P_RESULTS)/5_route.odb: $(P_KEYS)/route $(P_RESULTS)/5_1_grt.odb
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$@,$(P_RESULTS)/5_route.def)
	cp $(P_RESULTS)/5_route.def $(PARTITION_BUILD)/route.def
	@test -f $(P_REPORTS)/5_route_drc.rpt
	@echo "router violations: $$(grep -c '^violation type' $(P_REPORTS)/5_route_drc.rpt)"

.PHONY: route-partition
route-partition: $(P_RESULTS)/5_route.odb

# hold ECO on the routed database: hold repaired with the hold cells to the
# ECO's margin and with no loss of setup, the touched nets routed again
P_ECO_RESULTS = $(PARTITION_BUILD)/results/asap7/$(PARTITION)/eco
P_ECO_REPORTS = $(PARTITION_BUILD)/reports/asap7/$(PARTITION)/eco
$(P_KEYS)/eco: $(P_KEYS)/route FORCE
	$(call update_key,$@,$(P_KEYS)/route $(addprefix $(ROOT)/flow/scripts/,eco_hold.tcl eco_trim.tcl back_end.tcl vt_cap.tcl $(EXTRACTION_SCRIPTS)) \
	  $(PARTITION_SDC) $(PARTITION_CONFIG),)

$(P_ECO_RESULTS)/5_route.odb: $(P_KEYS)/eco $(P_RESULTS)/5_route.odb
	@mkdir -p $(P_ECO_RESULTS)
	cp $(P_RESULTS)/5_route.odb $(P_ECO_RESULTS)/5_0_eco_in.odb
	cp $(P_RESULTS)/5_route.sdc $(P_ECO_RESULTS)/5_0_eco_in.sdc
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) FLOW_VARIANT=eco TREE_SDC_FILE=$(PARTITION_SDC) \
	  run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -E '^eco' $(PARTITION_BUILD)/logs/asap7/$(PARTITION)/eco/5_4_eco.log
	@echo "router violations: $$(grep -c '^violation type' $(P_ECO_REPORTS)/5_route_drc.rpt)"

.PHONY: eco-partition
eco-partition: $(P_ECO_RESULTS)/5_route.odb

# extraction and final reports, the GDS with the SRAM as an empty cell, and
# the files that sign-off reads, from the ECO's database
$(P_KEYS)/final: $(P_KEYS)/eco FORCE
	$(call update_key,$@,$(P_KEYS)/eco $(addprefix $(ROOT)/flow/scripts/,final_figures.tcl back_end.tcl $(EXTRACTION_SCRIPTS)),)

$(P_ECO_RESULTS)/6_final.odb: $(P_KEYS)/final $(P_ECO_RESULTS)/5_route.odb
	$(PARTITION_FLOW) $(PARTITION_FLOW_LISTS) $(BACK_END_LISTS) FLOW_VARIANT=eco do-finish do-gds
	for kind in odb def gds v spef; do cp $(P_ECO_RESULTS)/6_final.$$kind $(PARTITION_BUILD)/final.$$kind; done
	@grep -E 'slack|cells' $(P_ECO_REPORTS)/6_final_figures.rpt

.PHONY: final-partition
final-partition: $(P_ECO_RESULTS)/6_final.odb

# hand-off views of the routed partition: the abstract, and one timing view
# a corner from the extracted routing, each in a session of its own and from
# the constraints without a driving cell
ROUTED_VIEWS = $(P_VIEWS)/routed
ROUTED_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ROUTED_VIEWS)/$(PARTITION)_$(corner).lib)

$(ROUTED_VIEWS)/$(PARTITION).lef: $(P_ECO_RESULTS)/6_final.odb $(ROOT)/flow/scripts/routed_views.tcl
	@mkdir -p $(ROUTED_VIEWS)
	$(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/scripts/routed_views.tcl RUN_LOG_NAME_STEM=routed_view_lef \
	  VIEW_ODB=$(P_ECO_RESULTS)/6_final.odb VIEW_LEF=$@.new > $(ROUTED_VIEWS)/lef.log 2>&1 || { tail -20 $(ROUTED_VIEWS)/lef.log; exit 1; }
	mv $@.new $@

$(ROUTED_VIEWS)/$(PARTITION)_%.lib: $(P_ECO_RESULTS)/6_final.odb $(P_VIEWS)/$(PARTITION).sdc $(ROOT)/flow/scripts/routed_views.tcl
	@mkdir -p $(ROUTED_VIEWS)
	$(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/scripts/routed_views.tcl RUN_LOG_NAME_STEM=routed_view_$* \
	  VIEW_ODB=$(P_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(P_ECO_RESULTS)/6_final.spef VIEW_SDC=$(P_VIEWS)/$(PARTITION).sdc \
	  VIEW_CORNER=$* VIEW_LIB_FILES='$(VIEW_LIBS_$*)' VIEW_LIB=$@.new > $(ROUTED_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(ROUTED_VIEWS)/$*.log; exit 1; }
	@grep -Eq 'cell *\( *"?$(PARTITION)"? *\)' $@.new || { echo "$@.new: no cell $(PARTITION)"; exit 1; }
	mv $@.new $@

# The routed views take the names that the top's flow reads, over the placed ones.
.PHONY: views-partition
views-partition: $(ROUTED_VIEWS)/$(PARTITION).lef $(ROUTED_LIBS)
	cp $(ROUTED_VIEWS)/$(PARTITION).lef $(P_LEF)
	$(foreach corner,$(VIEW_CORNERS),cp $(ROUTED_VIEWS)/$(PARTITION)_$(corner).lib $(PARTITION_BUILD)/$(PARTITION)_$(corner).lib;)

# layout picture of the routed partition, drawn by OpenROAD from the DEF
PICTURE = $(ROOT)/doc/images/$(PARTITION).png
PICTURE_EXE ?= openroad
$(PICTURE): $(P_ECO_RESULTS)/6_final.odb $(ROOT)/scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(PARTITION_FLOW) OPENROAD_EXE=$(PICTURE_EXE) run RUN_SCRIPT=$(ROOT)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_LEFS='$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)' \
	  PICTURE_DEF=$(P_ECO_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=320 > $(PARTITION_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(PARTITION_BUILD)/picture.log; exit 1; }

.PHONY: picture-partition
picture-partition: $(PICTURE)

# equivalence to the RTL: the synthesized netlist, and the netlist of the
# last database that the flow made in CI (placement for now), with scan held
# off and its outputs left out. At the top the partition is a black box at
# its pins. Two clocks there leave glitches and crossings unchecked.
include $(TOOLS_DIR)/equiv.mk

PARTITION_LAST_DB ?= $(P_ECO_RESULTS)/6_final.odb
TOP_LAST_DB ?= $(T_ECO_RESULTS)/6_final.odb
SCAN_HOLD = scan_en=0
SCAN_OUTPUTS = scan_out
# wall-clock budgets of each proof, for a machine shared by the parallel CI
# steps: 600 s ran out on the partition's synthesized netlist there
EQUIV_BUDGET_PARTITION ?= 1800
EQUIV_BUDGET_TOP ?= 1800
P_EQUIV = $(PARTITION_BUILD)/equiv
T_EQUIV = $(TOP_BUILD)/equiv
P_EQUIV_LIBS = $(P_WC_NLDM_LIB_FILES) $(P_ADDITIONAL_LIBS)
T_EQUIV_LIBS = $(P_WC_NLDM_LIB_FILES) $(P_SLOW_LIB)
EQUIV_FAULT_CELL = XOR2x
EQUIV_FAULT_INTO = XNOR2x

.PHONY: equiv-partition equiv-top equiv-partition-fault equiv-top-fault
equiv-partition: $(P_RESULTS)/1_synth.odb $(PARTITION_LAST_DB)
	$(call equiv_reference,$(PARTITION),$(PARTITION_RTL),$(P_EQUIV_LIBS),,$(P_EQUIV)/synth)
	$(call equiv_netlist,$(PARTITION_BUILD)/synth.v,,$(P_EQUIV)/synth)
	$(call equiv_job,$(P_EQUIV)/synth,$(PARTITION),$(P_EQUIV_LIBS),clk_core,,$(P_REPORTS)/synth/stages,$(EQUIV_BUDGET_PARTITION))
	$(call equiv_run,$(P_EQUIV)/synth,0)
	$(call equiv_reference,$(PARTITION),$(PARTITION_RTL),$(P_EQUIV_LIBS),$(SCAN_OUTPUTS),$(P_EQUIV)/layout)
	$(call equiv_layout_netlist,$(PARTITION_LAST_DB),$(P_EQUIV)/layout/layout.v)
	$(call equiv_netlist,$(P_EQUIV)/layout/layout.v,$(SCAN_OUTPUTS),$(P_EQUIV)/layout)
	$(call equiv_job,$(P_EQUIV)/layout,$(PARTITION),$(P_EQUIV_LIBS),clk_core,$(SCAN_HOLD),$(P_REPORTS)/synth/stages,$(EQUIV_BUDGET_PARTITION))
	$(call equiv_run,$(P_EQUIV)/layout,0)

equiv-top: $(T_RESULTS)/1_synth.odb $(TOP_LAST_DB)
	$(call equiv_reference,$(TOP),$(TOP_RTL),$(T_EQUIV_LIBS),,$(T_EQUIV)/synth)
	$(call equiv_netlist,$(TOP_BUILD)/synth.v,,$(T_EQUIV)/synth)
	$(call equiv_job,$(T_EQUIV)/synth,$(TOP),$(T_EQUIV_LIBS),clk_core clk_fabric,,$(T_REPORTS)/synth/stages,$(EQUIV_BUDGET_TOP))
	$(call equiv_run,$(T_EQUIV)/synth,0)
	$(call equiv_reference,$(TOP),$(TOP_RTL),$(T_EQUIV_LIBS),$(SCAN_OUTPUTS),$(T_EQUIV)/layout)
	$(call equiv_layout_netlist,$(TOP_LAST_DB),$(T_EQUIV)/layout/layout.v)
	$(call equiv_netlist,$(T_EQUIV)/layout/layout.v,$(SCAN_OUTPUTS),$(T_EQUIV)/layout)
	$(call equiv_job,$(T_EQUIV)/layout,$(TOP),$(T_EQUIV_LIBS),clk_core clk_fabric,$(SCAN_HOLD),$(T_REPORTS)/synth/stages,$(EQUIV_BUDGET_TOP))
	$(call equiv_run,$(T_EQUIV)/layout,0)

# Each job of a level once more, after its proof, on a copy of its netlist
# with one gate changed. These pass only when the check finds the difference.
equiv-partition-fault:
	$(call equiv_fault,$(P_EQUIV)/synth,$(EQUIV_FAULT_CELL),$(EQUIV_FAULT_INTO))
	$(call equiv_fault,$(P_EQUIV)/layout,$(EQUIV_FAULT_CELL),$(EQUIV_FAULT_INTO))

equiv-top-fault:
	$(call equiv_fault,$(T_EQUIV)/synth,$(EQUIV_FAULT_CELL),$(EQUIV_FAULT_INTO))
	$(call equiv_fault,$(T_EQUIV)/layout,$(EQUIV_FAULT_CELL),$(EQUIV_FAULT_INTO))

# continuous integration: the README's test command. Sign-off's function
# checks at both levels, the flow at full size through detailed routing and
# the hold ECO at both levels, each routed level held to zero router
# violations and no negative slack that signoff/pending does not list, the
# early sign-off checks on each level's placed DEF, the floorplan and scan
# targets, and equivalence of the routed netlists to the RTL.
CHECK = $(BUILD)/check
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_128x64.lef

# The steps run side by side under make -j: the function checks of both
# levels beside the partition's flow, then the top's flow beside the
# partition's own checks. CHECK_SIGNOFF_CORES and PNR_THREADS share the cores.
CHECK_SIGNOFF_CORES ?= 4
.PHONY: check check-lock check-function check-function-top check-function-partition check-flow check-route \
  check-route-partition check-route-top check-early check-early-partition check-early-top \
  check-floorplan check-floorplan-partition check-floorplan-top
check: check-route check-function check-lock check-early check-floorplan check-slvt equiv-partition equiv-top
	@echo "check: every step passed"

check-lock:
	cd $(ROOT) && signoff lock

check-function: check-function-top check-function-partition

check-function-top:
	cd $(ROOT) && signoff run signoff/cpr_top.toml -j $(CHECK_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(CHECK)/top_function

check-function-partition:
	cd $(ROOT) && signoff run signoff/cpr_partition.toml -j $(CHECK_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(CHECK)/partition_function

check-flow: final-partition views-partition final-top

check-route: check-route-partition check-route-top
	bash $(ROOT)/tests/flow_result_selftest.sh

check-route-partition: final-partition
	python3 $(ROOT)/scripts/check_flow_result.py --level $(PARTITION) --figures $(P_ECO_REPORTS)/6_final_figures.rpt \
	  --drc $(P_ECO_REPORTS)/5_route_drc.rpt --pending $(ROOT)/signoff/pending

check-route-top: final-top
	python3 $(ROOT)/scripts/check_flow_result.py --level $(TOP) --figures $(T_ECO_REPORTS)/6_final_figures.rpt \
	  --drc $(T_ECO_REPORTS)/5_route_drc.rpt --pending $(ROOT)/signoff/pending

check-early: check-early-partition check-early-top

check-early-partition: final-partition
	cd $(ROOT) && signoff run signoff/cpr_partition.toml -j $(CHECK_SIGNOFF_CORES) --early $(PARTITION_BUILD)/placed.def \
	  --out $(CHECK)/partition_early

check-early-top: final-top
	cd $(ROOT) && signoff run signoff/cpr_top.toml -j $(CHECK_SIGNOFF_CORES) --early $(TOP_BUILD)/placed.def --out $(CHECK)/top_early

check-floorplan: check-floorplan-partition check-floorplan-top
	bash $(ROOT)/tests/floorplan_check_selftest.sh

check-floorplan-partition: final-partition
	python3 $(ROOT)/scripts/check_floorplan.py --level partition --def $(PARTITION_BUILD)/placed.def \
	  --config $(PARTITION_CONFIG) $(CHECK_LEFS)

check-floorplan-top: final-top
	python3 $(ROOT)/scripts/check_floorplan.py --level top --def $(TOP_BUILD)/placed.def \
	  --config $(TOP_CONFIG) $(CHECK_LEFS) $(T_VIEW_LEF)

# feed points of the top's drop check, at the bumps: the committed file must
# equal the one made from the routed top
BUMP_PAD = 16
TOP_POWER_SOURCES = $(ROOT)/signoff/$(TOP).power.toml
.PHONY: power-sources
power-sources: final-top
	python3 $(ROOT)/scripts/bump_sources.py --def $(TOP_BUILD)/final.def \
	  --pitch $$(sed -n 's/^export BUMP_PITCH = //p' $(TOP_CONFIG)) --pad $(BUMP_PAD) --out $(TOP_BUILD)/power.toml
	cmp $(TOP_BUILD)/power.toml $(TOP_POWER_SOURCES) \
	  || { echo "$(TOP_POWER_SOURCES) differs from the routed top's feed points in $(TOP_BUILD)/power.toml"; exit 1; }

# sign-off: both levels rebuilt to GDS from this checkout, ECOs included, a
# whole run of the sign-off command at each level, the partition first, and
# the project's own checks. Each failure is open work, and the steps after it
# still run. The top's whole run takes most of the machine's memory, so it
# runs alone, after the partition's run and the own checks; the stage margins
# are then judged against both runs.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-partition signoff-top signoff-top-run signoff-own signoff-margins
signoff:
	$(MAKE) -k signoff-partition signoff-own; status=$$?; \
	$(MAKE) signoff-top-run || status=1; \
	$(MAKE) -k signoff-margins || status=1; \
	exit $$status

signoff-partition: final-partition views-partition
	cd $(ROOT) && signoff run signoff/$(PARTITION).toml $(SIGNOFF_FLAGS)

signoff-top: signoff-partition
	$(MAKE) signoff-top-run

# At the machine's 15 cores the top's run was killed for memory once (run
# r29: its checks held 47 GB together), so it takes fewer.
SIGNOFF_TOP_CORES ?= 8
signoff-top-run: power-sources
	cd $(ROOT) && signoff run signoff/$(TOP).toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

signoff-margins:
	$(MAKE) stage-margins SIGNOFF_RUN=$(BUILD)/signoff/$(PARTITION)
	$(MAKE) stage-margins CORRELATION_LEVEL=$(TOP) SIGNOFF_RUN=$(BUILD)/signoff/$(TOP)

# the testbench's own self-test: faulty copies of the RTL that it must catch
.PHONY: bench-selftest
bench-selftest:
	cd $(ROOT) && JOBS=4 bash tb/bench_selftest.sh

signoff-own: bench-selftest check-floorplan check-slvt sims-partition sims-top flat-timing correlation correlation-top \
  correlation-selftest model-selftest

.PHONY: correlation-top
correlation-top: final-top
	$(MAKE) correlation CORRELATION_LEVEL=$(TOP)

# SLVT share of each routed level, against the specification's 35%
SLVT_LIMIT_PCT = 35
.PHONY: check-slvt
check-slvt: check-flow
	python3 $(ROOT)/scripts/check_slvt.py --def $(PARTITION_BUILD)/final.def --limit-pct $(SLVT_LIMIT_PCT)
	python3 $(ROOT)/scripts/check_slvt.py --def $(TOP_BUILD)/final.def --limit-pct $(SLVT_LIMIT_PCT)
	bash $(ROOT)/tests/slvt_selftest.sh

# gate-level simulation of the layout netlists
include $(TOOLS_DIR)/sim.mk

# The simulations read the routed netlist where there is one, so under make
# -j they wait for their level's flow. They share a folder and run in turn.
.PHONY: sims-partition sims-top
sims-partition: final-partition $(SIM_BUILD)/vt_models.v
	$(MAKE) -j1 -k scan-shift-partition reset-sim-partition sim-selftest-partition

sims-top: final-top $(SIM_BUILD)/vt_models.v
	$(MAKE) -j1 -k scan-shift-top reset-sim-top sim-selftest-top

# pre-route parasitics and stage margins against extraction and sign-off
include $(ROOT)/flow/correlation.mk

# flat timing across the hierarchy
include $(ROOT)/flow/flat_timing.mk

# hand-off views of both levels and their read-back
include $(ROOT)/flow/views.mk
