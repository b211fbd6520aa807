// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  logic frl_clk = 0;
  logic pix_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic frl_rst_n;
  logic pix_rst_n;
  logic apb_rst_n;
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
    .frl_clk(frl_clk), .frl_rst_n(frl_rst_n), .pix_clk(pix_clk), .pix_rst_n(pix_rst_n),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .scan_clk(scan_clk),
    .vid_data('0), .vid_valid(1'b0), .vid_ready(vid_ready), .vid_sof(1'b0), .vid_sol(1'b0), .vid_eol(1'b0),
    .pkt_tdata('0), .pkt_tvalid(1'b0), .pkt_tready(pkt_tready), .pkt_tlast(1'b0),
    .phy_data(phy_data), .phy_lane_en(phy_lane_en),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_in('0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(test_mode),
    .test_capture_frl(1'b0), .test_capture_pix(1'b0));

  always #0.5 frl_clk = ~frl_clk;
  always #0.84175 pix_clk = ~pix_clk;

  // Gate the bus and scan clocks for the register clock check
  logic apb_running = 1;
  logic scan_running = 0;
  always #2.5 if (apb_running) apb_clk = ~apb_clk;
  always #5 if (scan_running) scan_clk = ~scan_clk;

  // count rising edges at the register clock and at its source
  logic counting = 0;
  int tree_edges;
  int source_edges;
  always @(posedge dut.apb_tree) if (counting) tree_edges++;
  always @(posedge apb_clk) if (counting && !test_mode) source_edges++;
  always @(posedge scan_clk) if (counting && test_mode) source_edges++;

  // compare every control output with a known value
  task automatic check(string when, bit in_reset, bit clocked = 1);
    logic [6:0] control;
    control = {vid_ready, pkt_tready, apb_pready, phy_lane_en};
    if ($isunknown(control) || (clocked && ($isunknown(apb_pslverr) || $isunknown(phy_data))) || $isunknown(scan_out)) begin
      $display("FAIL %s: unknown output, control %b pslverr %b", when, control, apb_pslverr);
      failures++;
    end
    else if (in_reset && control != 0) begin
      $display("FAIL %s: handshake or lane output high in reset, control %b", when, control);
      failures++;
    end
    else if (phy_data != 0) begin
      $display("FAIL %s: phy_data %h with the link disabled", when, phy_data);
      failures++;
    end
    if ($isunknown(dut.apb_tree)) begin
      $display("FAIL %s: register clock %b", when, dut.apb_tree);
      failures++;
    end
  endtask

  // Compare the register clock with its selected source over a span in ns
  // Samples fall 0.2 ns past the 2.5 ns grid of both clocks' edges, so that no sample races an
  // edge. Each source must also give as many rising edges at the tree as it makes itself.
  task automatic follow(string when, real span);
    int samples = 0;
    int wrong = 0;
    logic source;
    #(2.5 - ($realtime - 2.5 * $floor($realtime / 2.5)) + 0.2);
    tree_edges = 0;
    source_edges = 0;
    counting = 1;
    repeat (int'(span / 0.5)) begin
      source = test_mode ? scan_clk : apb_clk;
      samples++;
      if (dut.apb_tree !== source) begin
        if (wrong == 0)
          $display("FAIL register clock, %s: %b at %0.1f ns, selected clock %b", when, dut.apb_tree,
                   $realtime, source);
        wrong++;
      end
      #0.5;
    end
    counting = 0;
    if (wrong != 0) begin
      $display("FAIL register clock, %s: %0d of %0d samples differ", when, wrong, samples);
      failures++;
    end
    else if (tree_edges != source_edges) begin
      $display("FAIL register clock, %s: %0d rising edges, the selected clock made %0d", when,
               tree_edges, source_edges);
      failures++;
    end
    else begin
      $display("xcheck: register clock, %s: %0d samples and %0d rising edges agree", when, samples,
               tree_edges);
    end
  endtask

  // Park both clocks low and change the select
  task automatic select_clock(logic mode);
    if (apb_running)
      @(negedge apb_clk);
    apb_running = 0;
    if (scan_running)
      @(negedge scan_clk);
    scan_running = 0;
    scan_clk = 0;
    #1;
    test_mode = mode;
    #1;
  endtask

  initial begin
    $display("xcheck: resets asserted before the first clock edge");
    #0.1;
    frl_rst_n = 0;
    pix_rst_n = 0;
    apb_rst_n = 0;
    #0.2;
    check("during reset before any clock edge", 1, 0);
    #50;
    check("during reset with clocks", 1);

    $display("xcheck: resets released");
    frl_rst_n = 1;
    pix_rst_n = 1;
    apb_rst_n = 1;
    #200;
    check("200 ns after reset", 0);
    repeat (20) begin
      #7.3;
      check("after reset", 0);
    end

    // Check the register clock in both modes
    // The source that is not selected is parked high as well as low, so that a select pin left
    // open or taken from the wrong net shows at the tree.
    $display("xcheck: register clock in the functional mode");
    follow("apb_clk selected, scan_clk parked low", 40);
    scan_clk = 1;
    follow("apb_clk selected, scan_clk parked high", 40);
    select_clock(1);

    $display("xcheck: register clock in test mode");
    scan_running = 1;
    follow("scan_clk selected, apb_clk parked low", 80);
    apb_clk = 1;
    follow("scan_clk selected, apb_clk parked high", 80);
    apb_clk = 0;
    apb_running = 1;
    follow("scan_clk selected, apb_clk running", 80);
    select_clock(0);

    $display("xcheck: register clock back in the functional mode");
    apb_running = 1;
    follow("apb_clk selected again", 40);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
