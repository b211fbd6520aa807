// Clock controller pulse test

`timescale 1ns/1ps

module occ_tb;

  // clock periods
  localparam real FRL_PERIOD  = 1.0;
  localparam real PIX_PERIOD  = 1.6835;
  localparam real SCAN_PERIOD = 10.0;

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

  // pulse monitors at the tree roots
  wire frl_root = dut.u_occ_frl.clk_out;
  wire pix_root = dut.u_occ_pix.clk_out;

  realtime frl_rise;
  realtime pix_rise;
  real frl_widths[$];
  real pix_widths[$];

  always @(posedge frl_root) frl_rise = $realtime;
  always @(negedge frl_root) frl_widths.push_back($realtime - frl_rise);
  always @(posedge pix_root) pix_rise = $realtime;
  always @(negedge pix_root) pix_widths.push_back($realtime - pix_rise);

  // check a list of pulse widths
  task automatic expect_pulses(string label, real widths[$], int fast, int slow, real fast_width);
    int fast_seen = 0;
    int slow_seen = 0;
    foreach (widths[i]) begin
      if (widths[i] > fast_width - 0.02 && widths[i] < fast_width + 0.02)
        fast_seen++;
      else if (widths[i] > SCAN_PERIOD / 2 - 0.02 && widths[i] < SCAN_PERIOD / 2 + 0.02)
        slow_seen++;
      else begin
        $display("FAIL %s: truncated or merged pulse of %0.3f ns", label, widths[i]);
        failures++;
      end
    end
    if (fast_seen < fast - 1 || fast_seen > fast + 1 || slow_seen != slow) begin
      $display("FAIL %s: %0d fast and %0d scan pulses, expected %0d (within one) and %0d", label, fast_seen, slow_seen, fast, slow);
      failures++;
    end
  endtask

  // one capture: shift, capture window, shift again
  task automatic capture(int phase, bit running, bit capture_frl, bit capture_pix);
    real offset;
    real frl_fast;
    real pix_fast;
    int frl_expect;
    int pix_expect;
    string label;

    label = $sformatf("phase %0d %s frl=%0b pix=%0b", phase, running ? "running" : "parked", capture_frl, capture_pix);
    test_mode = 1;
    test_capture_frl = capture_frl;
    test_capture_pix = capture_pix;
    scan_en = 1;
    scan_run = 1;
    repeat (3) @(negedge scan_clk);
    frl_widths.delete();
    pix_widths.delete();

    // shift pulses then the fall of scan_en at the given phase of frl_clk
    repeat (2) @(posedge scan_clk);
    if (!running) begin
      @(negedge scan_clk);
      scan_run = 0;
    end
    @(posedge frl_clk);
    offset = phase * FRL_PERIOD / 20.0;
    #(offset);
    scan_en = 0;
    #60;

    // return to shift
    scan_run = 1;
    if (running)
      @(negedge scan_clk);
    scan_en = 1;
    repeat (2) @(negedge scan_clk);

    frl_expect = capture_frl ? 2 : 0;
    pix_expect = capture_pix ? 2 : 0;
    frl_fast = FRL_PERIOD / 2;
    pix_fast = PIX_PERIOD / 2;
    check_window(label, frl_widths, frl_expect, frl_fast, capture_frl);
    check_window(label, pix_widths, pix_expect, pix_fast, capture_pix);
  endtask

  // fast pulses must be exactly the expected count; scan pulses full width
  task automatic check_window(string label, real widths[$], int fast, real fast_width, bit at_speed);
    int fast_seen = 0;
    foreach (widths[i]) begin
      if (widths[i] > fast_width - 0.02 && widths[i] < fast_width + 0.02)
        fast_seen++;
      else if (!(widths[i] > SCAN_PERIOD / 2 - 0.02 && widths[i] < SCAN_PERIOD / 2 + 0.02)) begin
        $display("FAIL %s: truncated or merged pulse of %0.3f ns", label, widths[i]);
        failures++;
      end
    end
    if (fast_seen != fast) begin
      $display("FAIL %s: %0d fast pulses, expected %0d", label, fast_seen, fast);
      failures++;
    end
  endtask

  initial begin
    $display("occ: functional mode");
    #20;
    frl_widths.delete();
    pix_widths.delete();
    #100;
    expect_pulses("func frl", frl_widths, 100, 0, FRL_PERIOD / 2);
    expect_pulses("func pix", pix_widths, 59, 0, PIX_PERIOD / 2);

    $display("occ: at-speed captures at 20 phases, scan clock parked and running");
    for (int phase = 0; phase < 20; phase++) begin
      capture(phase, 0, 1, 0);
      capture(phase, 0, 0, 1);
      capture(phase, 1, 1, 0);
      capture(phase, 1, 0, 1);
    end

    $display("occ: slow capture through the scan side");
    capture(0, 1, 0, 0);
    capture(7, 0, 0, 0);

    if (failures == 0)
      $display("OCC PASS");
    else
      $display("OCC FAIL: %0d failures", failures);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("OCC FAIL: watchdog");
    $finish;
  end

endmodule
