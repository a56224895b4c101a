# Langur-ALN band partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the partition estimate of 26,000

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core", "adc_clk"]
modes = ["full_rate"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["clk_core", "adc_clk"]
modes = ["reduced_rate"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["*"]
modes = ["full_rate", "reduced_rate"]
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Outline at RTL freeze: 170.532 x 45.630 um, from the 58% utilization target
[[goal]]
figure = "die_area_um2"
max = 7782
