# Scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
# Every register takes scan_clk in this mode, through the scan gates of the two clock controllers
# and the mux of the register file.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# PLL clocks
# The PLLs keep running while the chains shift. They reach only the clock controllers' own
# registers, which wait for the fall of scan_en.
create_clock -name frl_clk -period 1000 [get_ports frl_clk]
set_clock_uncertainty -setup 30 [get_clocks frl_clk]
set_clock_uncertainty -hold 10 [get_clocks frl_clk]
create_clock -name pix_clk -period 1683.5 [get_ports pix_clk]
set_clock_uncertainty -setup 50.5 [get_clocks pix_clk]
set_clock_uncertainty -hold 10 [get_clocks pix_clk]

# Register clock
# The register file's mux selects scan_clk while test_mode is high, so apb_clk reaches no register.
set_case_analysis 0 [get_ports apb_clk]

# Test control
# scan_en stays free, so the same constraints time both the shift paths and the functional paths of
# a slow capture pattern, setup and hold alike.
set_case_analysis 1 [get_ports test_mode]

# Clock controller gates
# Hold each scan gate open and each PLL gate shut. The gates' enables come from registers and
# from test_capture, which the port values above do not settle.
set_case_analysis 1 [get_pins {u_occ_frl.u_scan_gate.u_icg/ENA u_occ_pix.u_scan_gate.u_icg/ENA}]
set_case_analysis 0 [get_pins {u_occ_frl.u_pll_gate.u_icg/ENA u_occ_pix.u_pll_gate.u_icg/ENA}]

# Derates
# The register files have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester timing
# The tester drives and strobes every port on scan_clk, 3 ns after its edge, in shift and in slow
# capture patterns alike.
set scan_outside [at_mean_arrival scan_clk]

# Scan ports
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Test and reset ports
# With test_mode high the reset synchronisers are bypassed, so each reset pin reaches the
# synchronous resets of its domain as data under scan_clk.
set_input_delay {*}$scan_outside -max 3000 [get_ports {test_capture_frl test_capture_pix frl_rst_n pix_rst_n apb_rst_n}]
set_input_delay {*}$scan_outside -min 0 [get_ports {test_capture_frl test_capture_pix frl_rst_n pix_rst_n apb_rst_n}]

# Clock controller inputs
# scan_en and the capture selects enter each clock controller through a synchroniser on its PLL
# clock. Each must settle within one PLL period after the tester has driven it, and needs no hold.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_capture_frl}] -to [get_clocks frl_clk]
set_false_path -hold -from [get_ports {scan_en test_capture_frl}] -to [get_clocks frl_clk]
set_max_delay 4683.5 -ignore_clock_latency -from [get_ports {scan_en test_capture_pix}] -to [get_clocks pix_clk]
set_false_path -hold -from [get_ports {scan_en test_capture_pix}] -to [get_clocks pix_clk]

# APB interface
set_input_delay {*}$scan_outside -max 3000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$scan_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Video and packet interfaces
set_input_delay {*}$scan_outside -max 3000 [get_ports {vid_data[*] vid_valid vid_sof vid_sol vid_eol pkt_tdata[*] pkt_tvalid pkt_tlast}]
set_input_delay {*}$scan_outside -min 0 [get_ports {vid_data[*] vid_valid vid_sof vid_sol vid_eol pkt_tdata[*] pkt_tvalid pkt_tlast}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {vid_ready pkt_tready}]
set_output_delay {*}$scan_outside -min 0 [get_ports {vid_ready pkt_tready}]

# PHY interface
set_output_delay {*}$scan_outside -max 3000 [get_ports {phy_data[*] phy_lane_en[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {phy_data[*] phy_lane_en[*]}]
