# Galeforce-PCE, one pipeline copy, closed flat on ASAP7 for the long-life grade, 1.15 GHz speed grade.
kind = "block"
kit = "asap7"
cells = 100000                  # about 50,000 planned, set at twice that because synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                 # static drop, each rail

[timing]
max_slew_ns = 0.12              # data transition at SS; the 60 ps clock limit is measured by the project's own script
max_delay_ns = 0.870            # longest bound on a core_clk/reg_clk crossing or an asynchronous reset input

# clocks by mode; the first entry that matches binds
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# port budgets by interface and mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
load_ff = 10.0

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW a macro at the full rate of 1.05 GHz, scaled to 1.15 GHz and rounded up
[power]
macro_mw.fakeram7_64x256 = 2.2
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeregfile_128x64 = 2.2

# sustained input rate of the workload run, and beat-to-slot latency with the FIFOs empty
[[goal]]
figure = "bench_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 23

# outline fixed at RTL freeze: 270.54 x 180.36 um die, 1.5 to 1, from 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 48795.0
