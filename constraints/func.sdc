# CLOCKS
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# The flow sets test_inputs_free before it reads this file, so that scan
# shift paths are timed and get hold repair as well.
if {![info exists ::test_inputs_free]} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_enable]
  # The reset synchronizers are in circuit in functional mode.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The test inputs change only around shifting at 20 MHz, so in the flow
  # their paths get the four clk_core cycles of the shift period.
  set_multicycle_path 4 -setup -from [get_ports {scan_enable test_mode}]
  set_multicycle_path 3 -hold -from [get_ports {scan_enable test_mode}]
  # The crossing bound below would otherwise take these clk_core inputs into
  # the clk_ring registers at 12.5 ns, with the tree's latency added at the
  # pin and ignored at the register. They too change only around shifting.
  set_max_delay 50.0 -ignore_clock_latency -from [get_ports {scan_enable test_mode}] -to [get_clocks clk_ring]
}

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
# The hand-off timing models leave the driver out of their input arcs, so
# that the top adds its own once.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SLEW
# The SRAMs' own 0.04 ns limit on address and mask pins is met by no cell and
# is left out of the run-time Liberty. This bound, which repair_design holds
# at the slow corner, covers those pins with every other.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# MAPPER, WEST
set map_inputs [get_ports {map_valid map_first map_last map_data[*]}]
set_input_delay {*}$core_outside -max 5.0 $map_inputs
set_input_delay {*}$core_outside -min 0.0 $map_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports map_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports map_ready]

# IFFT CARRIERS AND SAMPLES, NORTH
set ifft_inputs [get_ports {ifft_carrier_ready ifft_sample_valid ifft_sample_first ifft_sample_final
  ifft_sample_guard[*] ifft_sample_data[*]}]
set ifft_outputs [get_ports {ifft_carrier_valid ifft_carrier_first ifft_carrier_last ifft_carrier_data[*]
  ifft_sample_ready}]
set_input_delay {*}$core_outside -max 8.1 $ifft_inputs
set_input_delay {*}$core_outside -min 0.0 $ifft_inputs
set_output_delay {*}$core_outside -max 8.1 $ifft_outputs
set_output_delay {*}$core_outside -min 0.0 $ifft_outputs

# AFE, EAST
set afe_outputs [get_ports {afe_valid afe_last afe_data[*]}]
set_input_delay {*}$core_outside -max 6.25 [get_ports afe_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports afe_ready]
set_output_delay {*}$core_outside -max 6.25 $afe_outputs
set_output_delay {*}$core_outside -min 0.0 $afe_outputs

# RING, SOUTH
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 22.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# TEST, SOUTH
# Chains 0 to 6 are on clk_core and chain 7 on clk_ring.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_inputs [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max 5.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# RESETS
# Both resets are asynchronous inputs, asserted at any time and released
# through their own domain's synchronizer. The path from the pin to every
# flop that it clears is bounded to one clk_core period instead of timed
# against a clock, and has no hold check.
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
# The zero input delays only give the pins an arrival, so that the bound is
# timed. They are no budget.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 12.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# The ring request, acknowledge and core_alive levels are synchronized, and
# the command, address, data and answer that cross with them are held stable
# while the request is high. The clocks are asynchronous, so every path
# between them is bounded to one clk_core period and has no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The answer side of the same handshake, from clk_core to clk_ring.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
