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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends on a lockup latch that holds the last scan bit through the high phase of core_clk"

[[allow]]
what = "constant_output"
names = ["out_entry[3]", "out_entry[4]"]
reason = "the entry fields are five bits wide for up to 24 entries, and MSHR_ENTRIES = 8 drives the upper two bits low"

[[allow]]
what = "unread_input"
names = ["fill_entry[3]", "fill_entry[4]", "reenc_entry[3]", "reenc_entry[4]"]
reason = "the entry fields are five bits wide for up to 24 entries, and MSHR_ENTRIES = 8 reads the lower three bits only"

# Port budgets of the slice, derived from the top's registers at the slice edge
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["in_ready"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["out_valid", "out_kind*"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["rsp_valid", "rsp_port"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["out_page*", "out_entry*", "out_line*", "out_data*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_ready"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["fill_ready"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["slice_id*", "in_valid", "in_port", "in_data*", "rsp_credit*", "fill_valid", "fill_entry*", "fill_data*", "reenc_release", "reenc_entry*", "bist_start"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["stat_event*", "rsp_tag*", "rsp_major*", "rsp_minor*", "bist_busy", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.3]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
