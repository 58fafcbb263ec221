# Top level sign-off
include = "signoff/ctrc_top.limits.toml"
design = "design.json"
patience = 3

# Folder of the slice's abstract; CI points it at the views of its own placed slice
[vars]
slice_views = "build/flow/ctrc_slice/abstract"

[files]
synth = "build/flow/ctrc_top/results/asap7/ctrc_top/base/1_2_yosys.v"
odb = "build/flow/ctrc_top/results/asap7/ctrc_top/base/6_final.odb"
gds = "build/flow/ctrc_top/results/asap7/ctrc_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ctrc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctrc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ctrc_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctrc_top/bist.sdc"]

# Port budgets that the specification leaves to the project: the scan ports in every mode, every
# functional port in shift (40% of the 4 ns shift period, the tester's share), and AHB in capture,
# where core_clk clocks the AHB domain
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["req0_*", "req1_*", "rsp0_*", "rsp1_*", "mem_*", "reenc_*", "xbus_*", "ahb_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Hardened slice, from its own run
[[macro]]
name = "ctrc_slice"
lef = "$slice_views/ctrc_slice.lef"
gds = "build/flow/ctrc_slice/results/asap7/ctrc_slice/base/6_final.gds"
lib = { slow = "$slice_views/ctrc_slice_slow.lib", typical = "$slice_views/ctrc_slice_typical.lib", fast = "$slice_views/ctrc_slice_fast.lib" }

# Memories, in the slices and at the top
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata*"]
reason = "SEQ and NONSEQ transfers are handled alike, and every writable register bit is bit 0 of the word"

# Resets of the three domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "outside reset, released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
reason = "outside reset, released through the AHB reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
reason = "outside reset, released through the TAP's own reset synchroniser"

# BIST status into the TCK and AHB domains
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done_q", "u_bist_ctrl.running_q", "u_bist_ctrl.rejected_q"]
reason = "single status bits, each through a two-flop synchroniser in the reading domain"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_q", "u_bist_ctrl.pass_q"]
reason = "fail and pass bits are stable once done is set, and are read only while the synchronised done is high"

# Core reset state and test mode as AHB status
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "core reset state for the AHB error response, through a two-flop synchroniser"

# TAP start request into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q"]
reason = "one-TCK-cycle request, twenty core cycles long, through a two-flop synchroniser and an edge detector"

# AHB to core register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q", "u_ahb_slave.acknowledge_q", "u_ahb_slave.clear_hold"]
reason = "four-phase request and acknowledge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.index_hold", "u_ahb_slave.start_hold", "u_ahb_slave.core_rdata"]
reason = "held while the request or acknowledge is high and taken only after its synchronised edge"

# Test mode
[[crossing]]
scheme = "static"
from = ["u_tap.test_mode_q"]
reason = "changes only when SCAN_MODE is loaded or left, and every domain is reset after test mode is left"
