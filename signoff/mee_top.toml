include = ["signoff/mee_top.limits.toml", "signoff/mee_top.bumps.toml"]
design = "designs/mee_top.json"
# Each tool time-out is six times the default. The bench compiles for activity and gate-level runs
# took over an hour while layout runs shared the machine.
patience = 6
# Each slice draws the power of its own whole run (94.90 mW, signoff-6). Without a figure here the
# power check gives a slice nothing when the slice's run is not in the same build folder, and the
# IR drop then leaves out four fifths of the die's current.
power.macro_mw.mee_slice = 94.90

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

# CLOCK DOMAIN CROSSINGS
# The register ring and the TAP reach the core clock through four-phase handshakes with held data
# (mee_handshake_sync).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.request", "u_ring_node.u_crossing.acknowledge", "u_ring_node.u_crossing.dst_alive", "u_tap.u_crossing.request", "u_tap.u_crossing.acknowledge", "u_tap.u_crossing.dst_alive"]
reason = "request, acknowledge and the answering side's alive flag of each handshake, each through a two-stage synchroniser without reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.request_data", "u_tap.u_crossing.request_data", "u_ring_node.u_crossing.answer_data", "u_tap.u_crossing.answer_data"]
reason = "held words of the handshakes, loaded before the request or acknowledge rises and kept until it falls; the receiving side takes them only while the synchronised request or acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_reset_sync.first_stage", "u_reset_ctrl.u_reset_sync.sync", "u_steer.u_ready_reset_sync.first_stage", "u_steer.u_ready_reset_sync.sync", "u_merge.u_ready_reset_sync.first_stage", "u_merge.u_ready_reset_sync.sync"]
modes = ["func", "bist"]
reason = "the core reset asserts asynchronously and is released through the clk domain's synchroniser, and through one beside each of fab_req_ready and dram_rsp_ready, which it lowers at once"

# The ready pins fall with rst_n itself, and the link logic that reads them is reset only at the
# second clk edge after the assertion.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_steer.ready_inverted", "u_steer.credit_inverted", "u_steer.u_request_queue.count", "u_steer.u_request_queue.write_ptr", "u_merge.rsp_ready_inverted", "u_merge.rsp_credit_inverted", "u_merge.port_valid", "u_tree.rsp_open"]
modes = ["func", "bist"]
reason = "assertion only: rst_n lowers fab_req_ready and dram_rsp_ready at once, and these registers take the falling level in at most the two clk edges before link_rst_n resets them; a request, credit or DRAM read taken in that window is wiped by the reset or answered with the old DRAM generation and dropped, and the credits reload when ready rises; release reaches them only through the synchronisers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.first_stage", "u_ring_node.u_ring_reset_sync.sync"]
modes = ["func", "bist"]
reason = "the ring reset asserts asynchronously and is released through the ring_clk domain's synchroniser"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_tck_reset_sync.first_stage", "u_tap.u_tck_reset_sync.sync"]
modes = ["func", "bist"]
reason = "the TAP reset asserts asynchronously and is released through the tck domain's synchroniser"

# In shift mode test_mode bypasses the reset synchronisers, so the reset pins reach the registers
# directly, and the reset control's hold counter holds the ring and TAP domains in reset. The
# chains only shift there, with the resets held off by the tester.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n", "u_reset_ctrl.hold_count", "u_reset_ctrl.u_ring_done_sync.q"]
modes = ["shift"]
reason = "test-mode reset bypass: the tester holds every reset pin inactive while the chains shift, and the hold counter and the synchronised end of the ring's hold, which gate the scan enable of every domain, are static once test_mode has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.ring_hold_count"]
reason = "the end of the ring_clk domain's test-mode hold reaches the clk domain's scan enable through a two-stage synchroniser without reset"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"


# GOALS
# The read_stream run's reads of 1,024 lines whose leaves are in DRAM, from the first request to
# the last answer, in lines per 1,000 cycles. The bench itself fails below this bound, and below
# 410 between the 128th and the 896th answer.
[[goal]]
figure = "bench_cold_read_lines_per_kcycle"
min = 345
