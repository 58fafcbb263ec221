# Top level sign-off
include = "signoff/ctrc_top.limits.toml"
design = "design.json"
patience = 3

# Folder of the slice's abstract; CI points it at the views of its own placed slice
[vars]
slice_views = "build/flow/ctrc_slice/abstract"
# Folder of the slice's own whole sign-off run, whose verdict the top's levels check reads
slice_run = "build/signoff-runs/slice-signoff"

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
report = "$slice_run/report.json"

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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement; each chain enters its slice from a lockup latch in the netlist and straight from its scan input port in the RTL, and a slice reads its scan inputs only while scan_en is high, so they are held at 0 with it"

# Supply feeds: the bumps on the 50 um pitch from 25 um inside the die, VDD and VSS in alternate
# columns, each given as five points along its M9 strap over the pad's 16 um
[power]
sources.VDD = [
  ["M9", 25.00, 17.50], ["M9", 25.00, 21.25], ["M9", 25.00, 25.00], ["M9", 25.00, 28.75], ["M9", 25.00, 32.50],
  ["M9", 25.00, 67.50], ["M9", 25.00, 71.25], ["M9", 25.00, 75.00], ["M9", 25.00, 78.75], ["M9", 25.00, 82.50],
  ["M9", 25.00, 117.50], ["M9", 25.00, 121.25], ["M9", 25.00, 125.00], ["M9", 25.00, 128.75], ["M9", 25.00, 132.50],
  ["M9", 25.00, 167.50], ["M9", 25.00, 171.25], ["M9", 25.00, 175.00], ["M9", 25.00, 178.75], ["M9", 25.00, 182.50],
  ["M9", 25.00, 217.50], ["M9", 25.00, 221.25], ["M9", 25.00, 225.00], ["M9", 25.00, 228.75], ["M9", 25.00, 232.50],
  ["M9", 25.00, 267.50], ["M9", 25.00, 271.25], ["M9", 25.00, 275.00], ["M9", 25.00, 278.75], ["M9", 25.00, 282.50],
  ["M9", 25.00, 317.50], ["M9", 25.00, 321.25], ["M9", 25.00, 325.00], ["M9", 25.00, 328.75], ["M9", 25.00, 332.50],
  ["M9", 25.00, 367.50], ["M9", 25.00, 371.25], ["M9", 25.00, 375.00], ["M9", 25.00, 378.75], ["M9", 25.00, 382.50],
  ["M9", 125.00, 17.50], ["M9", 125.00, 21.25], ["M9", 125.00, 25.00], ["M9", 125.00, 28.75], ["M9", 125.00, 32.50],
  ["M9", 125.00, 67.50], ["M9", 125.00, 71.25], ["M9", 125.00, 75.00], ["M9", 125.00, 78.75], ["M9", 125.00, 82.50],
  ["M9", 125.00, 117.50], ["M9", 125.00, 121.25], ["M9", 125.00, 125.00], ["M9", 125.00, 128.75], ["M9", 125.00, 132.50],
  ["M9", 125.00, 167.50], ["M9", 125.00, 171.25], ["M9", 125.00, 175.00], ["M9", 125.00, 178.75], ["M9", 125.00, 182.50],
  ["M9", 125.00, 217.50], ["M9", 125.00, 221.25], ["M9", 125.00, 225.00], ["M9", 125.00, 228.75], ["M9", 125.00, 232.50],
  ["M9", 125.00, 267.50], ["M9", 125.00, 271.25], ["M9", 125.00, 275.00], ["M9", 125.00, 278.75], ["M9", 125.00, 282.50],
  ["M9", 125.00, 317.50], ["M9", 125.00, 321.25], ["M9", 125.00, 325.00], ["M9", 125.00, 328.75], ["M9", 125.00, 332.50],
  ["M9", 125.00, 367.50], ["M9", 125.00, 371.25], ["M9", 125.00, 375.00], ["M9", 125.00, 378.75], ["M9", 125.00, 382.50],
  ["M9", 225.00, 17.50], ["M9", 225.00, 21.25], ["M9", 225.00, 25.00], ["M9", 225.00, 28.75], ["M9", 225.00, 32.50],
  ["M9", 225.00, 67.50], ["M9", 225.00, 71.25], ["M9", 225.00, 75.00], ["M9", 225.00, 78.75], ["M9", 225.00, 82.50],
  ["M9", 225.00, 117.50], ["M9", 225.00, 121.25], ["M9", 225.00, 125.00], ["M9", 225.00, 128.75], ["M9", 225.00, 132.50],
  ["M9", 225.00, 167.50], ["M9", 225.00, 171.25], ["M9", 225.00, 175.00], ["M9", 225.00, 178.75], ["M9", 225.00, 182.50],
  ["M9", 225.00, 217.50], ["M9", 225.00, 221.25], ["M9", 225.00, 225.00], ["M9", 225.00, 228.75], ["M9", 225.00, 232.50],
  ["M9", 225.00, 267.50], ["M9", 225.00, 271.25], ["M9", 225.00, 275.00], ["M9", 225.00, 278.75], ["M9", 225.00, 282.50],
  ["M9", 225.00, 317.50], ["M9", 225.00, 321.25], ["M9", 225.00, 325.00], ["M9", 225.00, 328.75], ["M9", 225.00, 332.50],
  ["M9", 225.00, 367.50], ["M9", 225.00, 371.25], ["M9", 225.00, 375.00], ["M9", 225.00, 378.75], ["M9", 225.00, 382.50],
]
sources.VSS = [
  ["M9", 75.00, 17.50], ["M9", 75.00, 21.25], ["M9", 75.00, 25.00], ["M9", 75.00, 28.75], ["M9", 75.00, 32.50],
  ["M9", 75.00, 67.50], ["M9", 75.00, 71.25], ["M9", 75.00, 75.00], ["M9", 75.00, 78.75], ["M9", 75.00, 82.50],
  ["M9", 75.00, 117.50], ["M9", 75.00, 121.25], ["M9", 75.00, 125.00], ["M9", 75.00, 128.75], ["M9", 75.00, 132.50],
  ["M9", 75.00, 167.50], ["M9", 75.00, 171.25], ["M9", 75.00, 175.00], ["M9", 75.00, 178.75], ["M9", 75.00, 182.50],
  ["M9", 75.00, 217.50], ["M9", 75.00, 221.25], ["M9", 75.00, 225.00], ["M9", 75.00, 228.75], ["M9", 75.00, 232.50],
  ["M9", 75.00, 267.50], ["M9", 75.00, 271.25], ["M9", 75.00, 275.00], ["M9", 75.00, 278.75], ["M9", 75.00, 282.50],
  ["M9", 75.00, 317.50], ["M9", 75.00, 321.25], ["M9", 75.00, 325.00], ["M9", 75.00, 328.75], ["M9", 75.00, 332.50],
  ["M9", 75.00, 367.50], ["M9", 75.00, 371.25], ["M9", 75.00, 375.00], ["M9", 75.00, 378.75], ["M9", 75.00, 382.50],
  ["M9", 175.00, 17.50], ["M9", 175.00, 21.25], ["M9", 175.00, 25.00], ["M9", 175.00, 28.75], ["M9", 175.00, 32.50],
  ["M9", 175.00, 67.50], ["M9", 175.00, 71.25], ["M9", 175.00, 75.00], ["M9", 175.00, 78.75], ["M9", 175.00, 82.50],
  ["M9", 175.00, 117.50], ["M9", 175.00, 121.25], ["M9", 175.00, 125.00], ["M9", 175.00, 128.75], ["M9", 175.00, 132.50],
  ["M9", 175.00, 167.50], ["M9", 175.00, 171.25], ["M9", 175.00, 175.00], ["M9", 175.00, 178.75], ["M9", 175.00, 182.50],
  ["M9", 175.00, 217.50], ["M9", 175.00, 221.25], ["M9", 175.00, 225.00], ["M9", 175.00, 228.75], ["M9", 175.00, 232.50],
  ["M9", 175.00, 267.50], ["M9", 175.00, 271.25], ["M9", 175.00, 275.00], ["M9", 175.00, 278.75], ["M9", 175.00, 282.50],
  ["M9", 175.00, 317.50], ["M9", 175.00, 321.25], ["M9", 175.00, 325.00], ["M9", 175.00, 328.75], ["M9", 175.00, 332.50],
  ["M9", 175.00, 367.50], ["M9", 175.00, 371.25], ["M9", 175.00, 375.00], ["M9", 175.00, 378.75], ["M9", 175.00, 382.50],
  ["M9", 275.00, 17.50], ["M9", 275.00, 21.25], ["M9", 275.00, 25.00], ["M9", 275.00, 28.75], ["M9", 275.00, 32.50],
  ["M9", 275.00, 67.50], ["M9", 275.00, 71.25], ["M9", 275.00, 75.00], ["M9", 275.00, 78.75], ["M9", 275.00, 82.50],
  ["M9", 275.00, 117.50], ["M9", 275.00, 121.25], ["M9", 275.00, 125.00], ["M9", 275.00, 128.75], ["M9", 275.00, 132.50],
  ["M9", 275.00, 167.50], ["M9", 275.00, 171.25], ["M9", 275.00, 175.00], ["M9", 275.00, 178.75], ["M9", 275.00, 182.50],
  ["M9", 275.00, 217.50], ["M9", 275.00, 221.25], ["M9", 275.00, 225.00], ["M9", 275.00, 228.75], ["M9", 275.00, 232.50],
  ["M9", 275.00, 267.50], ["M9", 275.00, 271.25], ["M9", 275.00, 275.00], ["M9", 275.00, 278.75], ["M9", 275.00, 282.50],
  ["M9", 275.00, 317.50], ["M9", 275.00, 321.25], ["M9", 275.00, 325.00], ["M9", 275.00, 328.75], ["M9", 275.00, 332.50],
  ["M9", 275.00, 367.50], ["M9", 275.00, 371.25], ["M9", 275.00, 375.00], ["M9", 275.00, 378.75], ["M9", 275.00, 382.50],
]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top segment ends on a lockup latch before its slice, and one stands wherever a segment changes clock domain"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata*"]
reason = "SEQ and NONSEQ transfers are handled alike, and every writable register bit is bit 0 of the word"

# Resets of the three domains. The core reset also clears the three ready-gating registers at
# once; each takes the synchronised reset as its data, which is still low when the pin releases,
# so that register needs no synchroniser and may feed its ready output.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["port_reset_q"]
reason = "cleared at once by the outside reset and set by the first edge that finds the synchronised reset released: its data input is still low when the pin releases, so the release cannot make it metastable and it needs no stage of its own"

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

# BIST status into the TCK and AHB domains. Registers go by the names they have in the netlists,
# where each status register takes the name of the output port that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.bist_done", "u_bist_ctrl.bist_running", "u_bist_ctrl.bist_rejected"]
reason = "single status bits, each through a two-flop synchroniser in the reading domain"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.bist_fail", "u_bist_ctrl.bist_pass"]
reason = "fail and pass bits are stable once done is set, and are read only while the synchronised done is high"

# Core reset state and test mode as AHB status
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "core reset state for the AHB error response, through a two-flop synchroniser"

# TAP start request into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_request"]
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

# Test mode needs no entry: every mode's constraints hold it by case analysis, so sign-off finds
# no crossing from it (run top-g11, crossings on the global-route netlist).

# Constant bits of the slices' entry numbers
[[crossing]]
scheme = "static"
from = ["u_slice*.out_entry"]
reason = "bits 4 and 3 of each slice's entry number are tied to 0 inside the slice, whose eight entries take three bits of the top's five-bit entry number, so the slice's timing view gives them no clock arc"

# Scan chains into the slices outside the scan modes
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["func", "bist"]
reason = "a lockup latch at the end of a chain's top segment feeds only a slice's scan input, which the slice reads only while scan_en is high; in func and bist scan_en is 0, and in shift and capture every chain runs on the core clock"
