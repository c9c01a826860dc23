TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := /usr/local/bin/eqcheck

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
PNR_THREADS ?= 8

# Leaky cells are priced up in synthesis, so that the netlist starts well
# under the SLVT share that layout must keep.
SYNTH_LEAK_PRICE ?= 0.5

SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)

# $(call synthesize,top,rtl files,sdc,libraries,dont-use list,tie cells,resets,netlist,reports dir)
define synthesize
$(SYNTH_EXE) --run-record $(9)/synth.run.json $(TOOLS_DIR)/synth.tcl \
  -top $(1) -rtl "$(2)" -sdc $(3) -sdc_dir $(SIGNOFF_SDC_DIR) -libs "$(4)" -dont_use $(5) \
  -tie "$(6)" -resets "$(7)" -out $(8) -reports $(9) \
  -threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) -leak_price $(SYNTH_LEAK_PRICE) \
  > $(9)/synth.log 2>&1 || { tail -20 $(9)/synth.log; exit 1; }
endef

# the flow's stages run on laypnr, which takes OpenROAD's commands and scripts
FLOW_TOOL = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# laypnr's own settings that the top's layout hooks source
TOP_FLOW_TOOL = TOOL_SETTINGS_TCL=$(TOOLS_DIR)/layout_top.tcl ECO_HOLD_REPAIR_OPTIONS=-hold_missed_only

# and those of the session that writes the top's hand-off timing views
VIEW_TOOL_SETTINGS = $(TOOLS_DIR)/timing_view.tcl
VIEW_TOOL = VIEW_TOOL_SETTINGS_TCL=$(VIEW_TOOL_SETTINGS)

# $(call write_def,database,def)
define write_def
ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef
