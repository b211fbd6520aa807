// Clock controller pulse test with extracted delays

`timescale 1ns/1ps
`include "leaves.svh"

module occ_sdf_tb;

  // clock periods
  localparam real FRL_PERIOD  = 1.0;
  localparam real PIX_PERIOD  = 1.6835;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  PHASES      = 20;

  // Accept a high phase within 10% of its nominal width. The slow corner's tree adds a few
  // tens of picoseconds of duty-cycle distortion, and a pulse cut by the hand-over loses far more.
  localparam real TOLERANCE = 0.1;

  logic frl_clk = 0;
  logic pix_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic scan_run = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic test_capture_frl = 0;
  logic test_capture_pix = 0;
  logic [3:0] phy_lane_en;
  logic [47:0] phy_data;
  logic vid_ready;
  logic pkt_tready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;
  int failures = 0;

  frltx dut (
    .frl_clk(frl_clk), .frl_rst_n(1'b0), .pix_clk(pix_clk), .pix_rst_n(1'b0),
    .apb_clk(apb_clk), .apb_rst_n(1'b0), .scan_clk(scan_clk),
    .vid_data('0), .vid_valid(1'b0), .vid_ready(vid_ready), .vid_sof(1'b0), .vid_sol(1'b0), .vid_eol(1'b0),
    .pkt_tdata('0), .pkt_tvalid(1'b0), .pkt_tready(pkt_tready), .pkt_tlast(1'b0),
    .phy_data(phy_data), .phy_lane_en(phy_lane_en),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_in('0), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode),
    .test_capture_frl(test_capture_frl), .test_capture_pix(test_capture_pix));

  // free-running clocks
  always #(FRL_PERIOD / 2) frl_clk = ~frl_clk;
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #2.5 apb_clk = ~apb_clk;

  // scan clock, parked low when scan_run is clear
  initial begin
    forever begin
      #(SCAN_PERIOD / 2);
      if (scan_clk || scan_run)
        scan_clk = ~scan_clk;
    end
  end

  // pulse monitors at one leaf of each tree
  wire frl_leaf = `FRL_LEAF;
  wire pix_leaf = `PIX_LEAF;

  realtime frl_rise;
  realtime pix_rise;
  real frl_widths[$];
  real pix_widths[$];
  real frl_starts[$];
  real pix_starts[$];

  always @(posedge frl_leaf) frl_rise = $realtime;
  always @(posedge pix_leaf) pix_rise = $realtime;

  always @(negedge frl_leaf) begin
    frl_widths.push_back($realtime - frl_rise);
    frl_starts.push_back(frl_rise);
  end

  always @(negedge pix_leaf) begin
    pix_widths.push_back($realtime - pix_rise);
    pix_starts.push_back(pix_rise);
  end

  // Test whether a width is a full high phase
  function automatic bit full_width(real width, real period);
    return width > period / 2 * (1.0 - TOLERANCE) && width < period / 2 * (1.0 + TOLERANCE);
  endfunction

  // Check the pulses of one tree in one window
  task automatic check_window(string label, real widths[$], real starts[$], int expected, real period);
    real fast_starts[$];
    real fast_widths[$];
    foreach (widths[i]) begin
      if (full_width(widths[i], period)) begin
        fast_starts.push_back(starts[i]);
        fast_widths.push_back(widths[i]);
      end else if (!full_width(widths[i], SCAN_PERIOD)) begin
        $display("FAIL %s: truncated or merged pulse of %0.3f ns", label, widths[i]);
        failures++;
      end
    end
    if (fast_widths.size() != expected) begin
      $display("FAIL %s: %0d full-width fast pulses, expected %0d", label, fast_widths.size(), expected);
      failures++;
      return;
    end

    // Require the second pulse one period after the first
    if (expected == 2 && !full_width(fast_starts[1] - fast_starts[0], 2 * period)) begin
      $display("FAIL %s: pulses %0.3f ns apart, expected %0.4f", label, fast_starts[1] - fast_starts[0], period);
      failures++;
    end
    if (expected == 2)
      $display("pulses %s: widths %0.3f %0.3f ns, %0.3f ns apart", label, fast_widths[0], fast_widths[1],
        fast_starts[1] - fast_starts[0]);
  endtask

  // One at-speed capture with the scan clock parked
  task automatic capture(int phase, bit capture_frl);
    real period;
    string label;

    period = capture_frl ? FRL_PERIOD : PIX_PERIOD;
    label = $sformatf("%s phase %0d/%0d", capture_frl ? "frl_clk" : "pix_clk", phase, PHASES);
    test_mode = 1;
    test_capture_frl = capture_frl;
    test_capture_pix = !capture_frl;
    scan_en = 1;
    scan_run = 1;
    repeat (3) @(negedge scan_clk);
    frl_widths.delete();
    pix_widths.delete();
    frl_starts.delete();
    pix_starts.delete();

    // Park the scan clock, then drop scan_en at the given phase of the captured clock
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_run = 0;
    if (capture_frl)
      @(posedge frl_clk);
    else
      @(posedge pix_clk);
    #(phase * period / PHASES);
    scan_en = 0;
    #40;

    // return to shift
    scan_en = 1;
    scan_run = 1;
    repeat (2) @(negedge scan_clk);

    check_window({label, " frl tree"}, frl_widths, frl_starts, capture_frl ? 2 : 0, FRL_PERIOD);
    check_window({label, " pix tree"}, pix_widths, pix_starts, capture_frl ? 0 : 2, PIX_PERIOD);
  endtask

  // Check the functional clocks at the leaves
  task automatic functional();
    frl_widths.delete();
    pix_widths.delete();
    #100;
    foreach (frl_widths[i])
      if (!full_width(frl_widths[i], FRL_PERIOD)) begin
        $display("FAIL func frl tree: pulse of %0.3f ns", frl_widths[i]);
        failures++;
      end
    foreach (pix_widths[i])
      if (!full_width(pix_widths[i], PIX_PERIOD)) begin
        $display("FAIL func pix tree: pulse of %0.3f ns", pix_widths[i]);
        failures++;
      end
    if (frl_widths.size() < 99 || pix_widths.size() < 58) begin
      $display("FAIL func: %0d frl and %0d pix pulses in 100 ns", frl_widths.size(), pix_widths.size());
      failures++;
    end
    $display("occ_sdf: functional mode, %0d frl and %0d pix pulses in 100 ns", frl_widths.size(), pix_widths.size());
  endtask

  initial begin
    #20;
    functional();

    $display("occ_sdf: at-speed captures at %0d phases of each clock, scan clock parked", PHASES);
    for (int phase = 0; phase < PHASES; phase++) begin
      capture(phase, 1);
      capture(phase, 0);
    end

    if (failures == 0)
      $display("OCC_SDF PASS");
    else
      $display("OCC_SDF FAIL: %0d failures", failures);
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("OCC_SDF FAIL: watchdog");
    $finish;
  end

endmodule
