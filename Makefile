ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff
BUILD ?= $(ROOT)/build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth-partition floorplan-partition place-partition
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

PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_BUILD) $(FLOW_TOOL)
PARTITION_FLOW_LISTS = \
  DONT_USE_CELLS="$$(cat $(P_LISTS)/dont_use.txt)" \
  SCAN_TWIN_FILE=$(P_LISTS)/scan_twins.txt \
  HOLD_CELLS_FILE=$(P_LISTS)/hold_cells.txt \
  CTS_BUF_LIST="$$(cat $(P_LISTS)/clock_buffers.txt)" \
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
LIST_SCRIPTS = $(wildcard $(ROOT)/scripts/*.tcl)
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
	$(call update_key,$@,$(P_KEYS)/synth $(FLOORPLAN_SCRIPTS) $(PARTITION_CONFIG) $(ROOT)/flow/common.mk \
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

# later stages and the top level are not written yet
.PHONY: cts-partition route-partition synth-top floorplan-top place-top
cts-partition route-partition synth-top floorplan-top place-top:
	@echo "$@: this stage has no flow yet"; exit 1
