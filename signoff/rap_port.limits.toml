# Port partition of Merula-RAP, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 44000                    # twice the partition's estimate of 22,000

[limits]
ir_drop_pct = 0.5                # the partition's share of the 3% static drop per rail; the top keeps 2.5

[routing]
top_layer = "M6"                 # M7 is the top's, over the partitions
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_px"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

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

[[goal]]
figure = "die_area_um2"          # the outline at 58% utilization: 87.26 x 78.84 um
max = 6900.0
