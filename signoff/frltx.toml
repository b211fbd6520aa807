# Sign-off configuration of frltx

include = "signoff/frltx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/frltx.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

# Release 1.1's slot
# The block is laid out from synthesis in release 1.1's outline, with its pins in the same places and
# order. make rebuilds release 1.1's routed layout from its own commit for the start.
[frozen]
start = "build/release11/11_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the SoC's slot, the PHY and display-pipe abutments and the top's wiring to the pins stay as in release 1.1"

# Power of the gated macro clocks and reads
# Release 1.1 drew 82.3 mW in the workload, 42.9 mW of it on the macros' ungated clock pins. Gated
# clocks and reads brought release 2.1 to 46.1 mW.
[[goal]]
figure = "power_mw"
max = 47.0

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
reason = "pointers and counts in Gray code, one bit changing at a time, each bit into its own two-stage synchroniser. The error counts step one count a pix_clk cycle, and the apb side replaces by zero the sample taken across a pix reset's clear, since its synchroniser of the pix reset pin is low by the next capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_buffer.pix_req_q", "u_line_buffer.pix_ack_q", "u_line_buffer.frl_req_q", "u_line_buffer.frl_ack_q", "u_line_buffer.busy_q", "u_regs.frl_req_q", "u_regs.frl_ack_q", "u_regs.frl_ask_q", "u_regs.frl_live_q", "u_regs.pix_req_q", "u_regs.pix_ack_q", "u_regs.pix_ask_q", "u_regs.pix_live_q", "u_mapper.running"]
reason = "four-phase flush and configuration handshakes, the fast domains' reset flags and single status bits, each held until the other side has seen it"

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
reason = "each reset pin reaches only reset synchronisers, asserted at once and released in step with the clock: its own domain's, and for pix_rst_n also the one on apb_clk that marks when the error counts are cleared"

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
# clock is tied low and every output is open, for later metal-only changes. The structure check
# finds no constant output on an open pin and refuses an allow entry that matches nothing, so the
# groups are listed here and not under [[allow]].
