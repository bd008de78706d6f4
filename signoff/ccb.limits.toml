# cuneo-ccb, the specification's limits for the one level, ccb

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
# static drop per rail
ir_drop_pct = 3

[routing]
# signals on M1 to M7, M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# macro power for the drop analysis; the PHY draws 40 mA at 0.7 V
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.d2d_phy = 28.0

[timing]
# crossings between clk and pclk, and the asynchronous resets, within one clk period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# north edge, toward the L2 crossbar
[[timing.port]]
name = "l2_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# west edge: APB, clocks, resets and scan
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# testbench figures
[[goal]]
figure = "bench_egress_sectors_per_cycle"
min = 1.5

[[goal]]
figure = "bench_ingress_sectors_per_cycle"
min = 1.5

[[goal]]
figure = "bench_notify_to_invalidate_cycles"
max = 7

[[goal]]
figure = "bench_ack_to_release_cycles"
max = 5

# outline at RTL freeze: 53% starting utilization at an aspect of 1.6
[[goal]]
figure = "die_area_um2"
max = 69000
