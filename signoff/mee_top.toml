include = ["signoff/mee_top.limits.toml", "signoff/mee_top.bumps.toml"]
design = "designs/mee_top.json"
# Each tool time-out is six times the default. The bench compiles for activity and gate-level runs
# took over an hour while layout runs shared the machine.
patience = 6

[files]
synth = "build/mee_top/synth.v"
def = "build/mee_top/final.def"
gds = "build/mee_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mee_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mee_top.bist.sdc"]

# PORT BUDGETS OUTSIDE THE LOCKED MODES
# The scan inputs are inert in func and bist, behind the held-off scan muxes, and both links are
# idle while the chains shift. Each port keeps the budget of its own mode, so that every port is
# constrained in every mode.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "dram_*"
modes = ["shift"]
input_ns = [0.0, 0.464]
output_ns = [0.0, 0.464]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "mee_slice"
lef = "build/mee_slice/views/mee_slice.lef"
gds = "build/mee_slice/final.gds"
lib = { slow = "build/mee_slice/views/mee_slice_slow.lib", fast = "build/mee_slice/views/mee_slice_fast.lib", typical = "build/mee_slice/views/mee_slice_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

