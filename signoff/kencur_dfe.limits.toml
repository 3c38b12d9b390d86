# kencur-dfe: limits of the specification, one flat level with its pad ring

kind = "block"
kit = "ihp-sg13g2"

# size ceiling: twice the planned 32,000 cells, since synthesis settings alone move the count by half
cells = 64000

[limits]
# static drop under 2% at 1.25 times peak power, so 1.6% at the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.286
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 46.468
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# ports
[[timing.port]]
name = ["adc_a_data*", "adc_b_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
both_edges = true

[[timing.port]]
name = ["sym_data*", "sym_valid", "sym_sync"]
modes = ["func", "bist"]
output_ns = [0.0, 21.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput: 10.76 Msym/s carried, with 6% headroom in the 12-cycle slot
[[goal]]
figure = "bench_msym_per_s"
min = 10.76

[[goal]]
figure = "bench_headroom_msym_per_s"
min = 11.4

# new taps in service by the third segment boundary after each field-sync segment
[[goal]]
figure = "bench_tap_swap_boundary"
max = 3

# outline at RTL freeze: width from the south pad row, height from 52% utilization (3,638 x 2,046 um)
[[goal]]
figure = "die_area_um2"
max = 7450000
