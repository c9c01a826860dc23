export DESIGN_NAME = cpr_partition
export DESIGN_NICKNAME = cpr_partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export MAX_ROUTING_LAYER = M5

# outline
# Height over width is that of the die plan, two rows of four partitions in
# the west three quarters of a die twice as wide as tall (73 x 114 um there).
# The pins and the SRAM only bound it.
# Repair at placement adds about 2% to the synthesized area, so the outline
# is sized at 63% of it to put the placed partition at the 64% target.
export OUTLINE_UTILIZATION = 63
export OUTLINE_ASPECT = 1.56
# frozen with the RTL (run r07), and held since: the top's die plan and the
# specification's outline rest on it
export OUTLINE_CORE = 93.798 146.34
export CORE_MARGIN = 1.08
export PINS_SOUTH = {nb_prev_res_i* nb_prev_weight_i* nb_prev_res_o* nb_prev_weight_o*} {smp_*} {bc_*} {clk_core rst_core_n} {cfg_*} {res_*} {scan_*} {nb_next_res_o* nb_next_weight_o* nb_next_res_i* nb_next_weight_i*}
export PIN_LAYER_VERTICAL = M5
export PIN_LAYER_HORIZONTAL = M4

# SRAM on the east edge, pins facing west to the logic
export MACRO_EDGE = east
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export HOLD_BUFFERS_PER_MACRO_INPUT = 5

# power grid: M1 and M2 rails, M5 straps carrying the supply pins. The straps
# are 0.216 um wide, the kit's second width step: the top's drop check feeds
# the partition's current at the middle of each strap, and the strap and its
# vias onto the top's M6 carry it from there (runs/r11).
export PDN_STRAPS = {M5 0.216 0.072 5.4}
export PDN_PIN_LAYERS = M5
export PDN_MACRO_CONNECT = M4 M5

# scan
export SCAN_CHAINS = clk_core 4
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# placement
export PLACE_DENSITY = 0.70

# clock tree
# Port registers that lie far from their pins are moved to them first
# (tree_prepare.tcl), all but those of the clock and the scan enable, which
# reach every register.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tree_prepare.tcl
export PORT_REGISTERS_REACH = 20
export PORT_REGISTERS_SKIP = clk_core scan_en

# A BUFx12 trunk of the generated clock buffers, on a skew bound: unbounded,
# the builder spends skew on data paths. Timing repair waits for the tree
# step's own hook, which first hangs the SRAM's clock pins on the register
# tree and reads the constraints again for the port budgets.
export CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_$(CLOCK_TREE_VT)
export CTS_MAX_SKEW = 30
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_TRUNK_BUFFER) -tree_buf $(CTS_TRUNK_BUFFER) \
  -max_skew $(CTS_MAX_SKEW)
export MACRO_CLOCK_BUFFER = $(CTS_TRUNK_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_repair.tcl

# global route
# Capacity by layer from the routed length over the global route's on each
# layer of r11 (M2 1.33, M3 1.09, M4 0.78, M5 1.08 at 0.25 on every layer),
# tried at global route on r11's placement; M5 is not crowded, so its value
# moves nothing (correlation record).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.05 M3 0.2 M4 0.7 M5 0.15
# The flow's own repair after global routing would pick any buffer for hold,
# so route_repair.tcl repairs in its place.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# stage margins
# Setup repair after the tree and after global routing, hold repair after
# global routing and the hold ECO keep the margins of their stage. Each is
# the slack that the stage lost against sign-off on the runs that the file
# names.
include $(FLOW_DIR)/cpr_partition/margins.mk
# Hold repair after the tree keeps 10 ps, not the stage's measured hold
# margin (23 ps on r31 and r34): taken as a repair target, a margin of that
# size put in 12,020 hold buffers at the tree against 1,602 (run r18), and
# the later stages repair hold again.
export CTS_HOLD_MARGIN = 10
# Hold repair after global routing keeps 10 ps, not the 12 ps that the SRAM
# pins lost: every endpoint takes the one margin, and at 12 ps the input
# ports, whose window between the budgets is narrow, lost their setup slack
# to hold buffers (0.55 ps short at extraction on trial t8).
export GRT_HOLD_MARGIN = 10

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_figures.tcl
