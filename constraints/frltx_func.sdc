# Functional mode

source /opt/signoff/sdc.tcl

# Link clock
create_clock -name frl_clk -period 1000 [get_ports frl_clk]
set_clock_uncertainty -setup 30 [get_clocks frl_clk]
set_clock_uncertainty -hold 10 [get_clocks frl_clk]

# Pixel clock
create_clock -name pix_clk -period 1683.5 [get_ports pix_clk]
set_clock_uncertainty -setup 50.5 [get_clocks pix_clk]
set_clock_uncertainty -hold 10 [get_clocks pix_clk]

# Register clock
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Test control
# The test controller holds every test input low in functional operation, so the register file
# takes apb_clk through its mux and the reset synchronisers are in use.
set_case_analysis 0 [get_ports {test_mode test_capture_frl test_capture_pix scan_en}]

# Scan inputs
# The test controller also parks scan_clk and holds the scan inputs low outside test, so no path
# starts there.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# Clock controller gates
# Hold each PLL gate open and each scan gate shut. The PLL gate's enable comes from a register of
# the clock controller, which the port values above do not reach.
set_case_analysis 1 [get_pins {u_occ_frl.u_pll_gate.u_icg/ENA u_occ_pix.u_pll_gate.u_icg/ENA}]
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
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 2750 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 2750 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan outputs
# The test controller reads scan_out only while shifting, so in functional operation no register
# drives a path that anything samples.
set_output_delay -clock frl_clk 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# Each reset pin is asynchronous to every clock. Its assertion must reach the synchroniser and the
# gated handshake outputs within one period of its domain's clock, and its release is synchronised,
# so it keeps that bound with no hold check.
set_input_delay -clock frl_clk 0 [get_ports frl_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports frl_rst_n]
set_false_path -hold -from [get_ports frl_rst_n]
set_input_delay -clock pix_clk 0 [get_ports pix_rst_n]
set_max_delay 1683.5 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between frl_clk and pix_clk
# Every crossing passes a two-stage synchroniser, with pointers in Gray code. Bound each path to the
# link period so that the bits of one Gray word arrive within a capture cycle, and drop hold, which
# the synchroniser does not need.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks frl_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks frl_clk] -to [get_clocks pix_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks frl_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks frl_clk]

# Crossings between apb_clk and frl_clk
# Configuration copies and status pass a synchronised handshake. Bound each path to the link period
# and drop hold, as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks frl_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks frl_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks frl_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks frl_clk] -to [get_clocks apb_clk]

# Crossings between apb_clk and pix_clk
# Configuration copies and Gray-coded counts pass synchronisers. Bound each path to the pixel period
# and drop hold, as above.
set_max_delay 1683.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pix_clk]
set_max_delay 1683.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_clk]
