# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk scan_clk}]
# Both clocks reach every register through the clock mux at the tile root, and only one passes it at a time.
set_clock_groups -logically_exclusive -group core_clk -group scan_clk

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set scan [at_mean_arrival scan_clk]

# SCAN CONTROL AND CHAINS
# test_mode and scan_en stay free in this file, so that hold is repaired on gated registers in every mode.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan -max 9300 $scan_inputs
set_input_delay {*}$scan -min 500 $scan_inputs
set_output_delay {*}$scan -max 8300 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# TEST MODE
# test_mode is static and changes only while the clocks are stopped. It is timed against the scan
# clock with a short budget, as at the top, so that the clock mux select and the read gate's enable
# have a bound. Against the functional clock the gating checks would fail by several periods,
# although the signal never changes while it runs.
set_input_delay {*}$scan -max 2000 [get_ports test_mode]
set_input_delay {*}$scan -min 0 [get_ports test_mode]
set_false_path -from [get_ports test_mode] -to [get_clocks core_clk]
# It changes only while every clock is stopped, so it has no hold check, which at the clock select's
# gating check would ask it to hold through the scan clock's high phase.
set_false_path -hold -from [get_ports test_mode]

# SPINE INPUTS
set spine_inputs [get_ports {rst_n tu_* ctx_* res_taken bist_en bist_sel bist_cmp bist_pattern bist_clear}]
set_input_delay {*}$core -max 700 $spine_inputs
set_input_delay {*}$core -min 20 $spine_inputs
set_input_delay {*}$scan -max 700 $spine_inputs -add_delay
set_input_delay {*}$scan -min 20 $spine_inputs -add_delay

# SRAM READ DATA
set read_data [get_ports {rd_data_a* rd_data_b*}]
set_input_delay {*}$core -max 450 $read_data
set_input_delay {*}$core -min 140 $read_data

# SPINE OUTPUTS
set spine_outputs [get_ports {rd_en_a rd_en_b rd_addr* buf_release_a buf_release_b res_valid res_data* res_bank bist_fail}]
set_output_delay {*}$core -max 700 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs
set_output_delay {*}$scan -max 700 $spine_outputs -add_delay
set_output_delay {*}$scan -min 0 $spine_outputs -add_delay
