kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 16.632
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 2.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "link*"
modes = ["func", "bist"]
input_ns = [2.0, 13.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["func", "bist"]
output_ns = [-1.5, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func", "bist"]
output_ns = [-1.5, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
against = "pin"

[[goal]]
figure = "bench_sustained_mhits_per_s"
min = 30.0

# Outline at RTL freeze: 53% utilization of the frozen RTL's measured cell and macro area gives
# a core 2,328.48 um square and a die 3,055 um square.
[[goal]]
figure = "die_area_um2"
max = 9333100
