kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3.0
size_ratio = 1.0

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "ifft_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[goal]]
figure = "bench_carriers_per_cycle"
min = 1.999

[[goal]]
figure = "bench_samples_per_cycle"
min = 3.998

[[goal]]
figure = "bench_carrier_latency_over_depth"
max = 8

[[goal]]
figure = "bench_sample_latency"
max = 7

[[goal]]
figure = "die_area_um2"
min = 5270000
max = 5385000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Low-power implementation: workload power at tt, 6 mW per macro included.
[[goal]]
figure = "power_mw"
max = 90.0
