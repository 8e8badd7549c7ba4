# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
foreach group {0 1 2 3} {
    create_clock -name scan_clk$group -period 10000 [get_ports scan_clk$group]
}
set_clock_uncertainty -setup 35 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN CLOCK SKEW
# The four scan clock ports may be up to 50 ps apart at the block's pins, so that skew is added
# to the uncertainty between different groups. The clocks stand in phase here, as in capture.
foreach from {0 1 2 3} {
    foreach to {0 1 2 3} {
        if {$from == $to} continue
        set_clock_uncertainty -setup 350 -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to]
        set_clock_uncertainty -hold 58 -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to]
    }
}

# The functional clocks and the scan clocks meet only at the clock muxes of the top and the tiles,
# which pass one kind at a time.
set_clock_groups -logically_exclusive -group {core_clk reg_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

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
set scan [at_mean_arrival scan_clk0]

# SCAN CONTROL AND CHAINS
# test_mode and scan_en stay free in this file, so that hold is repaired on gated registers in every mode.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan -max 9000 $scan_inputs
set_input_delay {*}$scan -min 8000 $scan_inputs
# The clocks stand in phase here, but scan_in is sampled with the clocks in phase only by group 0.
# Groups 1 to 3 take it in shift, 2.5 to 7.5 ns later, and in capture it is held. Its setup into
# those groups is timed by the shift mode's constraints. scan_en stays timed into every group here,
# because its fall at the end of a shift is followed by the capture edge, in phase on all four clocks.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
set_output_delay {*}$scan -max 500 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# TEST MODE
# test_mode is static and changes only with the clocks stopped. It is timed against the scan clocks
# with a short budget, so that the SRAM clock gates' enables, which it alone drives, have a bound
# and the gating checks at the clock muxes see it settle within the high phase.
set_input_delay {*}$scan -max 2000 [get_ports test_mode]
set_input_delay {*}$scan -min 0 [get_ports test_mode]
# Against the functional clocks the same gating checks would fail by several periods, although the
# signal never changes while they run.
set_false_path -from [get_ports test_mode] -to [get_clocks {core_clk reg_clk}]
# It changes only with every clock stopped, so it has no hold check, which at the clock muxes would
# ask for the whole tree's delay on its wire.
set_false_path -hold -from [get_ports test_mode]

# SRAMS IN TEST
# test_mode high gates every SRAM clock off, so no SRAM launches or takes data under a scan clock.
# The scan clocks stop at the SRAM clock pins, and the SRAMs stay timed under core_clk.
set_clock_sense -stop_propagation -clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}] \
    [get_pins *u_ram/clk]

# LEVEL INPUTS
set level_inputs [get_ports {lvl0_valid lvl0_data* lvl0_info* lvl1_valid lvl1_data* lvl1_info*}]
set level_ready [get_ports {lvl0_ready lvl1_ready}]
set_input_delay {*}$core -max 530 $level_inputs
set_input_delay {*}$core -min 0 $level_inputs
set_input_delay {*}$scan -max 530 $level_inputs -add_delay
set_input_delay {*}$scan -min 0 $level_inputs -add_delay
set_output_delay {*}$core -max 590 $level_ready
set_output_delay {*}$core -min 0 $level_ready
set_output_delay {*}$scan -max 590 $level_ready -add_delay
set_output_delay {*}$scan -min 0 $level_ready -add_delay

# CONTEXT LOAD
set context_inputs [get_ports {ctx_valid ctx_data* ctx_info*}]
set_input_delay {*}$core -max 640 $context_inputs
set_input_delay {*}$core -min 0 $context_inputs
set_input_delay {*}$scan -max 640 $context_inputs -add_delay
set_input_delay {*}$scan -min 0 $context_inputs -add_delay
set_output_delay {*}$core -max 590 [get_ports ctx_ready]
set_output_delay {*}$core -min 0 [get_ports ctx_ready]
set_output_delay {*}$scan -max 590 [get_ports ctx_ready] -add_delay
set_output_delay {*}$scan -min 0 [get_ports ctx_ready] -add_delay

# RATE OUTPUT
set rate_outputs [get_ports {rate_valid rate_data*}]
set_output_delay {*}$core -max 590 $rate_outputs
set_output_delay {*}$core -min 0 $rate_outputs
set_output_delay {*}$scan -max 590 $rate_outputs -add_delay
set_output_delay {*}$scan -min 0 $rate_outputs -add_delay
set_input_delay {*}$core -max 640 [get_ports rate_ready]
set_input_delay {*}$core -min 0 [get_ports rate_ready]
set_input_delay {*}$scan -max 640 [get_ports rate_ready] -add_delay
set_input_delay {*}$scan -min 0 [get_ports rate_ready] -add_delay

# CORE RESET
set_input_delay {*}$core -max 700 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$scan -max 700 [get_ports core_rst_n] -add_delay
set_input_delay {*}$scan -min 0 [get_ports core_rst_n] -add_delay

# REGISTER PORT
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg -max 4000 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_input_delay {*}$scan -max 4000 $register_inputs -add_delay
set_input_delay {*}$scan -min 0 $register_inputs -add_delay
set_output_delay {*}$reg -max 4000 $register_outputs
set_output_delay {*}$reg -min 0 $register_outputs
set_output_delay {*}$scan -max 4000 $register_outputs -add_delay
set_output_delay {*}$scan -min 0 $register_outputs -add_delay

# REGISTER AND CORE CROSSINGS
# reg_clk and core_clk are asynchronous. Every crossing ends in a synchronizer or is held stable
# while one settles, so its delay is bounded to one core period and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
