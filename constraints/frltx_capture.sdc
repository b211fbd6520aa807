# At-speed capture mode

source /opt/signoff/sdc.tcl

# Link clock
create_clock -name frl_clk -period 1000 [get_ports frl_clk]
set_clock_uncertainty -setup 30 [get_clocks frl_clk]
set_clock_uncertainty -hold 10 [get_clocks frl_clk]

# Pixel clock
create_clock -name pix_clk -period 1683.5 [get_ports pix_clk]
set_clock_uncertainty -setup 50.5 [get_clocks pix_clk]
set_clock_uncertainty -hold 10 [get_clocks pix_clk]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Register clock
# The register file's mux selects scan_clk while test_mode is high, so apb_clk reaches no register.
set_case_analysis 0 [get_ports apb_clk]

# Test control
# Capture runs with scan_en low and both capture selects high, so each fast domain takes its own
# PLL pulses. The tester holds scan_in still while scan_en is low.
set_case_analysis 1 [get_ports {test_mode test_capture_frl test_capture_pix}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Clock controller gates
# Hold each scan gate shut. The PLL gate's enable stays free, as its register opens it for the two
# capture pulses and the gating check on it is timed.
set_case_analysis 0 [get_pins {u_occ_frl.u_scan_gate.u_icg/ENA u_occ_pix.u_scan_gate.u_icg/ENA}]

# Derates
# The register files have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PHY interface
set frl_outside [at_mean_arrival frl_clk]
set_output_delay {*}$frl_outside -max 350 [get_ports {phy_data[*] phy_lane_en[*]}]
set_output_delay {*}$frl_outside -min 0 [get_ports {phy_data[*] phy_lane_en[*]}]

# Video and packet interfaces
set pix_outside [at_mean_arrival pix_clk]
set_input_delay {*}$pix_outside -max 760 [get_ports {vid_data[*] vid_valid vid_sof vid_sol vid_eol pkt_tdata[*] pkt_tvalid pkt_tlast}]
set_input_delay {*}$pix_outside -min 0 [get_ports {vid_data[*] vid_valid vid_sof vid_sol vid_eol pkt_tdata[*] pkt_tvalid pkt_tlast}]
set_output_delay {*}$pix_outside -max 760 [get_ports {vid_ready pkt_tready}]
set_output_delay {*}$pix_outside -min 0 [get_ports {vid_ready pkt_tready}]

# APB interface
# The register file runs on scan_clk here, and the tester drives and strobes its port 3 ns after
# the edge.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$scan_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan outputs
# The tester strobes scan_out only while shifting, so nothing samples it between the capture pulses.
set_output_delay {*}$scan_outside 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# With test_mode high the reset synchronisers are bypassed and each reset pin reaches its domain's
# synchronous resets directly. The tester holds the pins still through a capture, so each keeps a
# bound of one period of its domain's clock from any change, and no hold check.
set_input_delay -clock frl_clk 0 [get_ports frl_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports frl_rst_n]
set_false_path -hold -from [get_ports frl_rst_n]
set_input_delay -clock pix_clk 0 [get_ports pix_rst_n]
set_max_delay 1683.5 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_input_delay -clock scan_clk 0 [get_ports apb_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between frl_clk and pix_clk
# Every crossing passes a two-stage synchroniser, with pointers in Gray code. Bound each path to the
# link period so that the bits of one Gray word arrive within a capture cycle, and drop hold, which
# the synchroniser does not need.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks frl_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks frl_clk] -to [get_clocks pix_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks frl_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks frl_clk]

# Crossings between scan_clk and frl_clk
# The register file's handshakes cross into the link domain as in functional operation, with
# scan_clk in place of apb_clk. Bound and drop hold as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks frl_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks frl_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks frl_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks frl_clk] -to [get_clocks scan_clk]

# Crossings between scan_clk and pix_clk
# As above, bounded to the pixel period.
set_max_delay 1683.5 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pix_clk]
set_max_delay 1683.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks scan_clk]
