# Top of Merula-RAP, with the eight port partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 102800                   # twice the top's own estimate of 51,400, from the synthesis of the frozen RTL

[limits]
ir_drop_pct = 2.5                # the top's share of the 3% static drop per rail; the partition keeps 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is analysed at no less than its specified power: 3 mW per 64x256, 2 mW per 256x32 and
# 1.5 mW per two-clock register file. Sign-off adds macro_mw to the power of the macro's Liberty view
# at the workload, and takes no figure below zero. The views' clock-pin energy alone gives about
# 2.5 mW per SRAM on clk_px and 5.3 mW per register file on both clocks, so only the 64x256 needs an
# addition; the 256x32 and the register files stand at their views' power, above their figures.
[power]
macro_mw = { fakeram7_64x256 = 0.6 }

[[timing.clock]]
name = "clk_px"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_d2d"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["port*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rmt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "die_area_um2"          # the outline at RTL freeze: 798.55 x 165.24 um
max = 132000.0

[[goal]]
figure = "bench_remote_gbps"     # FIGURE remote_gbps of the workload run
min = 32.0
