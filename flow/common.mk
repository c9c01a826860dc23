FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

export PLATFORM = asap7

# slow corner for synthesis, both for layout
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# technology
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/technology.tcl
export LAYER_RC_FILE = $(FLOW_DIR)/$(DESIGN_NAME)/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYERS = $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
export SLVT_SHARE_LIMIT = 0.35
export CLOCK_TREE_VT = $(PRIMARY_VT_TAG)
export HOLD_VT = R

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PIN_PITCH_TRACKS = 4

# scan, on the kit's mux-D registers
export SCAN_ENABLE_PIN = SE
export SCAN_IN_PIN = SI
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/vt_cap.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/macro_clocks.tcl

# timing, area and design rule reports at the end of every stage
export SKIP_REPORT_METRICS = 0

# routed stages: sign-off's extraction, OpenRCX in openroad (extraction.tcl)
export RCX_EXE ?= openroad
