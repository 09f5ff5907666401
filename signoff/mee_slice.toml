include = "signoff/mee_slice.limits.toml"
design = "designs/mee_slice.json"
# Each tool time-out is six times the default. The bench compiles for activity and gate-level runs
# took over an hour while layout runs shared the machine.
patience = 6

[files]
synth = "build/mee_slice/synth.v"
def = "build/mee_slice/final.def"
gds = "build/mee_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mee_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mee_slice.bist.sdc"]

# PORT BUDGETS
# The slice keeps 40% of the period for its own side of every port path; the top gets the other 60%.
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# The slice runs in the top's bench, which also holds the top's memories.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
