kind = "block"
kit = "asap7"
cells = 60000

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "fab_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "dram_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.464]
output_ns = [0.0, 0.464]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.5
fakeram7_128x64 = 2.5

[[goal]]
figure = "bench_lines_per_kcycle"
min = 500
