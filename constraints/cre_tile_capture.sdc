# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# test_mode high selects scan_clk at the clock mux and holds the read register.
set_case_analysis 1 [get_ports test_mode]
# The chip holds core_clk low while the tester drives the scan clocks.
set_case_analysis 0 [get_ports core_clk]
# scan_en low for the capture pulse, so that every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# SCAN CHAINS
# One tile view serves all four stagger groups, so scan_in changes anywhere from 0.5 ns
# after this tile's edge (group 3) to 9.3 ns after it (group 0).
set_input_delay {*}$scan -max 9300 [get_ports scan_in*]
set_input_delay {*}$scan -min 500 [get_ports scan_in*]
# The tester strobes scan_out at the next group-0 edge, only 2.5 ns after a group-3 tile's edge.
set_output_delay {*}$scan -max 8300 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# SPINE INPUTS
set spine_inputs [get_ports {rst_n tu_* ctx_* res_taken bist_en bist_sel bist_cmp bist_pattern bist_clear}]
set_input_delay {*}$scan -max 700 $spine_inputs
set_input_delay {*}$scan -min 20 $spine_inputs

# SRAM READ DATA
set_input_delay {*}$scan -max 450 [get_ports {rd_data_a* rd_data_b*}]
set_input_delay {*}$scan -min 140 [get_ports {rd_data_a* rd_data_b*}]

# SPINE OUTPUTS
set spine_outputs [get_ports {rd_en_a rd_en_b rd_addr* buf_release_a buf_release_b res_valid res_data* res_bank bist_fail}]
set_output_delay {*}$scan -max 700 $spine_outputs
set_output_delay {*}$scan -min 0 $spine_outputs
