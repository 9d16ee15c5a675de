# Hypericum-RB replication buffer slice: limits from the specification

kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power added for the static drop analysis
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Longest bound on a clock-domain crossing or asynchronous input
[timing]
max_delay_ns = 0.678

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.2798
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift clocks, every one from the tester at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Lane inputs, each to its own lane clock
[[timing.port]]
name = ["rx_data*", "rx_marker*"]
modes = ["func"]
input_ns = [0.040, 0.576]

# Tool-port streams
[[timing.port]]
name = ["tp_data*", "tp_valid*", "tp_last*"]
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["tp_ready*"]
modes = ["func"]
input_ns = [0.0, 0.305]

# Register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_ack", "reg_error", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained case: 400 Gb/s in with a copy factor of two
[[goal]]
figure = "bench_egress_gbps"
min = 798.0

# Outline at the 62% starting utilization of the frozen netlist, 1.4 to 1 (die 309.798 x 222.480 um)
[[goal]]
figure = "die_area_um2"
min = 68000.0
max = 69000.0
