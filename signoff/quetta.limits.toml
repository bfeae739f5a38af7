kind = "block"
kit = "ihp-sg13g2"
cells = 29000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 11.111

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

# functional clocks
[[timing.clock]]
name = ["core_clk", "panel_clk"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.3]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# host bus, 8 ns before and 4 ns after host_clk at the pads
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [4.0, 29.037]
against = "pin"

# panel bus, 3.0 ns setup and 1.5 ns hold on panel_clk at the pins
[[timing.port]]
name = "panel_*"
modes = ["func"]
output_ns = [-1.5, 3.0]
against = "pin"

# resynchronized outputs, valid within 12 ns of the core_clk pad
[[timing.port]]
name = ["led_*", "irq", "spi_miso"]
modes = ["func"]
output_ns = [0.0, -0.889]
against = "pin"

# tester timing in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 10.0]
against = "pin"

# board
[[timing.port]]
name = ["led_*", "irq", "spi_miso"]
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut16mA"
load_ff = 6000

# plane load
[[goal]]
figure = "bench_plane_cycles"
max = 1920

[[goal]]
figure = "bench_first_word_cycles"
max = 8

[[goal]]
figure = "bench_load_cycles"
max = 1940

# outline at RTL freeze: the 4,889 um wide die whose core puts the frozen
# cells and macros at 52.0% to 52.2% utilization
[[goal]]
figure = "die_area_um2"
min = 18549000
max = 18606000
