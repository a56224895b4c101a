# Langur-ALN top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; the band partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeram7_256x32 = 2.0 }

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_fast*"]
modes = ["full_rate", "reduced_rate"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["clk_slow*"]
modes = ["full_rate", "reduced_rate"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["adc_clk_*", "clk_core*"]
modes = ["full_rate"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["adc_clk_*", "clk_core*"]
modes = ["reduced_rate"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["aclk*"]
modes = ["full_rate"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0533]

[[timing.clock]]
name = ["aclk*"]
modes = ["reduced_rate"]
period_ns = 2.6667
uncertainty_ns = [0.008, 0.08]

[[timing.clock]]
name = ["pt_clk*"]
modes = ["full_rate", "reduced_rate"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["*"]
modes = ["full_rate", "reduced_rate"]
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Port budgets
[[timing.port]]
name = ["adc_data_*", "adc_valid_*"]
modes = ["full_rate", "reduced_rate"]
input_pct = [0.0, 40.0]
against = "pin"                # adc_clk is forwarded with the data

[[timing.port]]
name = ["aln_data_*", "aln_valid_*"]
modes = ["full_rate", "reduced_rate"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["full_rate", "reduced_rate"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["full_rate", "reduced_rate"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_update_cycles"
max = 2048

# Outline at RTL freeze: 175.662 x 263.520 um, aspect 1.5, from the
# utilization targets (58% partition, 52% top)
[[goal]]
figure = "die_area_um2"
max = 46291
