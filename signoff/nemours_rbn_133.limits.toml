# nemours_rbn 133 MHz grade: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["evt0_*", "evt1_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rdo_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# ctrl_phase keeps the outside time that it has at 115 MHz, since the chip
# logic that takes it does not get faster with the clock
[[timing.port]]
name = ["ctrl_phase"]
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_sustained_events_per_cycle"
min = 1.6

[[goal]]
figure = "bench_conflict_free_latency_cycles"
max = 40

# Same outline as the 115 MHz revisions, so that the grade drops into the
# same chip floorplan (die 2,306.88 x 1,784.16 um)
[[goal]]
figure = "die_area_um2"
max = 4116000
