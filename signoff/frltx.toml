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

# clock controller registers
# In shift the clock controllers' own registers still run on the PLL clocks, so both clocks stay
# in the shift constraints with their functional uncertainty.
[[timing.clock]]
name = "frl_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 1.6835
uncertainty_ns = [0.010, 0.0505]

# port drive and load, every mode
# Each input is driven by a BUFx4 and each output carries 4 fF, as the constraints set.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# APB in capture
# apb_clk is parked in test, so the tester drives and strobes the register port on scan_clk.
[[timing.port]]
name = "apb_p*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port in shift
# The tester drives and strobes every port 3 ns after the scan_clk edge.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
