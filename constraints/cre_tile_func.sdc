# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# test_mode low selects core_clk at the clock mux and opens the read select.
set_case_analysis 0 [get_ports test_mode]
# scan_en low puts every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside the test modes.
set_case_analysis 0 [get_ports scan_clk]
# The chip holds scan_in low outside the test modes, so the chains' first registers see no change.
set_case_analysis 0 [get_ports scan_in*]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SPINE INPUTS
set spine_inputs [get_ports {rst_n tu_* ctx_* res_taken bist_en bist_sel bist_cmp bist_pattern bist_clear}]
set_input_delay {*}$core -max 700 $spine_inputs
set_input_delay {*}$core -min 20 $spine_inputs

# SRAM READ DATA
set_input_delay {*}$core -max 450 [get_ports {rd_data_a* rd_data_b*}]
set_input_delay {*}$core -min 140 [get_ports {rd_data_a* rd_data_b*}]

# SPINE OUTPUTS
set spine_outputs [get_ports {rd_en_a rd_en_b rd_addr* buf_release_a buf_release_b res_valid res_data* res_bank bist_fail scan_out*}]
set_output_delay {*}$core -max 700 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs
