# Sign-off configuration of frltx release 2.1

include = "signoff/frltx.limits.toml"
design = "build/eco/design.json"

# ECO layout and the netlist of the patched RTL
# make copies rtl/ (release 2.0's RTL) to build/eco/rtl, applies eco/read_enable.patch there, and
# synthesises the copy for the equivalence checks.
[files]
synth = "build/eco/synth/frltx.v"
def = "build/eco/11_final.def"
gds = "build/eco/11_final.gds"

# Release 2.0's routed layout
# Release 2.1 is a metal-only ECO: the packet buffer's read enable takes an AO22 and an inverter
# from a spare group, and only the nets whose pins change are routed again. make builds release 2.0's
# routed layout from this checkout for the start and checks it against the release's digest.
[frozen]
start = "build/flow/11_final.def"
keep = ["outline", "pins", "pin_order", "base_layers"]
reason = "a metal-only change keeps release 2.0's cells, places and fill, so the base masks are reused, and the SoC's slot and pins stay"

# Power of the gated reads
# Release 2.0 drew 51.1 mW in the workload, 5.0 mW of it on the packet buffer's read clocks.
[[goal]]
figure = "power_mw"
max = 47.0

# Metal-only change
# Ten nets change their pins: the enable's old D net, the inverted pkt_ready and rd_valid nets, the
# two new nets of the spares' outputs, and the five tie nets that held the spares' inputs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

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

# Scan outputs
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out is read only while shifting, when every chain runs on scan_clk"

# Crossings between the frl, pix and apb domains
[[crossing]]
scheme = "synchroniser"
from = ["u_line_buffer.wr_gray_q", "u_line_buffer.rd_gray_q", "u_line_buffer.desc_wr_gray_q", "u_line_buffer.desc_free_gray_q", "u_packet_buffer.committed_gray", "u_packet_buffer.released_gray", "u_regs.drops_gray_q", "u_regs.short_gray_q", "u_regs.long_gray_q"]
reason = "pointers and counts in Gray code, one bit changing at a time, each bit into its own two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_buffer.pix_req_q", "u_line_buffer.pix_ack_q", "u_line_buffer.frl_req_q", "u_line_buffer.frl_ack_q", "u_line_buffer.busy_q", "u_regs.frl_req_q", "u_regs.frl_ack_q", "u_regs.frl_ask_q", "u_regs.pix_req_q", "u_regs.pix_ack_q", "u_regs.pix_ask_q", "u_mapper.running"]
reason = "four-phase flush and configuration handshakes and single status bits, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.link_enable", "u_regs.lanes3", "u_regs.pace_rate", "u_regs.pace_burst", "u_regs.pace_enable", "u_regs.format", "u_regs.depth", "u_regs.width"]
reason = "configuration held stable by the register file while its request is high, taken when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_line_buffer.desc_mem_q"]
reason = "descriptor FIFO words, read only behind the synchronised Gray write pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["frl_rst_n", "pix_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its domain's reset synchroniser, asserted at once and released in step with the clock"

[[crossing]]
scheme = "other"
from = ["frl_rst_n", "pix_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds every reset static through a pattern"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_capture_frl", "test_capture_pix"]
modes = ["shift", "capture"]
reason = "the tester holds the capture selects static through a pattern"


# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "the register map ignores the byte offset and has no field in write data bits 30 to 24"

# Spare cells
# The spare groups (spare_<clock>_<group>_*) hold constant outputs: every input but a flip-flop's
# clock is tied low and every output is open, for later metal-only changes. Release 2.1 uses
# spare_pix_clk_1_ao_0 and spare_pix_clk_1_inv_1 in the read enable's logic, and their four tie cells
# of the AO22 are left driving nothing. The structure check finds no constant output on an open pin
# and refuses an allow entry that matches nothing, so the groups are listed here and not under
# [[allow]].
