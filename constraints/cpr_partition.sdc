source /opt/signoff/sdc.tcl

# mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "cpr_partition.sdc: no mode $mode"
}

# clk_core
set core_period 689.655
if {$mode eq "shift"} {
    set core_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# the sram has a typical view only, so its own delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# every port but scan_en has its register at the pin, so the top's wires and
# repeaters between the partitions take the larger share of the period.
# inputs keep 30%, for the port buffer and the setup time of the flop
set input_outside 0.70
# outputs keep 40%, because a scan flop's clock-to-QN and the port buffer alone
# come near 30% of the period at SS
set output_outside 0.60
set input_budget [expr {$input_outside * $core_period}]
set output_budget [expr {$output_outside * $core_period}]
set core_outside [at_mean_arrival clk_core]

# reset
set_input_delay {*}$core_outside -max $input_budget [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]

# samples, broadcast and configuration
set_input_delay {*}$core_outside -max $input_budget [get_ports {smp_* bc_* cfg_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_* bc_* cfg_*}]

# neighbor exchange
set_input_delay {*}$core_outside -max $input_budget [get_ports nb_*_i*]
set_input_delay {*}$core_outside -min 0 [get_ports nb_*_i*]
set_output_delay {*}$core_outside -max $output_budget [get_ports nb_*_o*]
set_output_delay {*}$core_outside -min 0 [get_ports nb_*_o*]

# results
set_output_delay {*}$core_outside -max $output_budget [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]

# scan chains
set_input_delay {*}$core_outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# scan_en reaches every scan flop and clock gate through its own tree. the
# tester sets it a whole shift period (10 ns) ahead of the edge that uses it,
# while the flow times it against the functional clock, so its arrival is put
# that far ahead. both sign-off modes hold it constant.
# the flow gets the latest arrival alone, because its timer swaps a -max that
# lies below the -min, and would then time setup from the clock edge and hold
# from 10 ns ahead of it.
set_input_delay {*}$core_outside -max [expr {$core_period - 10000.0}] [get_ports scan_en]
if {$mode ne "flow"} {
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
