# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# MODE
# test_mode low selects core_clk and reg_clk at the clock muxes, in the tiles too.
set_case_analysis 0 [get_ports test_mode]
# scan_en low puts every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan clocks low outside the test modes.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
# The chip holds scan_in low outside the test modes, so the chains' first registers see no change.
set_case_analysis 0 [get_ports scan_in*]
# The BIST grant is held, so the SRAMs are written by the march and read by the tiles' compare.
set_case_analysis 0 [get_pins {u_mbist.grant*/QN}]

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
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# LEVEL INPUTS
set level_inputs [get_ports {lvl0_valid lvl0_data* lvl0_info* lvl1_valid lvl1_data* lvl1_info*}]
set_input_delay {*}$core -max 530 $level_inputs
set_input_delay {*}$core -min 0 $level_inputs
set_output_delay {*}$core -max 590 [get_ports {lvl0_ready lvl1_ready}]
set_output_delay {*}$core -min 0 [get_ports {lvl0_ready lvl1_ready}]

# CONTEXT LOAD
set context_inputs [get_ports {ctx_valid ctx_data* ctx_info*}]
set_input_delay {*}$core -max 640 $context_inputs
set_input_delay {*}$core -min 0 $context_inputs
set_output_delay {*}$core -max 590 [get_ports ctx_ready]
set_output_delay {*}$core -min 0 [get_ports ctx_ready]

# RATE OUTPUT
set_output_delay {*}$core -max 590 [get_ports {rate_valid rate_data*}]
set_output_delay {*}$core -min 0 [get_ports {rate_valid rate_data*}]
set_input_delay {*}$core -max 640 [get_ports rate_ready]
set_input_delay {*}$core -min 0 [get_ports rate_ready]

# CORE RESET
set_input_delay {*}$core -max 700 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# REGISTER PORT
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -max 4000 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

# REGISTER AND CORE CROSSINGS
# reg_clk and core_clk are asynchronous. Every crossing ends in a synchronizer or is held stable
# while one settles, so its delay is bounded to one core period and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# SCAN OUTPUTS
set_output_delay {*}$core -max 590 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Nothing samples the scan outputs outside shift, and the top's chains end on registers of both domains.
set_false_path -to [get_ports scan_out*]
