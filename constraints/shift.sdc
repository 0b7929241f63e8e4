# CLOCKS
# Both domains shift at 20 MHz.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]
# The tester drives the resets directly, around the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so they get twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The same bound as in functional mode, which also stands in for the SRAMs'
# 0.04 ns limit on address and mask pins.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# CORE PORTS
# Every port has 40% of the shift period outside the block.
set core_inputs [get_ports {map_valid map_first map_last map_data[*] ifft_carrier_ready ifft_sample_valid
  ifft_sample_first ifft_sample_final ifft_sample_guard[*] ifft_sample_data[*] afe_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {map_ready ifft_carrier_valid ifft_carrier_first ifft_carrier_last
  ifft_carrier_data[*] ifft_sample_ready afe_valid afe_last afe_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS
# With test_mode high the reset pins reach the flops directly. They are
# asynchronous to both clocks, so the path from each pin is bounded to one
# clk_core period of functional mode and has no hold check.
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
# The zero input delays only give the pins an arrival, so that the bound is
# timed. They are no budget.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 12.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# The chains never cross domains, and the functional crossings keep the
# bound that they have in functional mode, with no hold check, because the
# two clocks stay asynchronous while shifting.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The answer side of the same handshake, from clk_core to clk_ring.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
