# CLOCKS
foreach group {0 1 2 3} {
    create_clock -name scan_clk$group -period 10000 [get_ports scan_clk$group]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# SCAN CLOCK SKEW
# The four scan clock ports may be up to 50 ps apart at the block's pins, so that skew is added
# to the uncertainty between different groups.
foreach from {0 1 2 3} {
    foreach to {0 1 2 3} {
        if {$from == $to} continue
        set_clock_uncertainty -setup 350 -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to]
        set_clock_uncertainty -hold 58 -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to]
    }
}

# MODE
# test_mode high selects scan_clk0 at the top's clock muxes and each tile's scan_clk at its own.
set_case_analysis 1 [get_ports test_mode]
# The chip holds core_clk and reg_clk low while the tester drives the scan clocks.
set_case_analysis 0 [get_ports {core_clk reg_clk}]
# scan_en low for the capture pulse, so that every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no flop takes its scan input, so scan_in is held too. Its shift window is
# timed in shift mode.
set_case_analysis 0 [get_ports scan_in*]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays and checks take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk0]

# SCAN CHAINS
# The tester strobes scan_out at the next group-0 edge.
set_output_delay {*}$scan -max 500 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# LEVEL INPUTS
set level_inputs [get_ports {lvl0_valid lvl0_data* lvl0_info* lvl1_valid lvl1_data* lvl1_info*}]
set_input_delay {*}$scan -max 530 $level_inputs
set_input_delay {*}$scan -min 0 $level_inputs
set_output_delay {*}$scan -max 590 [get_ports {lvl0_ready lvl1_ready}]
set_output_delay {*}$scan -min 0 [get_ports {lvl0_ready lvl1_ready}]

# CONTEXT LOAD
set context_inputs [get_ports {ctx_valid ctx_data* ctx_info*}]
set_input_delay {*}$scan -max 640 $context_inputs
set_input_delay {*}$scan -min 0 $context_inputs
set_output_delay {*}$scan -max 590 [get_ports ctx_ready]
set_output_delay {*}$scan -min 0 [get_ports ctx_ready]

# RATE OUTPUT
set_output_delay {*}$scan -max 590 [get_ports {rate_valid rate_data*}]
set_output_delay {*}$scan -min 0 [get_ports {rate_valid rate_data*}]
set_input_delay {*}$scan -max 640 [get_ports rate_ready]
set_input_delay {*}$scan -min 0 [get_ports rate_ready]

# CORE RESET
set_input_delay {*}$scan -max 700 [get_ports core_rst_n]
set_input_delay {*}$scan -min 0 [get_ports core_rst_n]

# REGISTER PORT
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$scan -max 4000 $register_inputs
set_input_delay {*}$scan -min 0 $register_inputs
set_output_delay {*}$scan -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$scan -min 0 [get_ports {reg_ack reg_rdata*}]
