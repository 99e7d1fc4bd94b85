# Wrangel-TLC limits
kind = "block"
kit = "asap7"

# ceiling at twice the 52,000-cell estimate
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2, fakeregfile_64x64 = 1.5 }

# Clocks, setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = "clk_est"
modes = ["func", "shift", "capture"]
period_ns = 0.888889
uncertainty_ns = [0.010, 0.026667]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "shift", "capture"]
period_ns = 1.017253
uncertainty_ns = [0.010, 0.030518]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Receive in and out, west edge
[[timing.port]]
name = ["rx_in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["rx_out_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.410]

# Transmit reference, north edge
[[timing.port]]
name = ["tx_ref_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.560]

# APB, south edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 2.5]

# Sustained sample rate, 245.76 Msps at 983.04 MHz
[[goal]]
figure = "bench_smp_cycles_per_sample"
max = 4.0

# Receive in to receive out
[[goal]]
figure = "bench_max_latency_smp_cycles"
max = 40

# Sub-block close to new coefficients in use
[[goal]]
figure = "bench_max_solve_est_cycles"
max = 2000

[[goal]]
figure = "bench_fifo_overflows"
max = 0

# Outline at RTL freeze: 56% utilization of 22,056 um2 of routed cells, taps and SRAMs,
# a 1.5:1 core with the long edge west, and a die edge of about 2 um by 3 um around it
[[goal]]
figure = "die_area_um2"
max = 41400
