kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power scaled with the access rate: 4 mW at 800 MHz, 5.0 mW at 1 GHz.
# Power is taken over the traffic of the sustained workload only, on the
# cycles of the 900 MHz window (1,000 to 23,000 ns with the bench's clk at
# 1.112 ns): at 1 GHz the first vector is taken at 420.5 ns and the last scale
# leaves at 21,024.5 ns, and the register readout of the sums follows.
[power]
macro_mw.fakeregfile_128x64 = 5.0
from_ns = 899
to_ns = 20684

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets keep the share of the core cycle that the 800 MHz part gives
# its neighbours, which run at the same grade: 500 ps of 1.25 ns and 625 ps
# of 1.25 ns, so 400 ps and 500 ps at 1 GHz.
[[timing.port]]
name = ["bin_*", "init_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scale_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lane_bins_per_cycle"
min = 0.9

# Second ECO of the 1 GHz grade of the compact derivative and a drop-in for
# it, on 2.0's die of 101.52 x 153.36 um (10% under the 17,332 um2 of the
# earlier parts).
[[goal]]
figure = "die_area_um2"
max = 15598

[[goal]]
figure = "bench_marker_to_last_scale_max"
max = 1200

# Power at TT in the window above, with the 5.0 mW per SRAM: the energy per
# cycle of the 900 MHz low-power goals (64.0 and 80.0 mW), at 1 GHz.
[[goal]]
figure = "macro_power_mw"
max = 71.1

[[goal]]
figure = "power_mw"
max = 88.9
