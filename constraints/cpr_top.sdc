source /opt/signoff/sdc.tcl

# mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "cpr_top.sdc: no mode $mode"
}

# clk_core
set core_period 689.655
if {$mode eq "shift"} {
    set core_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
set fabric_period 2500.0
if {$mode eq "shift"} {
    set fabric_period 10000.0
}
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# crossings
# the clocks are asynchronous and every crossing is a level handshake through
# two-flop synchronizers. the held data must settle within one core period,
# ahead of the synchronized request or acknowledge that qualifies it.
set crossing_bound 689.6
# core to fabric: acknowledge, fetch request, core ready, status answer and snapshot, within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# core to fabric: asynchronous clocks have no hold relation, and the synchronizers and held words need none
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# fabric to core: configuration request, status request and committed set, within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# fabric to core: asynchronous clocks have no hold relation, and the synchronizers and held words need none
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# scan enable
# only the sign-off modes hold scan_en. the flow leaves it free, so that shift
# paths through the clock gates are timed there and get hold repair.
if {$mode eq "func"} {
    # func: the scan muxes take D and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift: the scan muxes take SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the registers' mean clock arrival
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# symbol input
set_input_delay {*}$core_outside -max 275 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]

# symbol output
set_output_delay {*}$core_outside -max 310 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# ahb-lite
set_input_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# resets
# each comes from a register of the chip's reset controller on its own clock,
# so it gets the budget of that clock's data inputs
set_input_delay {*}$core_outside -max 275 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_outside -max 1250 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]

# scan chains
# a core chain can start or end inside a partition, whose own budgets leave it
# up to 40% of the period at its scan pins. the chip's test logic outside gets
# 40% and the top keeps 60% for the partition and the route to the south edge.
set scan_outside 0.40
set core_scan_budget [expr {$scan_outside * $core_period}]
set fabric_scan_budget [expr {$scan_outside * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports scan_in[4]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[4]]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports scan_out[4]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[4]]

# scan_en reaches every scan flop and clock gate of both clocks through its own
# tree. the tester sets it a whole shift period (10 ns) ahead of the edge that
# uses it, while the flow times it against the functional clocks, so its
# arrival is put that far ahead. both sign-off modes hold it constant.
# the flow gets the latest arrival alone, because its timer swaps a -max that
# lies below the -min, and would then time setup from the clock edge and hold
# from 10 ns ahead of it.
set_input_delay {*}$core_outside -max [expr {$core_period - 10000.0}] [get_ports scan_en]
if {$mode ne "flow"} {
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$fabric_outside -max [expr {$fabric_period - 10000.0}] -add_delay [get_ports scan_en]
if {$mode ne "flow"} {
    set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
}
