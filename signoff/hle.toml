include = "signoff/hle.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "flow"

[files]
synth = "build/$flow/synth/hle.v"
odb = "build/$flow/final/hle.odb"
gds = "build/$flow/final/hle.gds"

# MODES
[[mode]]
name = "full"
sdc = ["flow/sdc/hle_full.sdc"]

[[mode]]
name = "econ"
sdc = ["flow/sdc/hle_econ.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hle_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after placement"

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["csr_wdata"]
reason = "the register fields are narrower than the 32-bit control bus: MODE uses bit 0 and the latency registers bits 5:0, and the other bits are ignored as the interface note states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["mem*_clk_ack"]
to = ["u_mode_ctrl.u_mem_ack_sync.stage"]
reason = "each controller acknowledges its clock select from its own clock, asynchronous to eclk"

[[crossing]]
scheme = "synchroniser"
from = ["access_ack", "access_req", "mode_ack", "mode_req"]
reason = "four-phase handshakes between cclk and eclk, one two-stage synchronizer each way"

[[crossing]]
scheme = "synchroniser"
from = ["discard_busy"]
to = ["u_ingress.u_discard_sync.stage"]
reason = "a level from eclk into lclk, high from a link reset until the passes taken before it have left the engine; two stages in lclk, read only by the ready register, so a late capture moves lnk_req_ready by one lclk cycle"

[[crossing]]
scheme = "synchroniser"
from = ["clock_select", "high_on", "low_on"]
reason = "glitch-free selector: the new select and each source's enable are synchronized into the other source's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.read_gray", "u_egress.u_write_sync.d", "u_ingress.commit_gray", "u_ingress.u_write_sync.d"]
reason = "Gray-coded pointers of the two-clock FIFOs, one bit change per word, checked by the bench"

[[crossing]]
scheme = "synchroniser"
from = ["erst_n", "lrst_n", "crst_n"]
to = ["u_resets.u_engine_sync.stage", "u_resets.u_link_sync.stage", "u_resets.u_control_engine_sync.stage", "u_resets.u_link_fifo_sync.stage"]
reason = "the eclk and lclk resets: each pin is sampled by a two-stage synchronizer without clear, for assertion as for release, so every register behind it sees the reset change only at a clock edge, also those that it does not clear; the link FIFO's synchronizer also takes the eclk end's release"

[[crossing]]
scheme = "reset"
from = ["crst_n"]
to = ["u_resets.u_control_sync.stage"]
reason = "the cclk reset: the pin clears the two stages at once and they release it after two cclk edges; it is read only by the control port's registers, and it clears each of them"

[[crossing]]
scheme = "reset"
from = ["erst_n", "crst_n"]
to = ["u_clocks.u_clock_select.u_select_high_sync.stage", "u_clocks.u_clock_select.u_select_low_sync.stage"]
reason = "the power-up reset turns the selector's select to mclk_lo at once, and the select enters each source's clock through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_resets.fifo_release"]
reason = "the link FIFO's reset joins the link and engine resets in a synchronizer of its own in lclk"

[[crossing]]
scheme = "qualified"
from = ["mode_select", "mode_latency"]
to = ["u_mode_ctrl.target_select", "u_mode_ctrl.target_latency"]
reason = "held in cclk while mode_req is high, loaded in eclk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_index", "access_write"]
to = ["access_rdata", "ovf_clear"]
reason = "held in cclk while access_req is high, used in eclk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
to = ["csr_rdata"]
reason = "held in eclk while access_ack is high, loaded in cclk on the synchronized acknowledge"

# FAULTS
[[fault]]
name = "stash_clear_down"
patch = "tests/cases/faults/stash_clear_down.patch"
fails = "bench:run/test=reset,seed=6"

[[fault]]
name = "mode_change_no_ack"
patch = "tests/cases/faults/mode_change_no_ack.patch"
fails = "bench:run/test=switch,seed=7"
