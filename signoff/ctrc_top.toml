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
odb = "build/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.odb"
gds = "build/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.gds"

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

# Supply feeds: the bumps on the 50 um pitch from 25 um inside the die, VDD and VSS alternating
# along rows and columns, each pad given as five points along each M9 strap of its rail under
# it. Written by scripts/bump_sources.py.
[power]
sources.VDD = [
  ["M9", 18.334, 17.50], ["M9", 18.334, 21.25], ["M9", 18.334, 25.00], ["M9", 18.334, 28.75], ["M9", 18.334, 32.50],
  ["M9", 25.000, 17.50], ["M9", 25.000, 21.25], ["M9", 25.000, 25.00], ["M9", 25.000, 28.75], ["M9", 25.000, 32.50],
  ["M9", 31.666, 17.50], ["M9", 31.666, 21.25], ["M9", 31.666, 25.00], ["M9", 31.666, 28.75], ["M9", 31.666, 32.50],
  ["M9", 18.334, 117.50], ["M9", 18.334, 121.25], ["M9", 18.334, 125.00], ["M9", 18.334, 128.75], ["M9", 18.334, 132.50],
  ["M9", 25.000, 117.50], ["M9", 25.000, 121.25], ["M9", 25.000, 125.00], ["M9", 25.000, 128.75], ["M9", 25.000, 132.50],
  ["M9", 31.666, 117.50], ["M9", 31.666, 121.25], ["M9", 31.666, 125.00], ["M9", 31.666, 128.75], ["M9", 31.666, 132.50],
  ["M9", 18.334, 217.50], ["M9", 18.334, 221.25], ["M9", 18.334, 225.00], ["M9", 18.334, 228.75], ["M9", 18.334, 232.50],
  ["M9", 25.000, 217.50], ["M9", 25.000, 221.25], ["M9", 25.000, 225.00], ["M9", 25.000, 228.75], ["M9", 25.000, 232.50],
  ["M9", 31.666, 217.50], ["M9", 31.666, 221.25], ["M9", 31.666, 225.00], ["M9", 31.666, 228.75], ["M9", 31.666, 232.50],
  ["M9", 18.334, 317.50], ["M9", 18.334, 321.25], ["M9", 18.334, 325.00], ["M9", 18.334, 328.75], ["M9", 18.334, 332.50],
  ["M9", 25.000, 317.50], ["M9", 25.000, 321.25], ["M9", 25.000, 325.00], ["M9", 25.000, 328.75], ["M9", 25.000, 332.50],
  ["M9", 31.666, 317.50], ["M9", 31.666, 321.25], ["M9", 31.666, 325.00], ["M9", 31.666, 328.75], ["M9", 31.666, 332.50],
  ["M9", 18.334, 417.50], ["M9", 18.334, 421.25], ["M9", 18.334, 425.00], ["M9", 18.334, 428.75], ["M9", 18.334, 432.50],
  ["M9", 25.000, 417.50], ["M9", 25.000, 421.25], ["M9", 25.000, 425.00], ["M9", 25.000, 428.75], ["M9", 25.000, 432.50],
  ["M9", 31.666, 417.50], ["M9", 31.666, 421.25], ["M9", 31.666, 425.00], ["M9", 31.666, 428.75], ["M9", 31.666, 432.50],
  ["M9", 71.662, 67.50], ["M9", 71.662, 71.25], ["M9", 71.662, 75.00], ["M9", 71.662, 78.75], ["M9", 71.662, 82.50],
  ["M9", 78.328, 67.50], ["M9", 78.328, 71.25], ["M9", 78.328, 75.00], ["M9", 78.328, 78.75], ["M9", 78.328, 82.50],
  ["M9", 71.662, 167.50], ["M9", 71.662, 171.25], ["M9", 71.662, 175.00], ["M9", 71.662, 178.75], ["M9", 71.662, 182.50],
  ["M9", 78.328, 167.50], ["M9", 78.328, 171.25], ["M9", 78.328, 175.00], ["M9", 78.328, 178.75], ["M9", 78.328, 182.50],
  ["M9", 71.662, 267.50], ["M9", 71.662, 271.25], ["M9", 71.662, 275.00], ["M9", 71.662, 278.75], ["M9", 71.662, 282.50],
  ["M9", 78.328, 267.50], ["M9", 78.328, 271.25], ["M9", 78.328, 275.00], ["M9", 78.328, 278.75], ["M9", 78.328, 282.50],
  ["M9", 71.662, 367.50], ["M9", 71.662, 371.25], ["M9", 71.662, 375.00], ["M9", 71.662, 378.75], ["M9", 71.662, 382.50],
  ["M9", 78.328, 367.50], ["M9", 78.328, 371.25], ["M9", 78.328, 375.00], ["M9", 78.328, 378.75], ["M9", 78.328, 382.50],
  ["M9", 118.324, 17.50], ["M9", 118.324, 21.25], ["M9", 118.324, 25.00], ["M9", 118.324, 28.75], ["M9", 118.324, 32.50],
  ["M9", 124.990, 17.50], ["M9", 124.990, 21.25], ["M9", 124.990, 25.00], ["M9", 124.990, 28.75], ["M9", 124.990, 32.50],
  ["M9", 131.656, 17.50], ["M9", 131.656, 21.25], ["M9", 131.656, 25.00], ["M9", 131.656, 28.75], ["M9", 131.656, 32.50],
  ["M9", 118.324, 117.50], ["M9", 118.324, 121.25], ["M9", 118.324, 125.00], ["M9", 118.324, 128.75], ["M9", 118.324, 132.50],
  ["M9", 124.990, 117.50], ["M9", 124.990, 121.25], ["M9", 124.990, 125.00], ["M9", 124.990, 128.75], ["M9", 124.990, 132.50],
  ["M9", 131.656, 117.50], ["M9", 131.656, 121.25], ["M9", 131.656, 125.00], ["M9", 131.656, 128.75], ["M9", 131.656, 132.50],
  ["M9", 118.324, 217.50], ["M9", 118.324, 221.25], ["M9", 118.324, 225.00], ["M9", 118.324, 228.75], ["M9", 118.324, 232.50],
  ["M9", 124.990, 217.50], ["M9", 124.990, 221.25], ["M9", 124.990, 225.00], ["M9", 124.990, 228.75], ["M9", 124.990, 232.50],
  ["M9", 131.656, 217.50], ["M9", 131.656, 221.25], ["M9", 131.656, 225.00], ["M9", 131.656, 228.75], ["M9", 131.656, 232.50],
  ["M9", 118.324, 317.50], ["M9", 118.324, 321.25], ["M9", 118.324, 325.00], ["M9", 118.324, 328.75], ["M9", 118.324, 332.50],
  ["M9", 124.990, 317.50], ["M9", 124.990, 321.25], ["M9", 124.990, 325.00], ["M9", 124.990, 328.75], ["M9", 124.990, 332.50],
  ["M9", 131.656, 317.50], ["M9", 131.656, 321.25], ["M9", 131.656, 325.00], ["M9", 131.656, 328.75], ["M9", 131.656, 332.50],
  ["M9", 118.324, 417.50], ["M9", 118.324, 421.25], ["M9", 118.324, 425.00], ["M9", 118.324, 428.75], ["M9", 118.324, 432.50],
  ["M9", 124.990, 417.50], ["M9", 124.990, 421.25], ["M9", 124.990, 425.00], ["M9", 124.990, 428.75], ["M9", 124.990, 432.50],
  ["M9", 131.656, 417.50], ["M9", 131.656, 421.25], ["M9", 131.656, 425.00], ["M9", 131.656, 428.75], ["M9", 131.656, 432.50],
  ["M9", 171.652, 67.50], ["M9", 171.652, 71.25], ["M9", 171.652, 75.00], ["M9", 171.652, 78.75], ["M9", 171.652, 82.50],
  ["M9", 178.318, 67.50], ["M9", 178.318, 71.25], ["M9", 178.318, 75.00], ["M9", 178.318, 78.75], ["M9", 178.318, 82.50],
  ["M9", 171.652, 167.50], ["M9", 171.652, 171.25], ["M9", 171.652, 175.00], ["M9", 171.652, 178.75], ["M9", 171.652, 182.50],
  ["M9", 178.318, 167.50], ["M9", 178.318, 171.25], ["M9", 178.318, 175.00], ["M9", 178.318, 178.75], ["M9", 178.318, 182.50],
  ["M9", 171.652, 267.50], ["M9", 171.652, 271.25], ["M9", 171.652, 275.00], ["M9", 171.652, 278.75], ["M9", 171.652, 282.50],
  ["M9", 178.318, 267.50], ["M9", 178.318, 271.25], ["M9", 178.318, 275.00], ["M9", 178.318, 278.75], ["M9", 178.318, 282.50],
  ["M9", 171.652, 367.50], ["M9", 171.652, 371.25], ["M9", 171.652, 375.00], ["M9", 171.652, 378.75], ["M9", 171.652, 382.50],
  ["M9", 178.318, 367.50], ["M9", 178.318, 371.25], ["M9", 178.318, 375.00], ["M9", 178.318, 378.75], ["M9", 178.318, 382.50],
  ["M9", 218.314, 17.50], ["M9", 218.314, 21.25], ["M9", 218.314, 25.00], ["M9", 218.314, 28.75], ["M9", 218.314, 32.50],
  ["M9", 224.980, 17.50], ["M9", 224.980, 21.25], ["M9", 224.980, 25.00], ["M9", 224.980, 28.75], ["M9", 224.980, 32.50],
  ["M9", 231.646, 17.50], ["M9", 231.646, 21.25], ["M9", 231.646, 25.00], ["M9", 231.646, 28.75], ["M9", 231.646, 32.50],
  ["M9", 218.314, 117.50], ["M9", 218.314, 121.25], ["M9", 218.314, 125.00], ["M9", 218.314, 128.75], ["M9", 218.314, 132.50],
  ["M9", 224.980, 117.50], ["M9", 224.980, 121.25], ["M9", 224.980, 125.00], ["M9", 224.980, 128.75], ["M9", 224.980, 132.50],
  ["M9", 231.646, 117.50], ["M9", 231.646, 121.25], ["M9", 231.646, 125.00], ["M9", 231.646, 128.75], ["M9", 231.646, 132.50],
  ["M9", 218.314, 217.50], ["M9", 218.314, 221.25], ["M9", 218.314, 225.00], ["M9", 218.314, 228.75], ["M9", 218.314, 232.50],
  ["M9", 224.980, 217.50], ["M9", 224.980, 221.25], ["M9", 224.980, 225.00], ["M9", 224.980, 228.75], ["M9", 224.980, 232.50],
  ["M9", 231.646, 217.50], ["M9", 231.646, 221.25], ["M9", 231.646, 225.00], ["M9", 231.646, 228.75], ["M9", 231.646, 232.50],
  ["M9", 218.314, 317.50], ["M9", 218.314, 321.25], ["M9", 218.314, 325.00], ["M9", 218.314, 328.75], ["M9", 218.314, 332.50],
  ["M9", 224.980, 317.50], ["M9", 224.980, 321.25], ["M9", 224.980, 325.00], ["M9", 224.980, 328.75], ["M9", 224.980, 332.50],
  ["M9", 231.646, 317.50], ["M9", 231.646, 321.25], ["M9", 231.646, 325.00], ["M9", 231.646, 328.75], ["M9", 231.646, 332.50],
  ["M9", 218.314, 417.50], ["M9", 218.314, 421.25], ["M9", 218.314, 425.00], ["M9", 218.314, 428.75], ["M9", 218.314, 432.50],
  ["M9", 224.980, 417.50], ["M9", 224.980, 421.25], ["M9", 224.980, 425.00], ["M9", 224.980, 428.75], ["M9", 224.980, 432.50],
  ["M9", 231.646, 417.50], ["M9", 231.646, 421.25], ["M9", 231.646, 425.00], ["M9", 231.646, 428.75], ["M9", 231.646, 432.50],
  ["M9", 271.642, 67.50], ["M9", 271.642, 71.25], ["M9", 271.642, 75.00], ["M9", 271.642, 78.75], ["M9", 271.642, 82.50],
  ["M9", 278.308, 67.50], ["M9", 278.308, 71.25], ["M9", 278.308, 75.00], ["M9", 278.308, 78.75], ["M9", 278.308, 82.50],
  ["M9", 271.642, 167.50], ["M9", 271.642, 171.25], ["M9", 271.642, 175.00], ["M9", 271.642, 178.75], ["M9", 271.642, 182.50],
  ["M9", 278.308, 167.50], ["M9", 278.308, 171.25], ["M9", 278.308, 175.00], ["M9", 278.308, 178.75], ["M9", 278.308, 182.50],
  ["M9", 271.642, 267.50], ["M9", 271.642, 271.25], ["M9", 271.642, 275.00], ["M9", 271.642, 278.75], ["M9", 271.642, 282.50],
  ["M9", 278.308, 267.50], ["M9", 278.308, 271.25], ["M9", 278.308, 275.00], ["M9", 278.308, 278.75], ["M9", 278.308, 282.50],
  ["M9", 271.642, 367.50], ["M9", 271.642, 371.25], ["M9", 271.642, 375.00], ["M9", 271.642, 378.75], ["M9", 271.642, 382.50],
  ["M9", 278.308, 367.50], ["M9", 278.308, 371.25], ["M9", 278.308, 375.00], ["M9", 278.308, 378.75], ["M9", 278.308, 382.50],
]
sources.VSS = [
  ["M9", 21.667, 67.50], ["M9", 21.667, 71.25], ["M9", 21.667, 75.00], ["M9", 21.667, 78.75], ["M9", 21.667, 82.50],
  ["M9", 28.333, 67.50], ["M9", 28.333, 71.25], ["M9", 28.333, 75.00], ["M9", 28.333, 78.75], ["M9", 28.333, 82.50],
  ["M9", 21.667, 167.50], ["M9", 21.667, 171.25], ["M9", 21.667, 175.00], ["M9", 21.667, 178.75], ["M9", 21.667, 182.50],
  ["M9", 28.333, 167.50], ["M9", 28.333, 171.25], ["M9", 28.333, 175.00], ["M9", 28.333, 178.75], ["M9", 28.333, 182.50],
  ["M9", 21.667, 267.50], ["M9", 21.667, 271.25], ["M9", 21.667, 275.00], ["M9", 21.667, 278.75], ["M9", 21.667, 282.50],
  ["M9", 28.333, 267.50], ["M9", 28.333, 271.25], ["M9", 28.333, 275.00], ["M9", 28.333, 278.75], ["M9", 28.333, 282.50],
  ["M9", 21.667, 367.50], ["M9", 21.667, 371.25], ["M9", 21.667, 375.00], ["M9", 21.667, 378.75], ["M9", 21.667, 382.50],
  ["M9", 28.333, 367.50], ["M9", 28.333, 371.25], ["M9", 28.333, 375.00], ["M9", 28.333, 378.75], ["M9", 28.333, 382.50],
  ["M9", 68.329, 17.50], ["M9", 68.329, 21.25], ["M9", 68.329, 25.00], ["M9", 68.329, 28.75], ["M9", 68.329, 32.50],
  ["M9", 74.995, 17.50], ["M9", 74.995, 21.25], ["M9", 74.995, 25.00], ["M9", 74.995, 28.75], ["M9", 74.995, 32.50],
  ["M9", 81.661, 17.50], ["M9", 81.661, 21.25], ["M9", 81.661, 25.00], ["M9", 81.661, 28.75], ["M9", 81.661, 32.50],
  ["M9", 68.329, 117.50], ["M9", 68.329, 121.25], ["M9", 68.329, 125.00], ["M9", 68.329, 128.75], ["M9", 68.329, 132.50],
  ["M9", 74.995, 117.50], ["M9", 74.995, 121.25], ["M9", 74.995, 125.00], ["M9", 74.995, 128.75], ["M9", 74.995, 132.50],
  ["M9", 81.661, 117.50], ["M9", 81.661, 121.25], ["M9", 81.661, 125.00], ["M9", 81.661, 128.75], ["M9", 81.661, 132.50],
  ["M9", 68.329, 217.50], ["M9", 68.329, 221.25], ["M9", 68.329, 225.00], ["M9", 68.329, 228.75], ["M9", 68.329, 232.50],
  ["M9", 74.995, 217.50], ["M9", 74.995, 221.25], ["M9", 74.995, 225.00], ["M9", 74.995, 228.75], ["M9", 74.995, 232.50],
  ["M9", 81.661, 217.50], ["M9", 81.661, 221.25], ["M9", 81.661, 225.00], ["M9", 81.661, 228.75], ["M9", 81.661, 232.50],
  ["M9", 68.329, 317.50], ["M9", 68.329, 321.25], ["M9", 68.329, 325.00], ["M9", 68.329, 328.75], ["M9", 68.329, 332.50],
  ["M9", 74.995, 317.50], ["M9", 74.995, 321.25], ["M9", 74.995, 325.00], ["M9", 74.995, 328.75], ["M9", 74.995, 332.50],
  ["M9", 81.661, 317.50], ["M9", 81.661, 321.25], ["M9", 81.661, 325.00], ["M9", 81.661, 328.75], ["M9", 81.661, 332.50],
  ["M9", 68.329, 417.50], ["M9", 68.329, 421.25], ["M9", 68.329, 425.00], ["M9", 68.329, 428.75], ["M9", 68.329, 432.50],
  ["M9", 74.995, 417.50], ["M9", 74.995, 421.25], ["M9", 74.995, 425.00], ["M9", 74.995, 428.75], ["M9", 74.995, 432.50],
  ["M9", 81.661, 417.50], ["M9", 81.661, 421.25], ["M9", 81.661, 425.00], ["M9", 81.661, 428.75], ["M9", 81.661, 432.50],
  ["M9", 121.657, 67.50], ["M9", 121.657, 71.25], ["M9", 121.657, 75.00], ["M9", 121.657, 78.75], ["M9", 121.657, 82.50],
  ["M9", 128.323, 67.50], ["M9", 128.323, 71.25], ["M9", 128.323, 75.00], ["M9", 128.323, 78.75], ["M9", 128.323, 82.50],
  ["M9", 121.657, 167.50], ["M9", 121.657, 171.25], ["M9", 121.657, 175.00], ["M9", 121.657, 178.75], ["M9", 121.657, 182.50],
  ["M9", 128.323, 167.50], ["M9", 128.323, 171.25], ["M9", 128.323, 175.00], ["M9", 128.323, 178.75], ["M9", 128.323, 182.50],
  ["M9", 121.657, 267.50], ["M9", 121.657, 271.25], ["M9", 121.657, 275.00], ["M9", 121.657, 278.75], ["M9", 121.657, 282.50],
  ["M9", 128.323, 267.50], ["M9", 128.323, 271.25], ["M9", 128.323, 275.00], ["M9", 128.323, 278.75], ["M9", 128.323, 282.50],
  ["M9", 121.657, 367.50], ["M9", 121.657, 371.25], ["M9", 121.657, 375.00], ["M9", 121.657, 378.75], ["M9", 121.657, 382.50],
  ["M9", 128.323, 367.50], ["M9", 128.323, 371.25], ["M9", 128.323, 375.00], ["M9", 128.323, 378.75], ["M9", 128.323, 382.50],
  ["M9", 168.319, 17.50], ["M9", 168.319, 21.25], ["M9", 168.319, 25.00], ["M9", 168.319, 28.75], ["M9", 168.319, 32.50],
  ["M9", 174.985, 17.50], ["M9", 174.985, 21.25], ["M9", 174.985, 25.00], ["M9", 174.985, 28.75], ["M9", 174.985, 32.50],
  ["M9", 181.651, 17.50], ["M9", 181.651, 21.25], ["M9", 181.651, 25.00], ["M9", 181.651, 28.75], ["M9", 181.651, 32.50],
  ["M9", 168.319, 117.50], ["M9", 168.319, 121.25], ["M9", 168.319, 125.00], ["M9", 168.319, 128.75], ["M9", 168.319, 132.50],
  ["M9", 174.985, 117.50], ["M9", 174.985, 121.25], ["M9", 174.985, 125.00], ["M9", 174.985, 128.75], ["M9", 174.985, 132.50],
  ["M9", 181.651, 117.50], ["M9", 181.651, 121.25], ["M9", 181.651, 125.00], ["M9", 181.651, 128.75], ["M9", 181.651, 132.50],
  ["M9", 168.319, 217.50], ["M9", 168.319, 221.25], ["M9", 168.319, 225.00], ["M9", 168.319, 228.75], ["M9", 168.319, 232.50],
  ["M9", 174.985, 217.50], ["M9", 174.985, 221.25], ["M9", 174.985, 225.00], ["M9", 174.985, 228.75], ["M9", 174.985, 232.50],
  ["M9", 181.651, 217.50], ["M9", 181.651, 221.25], ["M9", 181.651, 225.00], ["M9", 181.651, 228.75], ["M9", 181.651, 232.50],
  ["M9", 168.319, 317.50], ["M9", 168.319, 321.25], ["M9", 168.319, 325.00], ["M9", 168.319, 328.75], ["M9", 168.319, 332.50],
  ["M9", 174.985, 317.50], ["M9", 174.985, 321.25], ["M9", 174.985, 325.00], ["M9", 174.985, 328.75], ["M9", 174.985, 332.50],
  ["M9", 181.651, 317.50], ["M9", 181.651, 321.25], ["M9", 181.651, 325.00], ["M9", 181.651, 328.75], ["M9", 181.651, 332.50],
  ["M9", 168.319, 417.50], ["M9", 168.319, 421.25], ["M9", 168.319, 425.00], ["M9", 168.319, 428.75], ["M9", 168.319, 432.50],
  ["M9", 174.985, 417.50], ["M9", 174.985, 421.25], ["M9", 174.985, 425.00], ["M9", 174.985, 428.75], ["M9", 174.985, 432.50],
  ["M9", 181.651, 417.50], ["M9", 181.651, 421.25], ["M9", 181.651, 425.00], ["M9", 181.651, 428.75], ["M9", 181.651, 432.50],
  ["M9", 221.647, 67.50], ["M9", 221.647, 71.25], ["M9", 221.647, 75.00], ["M9", 221.647, 78.75], ["M9", 221.647, 82.50],
  ["M9", 228.313, 67.50], ["M9", 228.313, 71.25], ["M9", 228.313, 75.00], ["M9", 228.313, 78.75], ["M9", 228.313, 82.50],
  ["M9", 221.647, 167.50], ["M9", 221.647, 171.25], ["M9", 221.647, 175.00], ["M9", 221.647, 178.75], ["M9", 221.647, 182.50],
  ["M9", 228.313, 167.50], ["M9", 228.313, 171.25], ["M9", 228.313, 175.00], ["M9", 228.313, 178.75], ["M9", 228.313, 182.50],
  ["M9", 221.647, 267.50], ["M9", 221.647, 271.25], ["M9", 221.647, 275.00], ["M9", 221.647, 278.75], ["M9", 221.647, 282.50],
  ["M9", 228.313, 267.50], ["M9", 228.313, 271.25], ["M9", 228.313, 275.00], ["M9", 228.313, 278.75], ["M9", 228.313, 282.50],
  ["M9", 221.647, 367.50], ["M9", 221.647, 371.25], ["M9", 221.647, 375.00], ["M9", 221.647, 378.75], ["M9", 221.647, 382.50],
  ["M9", 228.313, 367.50], ["M9", 228.313, 371.25], ["M9", 228.313, 375.00], ["M9", 228.313, 378.75], ["M9", 228.313, 382.50],
  ["M9", 268.309, 17.50], ["M9", 268.309, 21.25], ["M9", 268.309, 25.00], ["M9", 268.309, 28.75], ["M9", 268.309, 32.50],
  ["M9", 274.975, 17.50], ["M9", 274.975, 21.25], ["M9", 274.975, 25.00], ["M9", 274.975, 28.75], ["M9", 274.975, 32.50],
  ["M9", 281.641, 17.50], ["M9", 281.641, 21.25], ["M9", 281.641, 25.00], ["M9", 281.641, 28.75], ["M9", 281.641, 32.50],
  ["M9", 268.309, 117.50], ["M9", 268.309, 121.25], ["M9", 268.309, 125.00], ["M9", 268.309, 128.75], ["M9", 268.309, 132.50],
  ["M9", 274.975, 117.50], ["M9", 274.975, 121.25], ["M9", 274.975, 125.00], ["M9", 274.975, 128.75], ["M9", 274.975, 132.50],
  ["M9", 281.641, 117.50], ["M9", 281.641, 121.25], ["M9", 281.641, 125.00], ["M9", 281.641, 128.75], ["M9", 281.641, 132.50],
  ["M9", 268.309, 217.50], ["M9", 268.309, 221.25], ["M9", 268.309, 225.00], ["M9", 268.309, 228.75], ["M9", 268.309, 232.50],
  ["M9", 274.975, 217.50], ["M9", 274.975, 221.25], ["M9", 274.975, 225.00], ["M9", 274.975, 228.75], ["M9", 274.975, 232.50],
  ["M9", 281.641, 217.50], ["M9", 281.641, 221.25], ["M9", 281.641, 225.00], ["M9", 281.641, 228.75], ["M9", 281.641, 232.50],
  ["M9", 268.309, 317.50], ["M9", 268.309, 321.25], ["M9", 268.309, 325.00], ["M9", 268.309, 328.75], ["M9", 268.309, 332.50],
  ["M9", 274.975, 317.50], ["M9", 274.975, 321.25], ["M9", 274.975, 325.00], ["M9", 274.975, 328.75], ["M9", 274.975, 332.50],
  ["M9", 281.641, 317.50], ["M9", 281.641, 321.25], ["M9", 281.641, 325.00], ["M9", 281.641, 328.75], ["M9", 281.641, 332.50],
  ["M9", 268.309, 417.50], ["M9", 268.309, 421.25], ["M9", 268.309, 425.00], ["M9", 268.309, 428.75], ["M9", 268.309, 432.50],
  ["M9", 274.975, 417.50], ["M9", 274.975, 421.25], ["M9", 274.975, 425.00], ["M9", 274.975, 428.75], ["M9", 274.975, 432.50],
  ["M9", 281.641, 417.50], ["M9", 281.641, 421.25], ["M9", 281.641, 425.00], ["M9", 281.641, 428.75], ["M9", 281.641, 432.50],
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
from = ["u_ahb_slave.request_q", "u_ahb_slave.acknowledge_q", "u_ahb_slave.refusal_q", "u_ahb_slave.clear_hold"]
reason = "four-phase request, answered by an acknowledge or a refusal, each through a two-flop synchroniser"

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
