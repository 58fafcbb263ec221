# Slice partition sign-off
include = "signoff/ctrc_slice.limits.toml"
design = "designs/ctrc_slice.json"

[files]
synth = "build/flow/ctrc_slice/results/asap7/ctrc_slice/base/1_2_yosys.v"
odb = "build/flow/ctrc_slice/results/asap7/ctrc_slice/base/6_final.odb"
gds = "build/flow/ctrc_slice/results/asap7/ctrc_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ctrc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctrc_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ctrc_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctrc_slice/bist.sdc"]

# Macros with their simulation models
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The top's park-queue macro, met by the top-level bench
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
