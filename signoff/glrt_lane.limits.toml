kind = "block"
kit = "ihp-sg13g2"
cells = 90000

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
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[timing]
max_slew_ns = 0.6

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[goal]]
figure = "die_area_um2"
max = 1232600
