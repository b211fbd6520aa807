# Layout settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef]

# Slow corner libraries
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib

# Cells kept out of every step
# The platform's small-drive cells are allowed, and the HB delay cells serve hold repair.
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}

# Floorplan
# The floorplan stage sizes the core from the netlist, so only the targets stand here.
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilisation 0.52
set aspect_ratio 1.6
set core_margin 2.0
set macro_channel 6.0
set macro_halo 1.0
set channel_blockage_soft 1
set north_row_order {packet_buffer.0 line_buffer.0 line_buffer.1 line_buffer.2 line_buffer.3}
set south_row_order {packet_buffer.1 line_buffer.4 line_buffer.5 line_buffer.6 line_buffer.7}
set tap_cell TAPCELL_ASAP7_75t_R

# Slot
# From release 2.0 the block keeps release 1.1's outline, band and pins, so the core's rows and
# sites and the band's west edge are fixed at release 1.1's values, which its floorplan derived
# from its netlist. The floorplan still derives them from this netlist and reports both.
set slot_core_rows 311
set slot_core_sites 2488
set slot_band_left 30.780
set tap_distance 25

# Keep M5 vias clear of the register files' rails
# The next M5 track east of a macro's pins must lie within this window (um), so that a via there
# lands its M4 enclosure on the pin and not beside the rail ends.
set macro_pin_track_clearance {0.012 0.020}

# Allow for buffers still to come
# Taken as a share of the scan netlist's cell area. On the pass that sized the core, repair at
# placement added 4.8%, the tree trial 1.4% and hold repair at both corners 4.4%. The rest is kept
# for repair after routing.
set buffer_allowance 0.15

# Pins
# The north pins keep this margin from the macro band, whose place the floorplan derives.
set side_pin_layer M4
set top_pin_layer M5
set west_span {0.04 0.96}
set east_span {0.04 0.96}
set north_pin_margin 2.0

# Routing layers
set signal_layers M2-M7
set clock_layers M5-M7

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.16 pitch 10.8 offset 1.0}
set m8_mesh {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set m9_mesh {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.2 offset 0.4}

# Scan
set scan_chains 16
set scan_balance 0.02
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# Spare cells
# Each group holds what the usual metal-only fixes take: inverters for a wrong polarity, NAND and
# NOR gates for a missed term in an enable or a qualifier, AND-OR and AND-OR-invert gates for a
# wider term, one of which with an inverter makes a multiplexer (the kit has no multiplexer cell),
# a flip-flop for a missed stage or a retimed signal, and a buffer for a long wire or a hold fix.
# Groups stand over the logic of each clock domain on a grid of tiles (columns, rows); apb_clk's
# registers are few and close together and take one group.
set spare_group {
    inv_0 INVx2_ASAP7_75t_R
    inv_1 INVx2_ASAP7_75t_R
    nand_0 NAND2x1_ASAP7_75t_R
    nand_1 NAND2x1_ASAP7_75t_R
    nor_0 NOR2x1_ASAP7_75t_R
    nor_1 NOR2x1_ASAP7_75t_R
    ao_0 AO22x1_ASAP7_75t_R
    aoi_0 AOI22x1_ASAP7_75t_R
    flop_0 DFFHQNx1_ASAP7_75t_R
    buf_0 BUFx2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_grids {pix_clk 2 3 frl_clk 2 3 apb_clk 1 1}
set spare_register_floor 40

# Placement
set port_buffer_cell BUFx2_ASAP7_75t_R
set held_port_buffers {scan_clk test_capture_frl test_capture_pix scan_en test_mode}
set held_port_nets {test_mode}
set placement_density 0.60
set placement_seed 1

# Clock tree trial
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 60
set clock_wire_layer M5

# Fast corner libraries
# The register files have one view, which serves both corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# Clock tree
# Each macro clock pin has its own clock gate, which stands beside the pin and is fed from the net
# into the nearest leaf buffer, so the macro is clocked at the flops' level or a little ahead.
set macro_clock_pins {wclk rclk}
set macro_clock_gate_pattern ICGx*_ASAP7_75t_*
set macro_clock_gate ICGx5_ASAP7_75t_SL

# Macro clock lateness
# A macro clock pin may arrive up to this many ps after the mean of its domain's flops at the
# tree stage's estimate, and a gate moves up at most this many levels to reach it. Release 1.1's
# macro pins came 26 to 40 ps late at the slow corner after routing.
set macro_clock_late_limit 10
set macro_clock_levels 3
set macro_branch_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_ndr {width *2 spacing *2}

# Timing repair
# Sign-off found shift-mode hold up to 9 ps short at the fast corner after a margin of 8 ps here,
# and up to 5 ps short after 20 ps, from the difference between this stage's estimate and the
# extracted layout.
set setup_margin 15
set hold_margin 30
set shift_port_hold_margin 30
set reset_delay_cell HB3xp67_ASAP7_75t_R
set scan_in_delay_cell HB3xp67_ASAP7_75t_R

# Routing
# Detailed routing waits for a global route without overflow and with slack in these bounds (ps).
set routing_layer_adjustment 0.25
set global_route_setup_floor -25
set global_route_hold_floor -10
set routing_drc_report 9_route_drc.rpt

# Fill
# Each gap takes fill of its neighbours' threshold voltage, so every flavour is listed.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set extraction_rules $platform/rcx_patterns.rules
