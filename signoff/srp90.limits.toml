# Secondary-surveillance reply processor, 90 MHz speed grade, limits of the specification
# the 75 MHz limits with clk_core at 11.111 ns; every other limit, the outline and the neighbours' delays unchanged
kind = "block"
kit = "sky130hd"
# twice the planned 37,000 instances, since synthesis settings alone move the count by half
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
# 5 mW for each active SRAM in the IR analysis
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_slew_ns = 0.75

# functional clocks, mutually asynchronous; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 20 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# interface budgets; a neighbour's delay is the same in either mode
[[timing.port]]
name = ["adc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 17.5]

[[timing.port]]
name = ["sched_*"]
modes = ["func", "shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["rpt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan ports, 40% of their clock's period in either mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_sample_rate_ksps"
min = 19900

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "bench_frontend_samples_per_kcycle"
min = 333

# the L outline at 45% utilization, fixed at RTL freeze; the figure is the bounding box (3,198.84 x 2,132.48 um)
[[goal]]
figure = "die_area_um2"
max = 6830000
