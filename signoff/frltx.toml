# Sign-off configuration of frltx

include = "signoff/frltx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/frltx.v"
def = "build/flow/6_place_detail.def"

# SRAM macros with models of their LEF pins
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/frltx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frltx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frltx_capture.sdc"]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, test_capture_frl = 0, test_capture_pix = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan and the first placement"
