kind = "block"
kit = "asap7"
cells = 140000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.5
fakeram_256x64 = 2.5
fakeram7_256x34 = 2.5
