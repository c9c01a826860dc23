export DESIGN_NAME = cpr_top
export DESIGN_NICKNAME = cpr_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export TOP_SCRIPTS = $(FLOW_DIR)/cpr_top

# the hardened partition, by the views of its own run
export PARTITION_VIEWS ?= $(FLOW_DIR)/../build/cpr_partition
export PARTITION_CELL = cpr_partition
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/$(PARTITION_CELL).lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/$(PARTITION_CELL)_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_CELL)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_CELL)_fast.lib

export MAX_ROUTING_LAYER = M7

# outline
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/outline.tcl
export CORE_MARGIN = 1.08
export CHANNEL_LIMIT = 12
export NEIGHBOUR_PINS = nb_next_*

# pins: symbols in on the west edge, out on the east below the keep-out,
# AHB-Lite, clocks, resets and scan on the south under the west strip
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/pins.tcl
export PINS_WEST = {in_valid in_sof} {in_x_i*} {in_x_q*} {in_y_i*} {in_y_q*}
export PINS_EAST = {out_valid out_sof out_pilot*} {out_x_i*} {out_x_q*} {out_x_phase*} {out_y_i*} {out_y_q*} {out_y_phase*}
export PINS_SOUTH_FABRIC = {clk_fabric rst_fabric_n scan_in?4? scan_out?4?} {ahb_*}
export PINS_SOUTH_CORE = {clk_core rst_core_n scan_en scan_out?[0-3]?} {scan_in?[0-3]?}
export PIN_LAYER_VERTICAL = M5
export PIN_LAYER_HORIZONTAL = M4

# partitions, keep-out and side channels
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid: M1 and M2 rails, straps on M5 to M7 in the top's own regions and
# over the partitions, and a mesh on M8 and M9 over the whole die. Bumps of
# each rail stand BUMP_PITCH apart, and the M9 straps lie under them.
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/keepout_release.tcl
export BUMP_PITCH = 50
# M6 and M8 straps come in ground and power pairs centred on the middle of
# each partition row, where the drop check feeds the partitions' current, at
# the pitch nearest the nominal one that fits between the rows (pdn.tcl).
# M7 at a 5 um pitch halves the way along M6 to the next M7 strap (runs/r11).
export PDN_STRAPS = {M5 0.12 0.072 5.4} {M6 0.576 0.288 5.4} {M7 0.544 0.256 5} {M8 1.5 1.0 5} {M9 1.5 1.0 5}
export PDN_ALIGN_LAYERS = M6 M8
# The grid's own via arrays onto M7 and M9 stand closer than the kit's cut
# spacing allows, so their cuts are spread to these pitches.
export PDN_CUT_PITCH = M7 0.078 M9 0.114
export PDN_PIN_LAYERS = M9
export PDN_MACRO_CONNECT = M5 M6

# scan: four core chains through the partitions' chains of the same number,
# which end at u_part_y1, and one fabric chain
export SCAN_CHAINS = clk_core 4 clk_fabric 1
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_HEADS = {0 u_part_y1 scan_out[0]} {1 u_part_y1 scan_out[1]} {2 u_part_y1 scan_out[2]} {3 u_part_y1 scan_out[3]}
export SCAN_NOT_LAST = *.stage1_q*

# placement
# Global placement keeps each unit in its region of the plan: the pilot path
# in the west strip, with the configuration and status handshakes and the AHB
# slave beside them, so that every crossing stays within the strip; the
# output stage below the keep-out; the channel registers between the rows.
# The top's own registers go by data flow (guides.tcl). The guides are fences
# that other cells stay out of, so the port buffers are put in with them and
# take guides too, and global placement adds no buffers. Once the guides go,
# the port buffers move onto their pins, and repair buffers and sizes for
# slew and then for setup.
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/guides.tcl
export PLACE_GUIDES = strip {u_input.* u_extract_* u_smoother_* u_scheduler_* u_config.* u_status.* u_ahb.*} east {u_output.*}
export GPL_KEEP_OVERFLOW = 0
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/release_guides.tcl
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/place_repair.tcl

# clock tree
# Port registers that lie far from their pins are moved to them first, all
# but those of the clocks and the scan enable, which reach every register.
# The partitions' clock pins stay on the tree. Their views
# give the tree inside them as min and max clock tree paths, which the
# builder balances against the top's registers, so that a partition's pin is
# clocked that much earlier than the registers around it.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/tree_prepare.tcl
export PORT_REGISTERS_REACH = 20
export PORT_REGISTERS_SKIP = clk_core clk_fabric scan_en
export CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_$(CLOCK_TREE_VT)
export CTS_MAX_SKEW = 30
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_TRUNK_BUFFER) -tree_buf $(CTS_TRUNK_BUFFER) \
  -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/tree_repair.tcl

# global route
# The flow's own repair after global routing would take any buffer for hold,
# so the top's hook reads the constraints again for the port budgets and
# repairs as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_repair.tcl

# stage margins, as at the partition, from the top's own runs, and the top's
# hold margin of 5 ps after the tree (35 ps measured on r31 and r32)
include $(FLOW_DIR)/cpr_top/margins.mk
export CTS_HOLD_MARGIN = 5

# The symbol inputs are repaired for hold 20 ps past their budget, after
# global routing and again in the hold ECO. Timed flat, the budget counts
# from the mean clock arrival over every register, the partitions' included,
# which lay 17.4 ps ahead of the top's own at FF on run r25 (flat timing
# record).
export HOLD_PORT_MARGIN = in_* clk_core 20

# final report and GDS: the partition's own GDS, from the folder of its
# views, is merged in; the SRAM inside it is an empty cell
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_figures.tcl
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fake.*
