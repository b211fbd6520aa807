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

  // Probe the register clock and the read enable
  // The flat netlist keeps the register clock mux and the read enable flop as cells under their RTL
  // instance names. The flop stores the complement, so its QN is inverted back. The netlist's
  // scan_out bits come from the last flop of each chain, and those need no reset, so scan_out is
  // checked on the RTL only, where it is tied low.
  logic register_clock;
  logic read_enable;
`ifdef XCHECK_NETLIST
  assign register_clock = dut.\u_apb_clk_mux.u_mux .Y;
  assign read_enable = ~dut.\u_packet_buffer.read_enable$_SDFF_PP0_ .QN;
  localparam bit SCAN_OUT_CHECKED = 0;
`else
  assign register_clock = dut.apb_tree;
  assign read_enable = dut.u_packet_buffer.read_enable;
  localparam bit SCAN_OUT_CHECKED = 1;
`endif
  localparam int READ_ENABLE_CYCLE = 1;

  // Gate the bus and scan clocks for the register clock check
  logic apb_running = 1;
  logic scan_running = 0;
  always #2.5 if (apb_running) apb_clk = ~apb_clk;
  always #5 if (scan_running) scan_clk = ~scan_clk;

  // count rising edges at the register clock and at its source
  logic counting = 0;
  int tree_edges;
  int source_edges;
  always @(posedge register_clock) if (counting) tree_edges++;
  always @(posedge apb_clk) if (counting && !test_mode) source_edges++;
  always @(posedge scan_clk) if (counting && test_mode) source_edges++;

  // Count frl_clk cycles from the reset on
  // Cycle n is the time after the nth rising frl_clk edge since the resets were asserted.
  logic resets_asserted = 0;
  int frl_cycle = 0;
  int read_enable_first = 0;
  int read_enable_unknown = 0;
  always @(posedge frl_clk) if (resets_asserted) frl_cycle++;

  // Note an unknown read enable once it must be known
  task automatic read_enable_fault(string how);
    if (read_enable_unknown == 0)
      $display("FAIL read enable: %b %s in frl_clk cycle %0d, known from cycle %0d required", read_enable,
               how, frl_cycle, READ_ENABLE_CYCLE);
    read_enable_unknown++;
  endtask

  // Sample the read enable in the middle of every cycle
  always @(negedge frl_clk)
    if (frl_cycle > 0) begin
      if ($isunknown(read_enable)) begin
        if (frl_cycle >= READ_ENABLE_CYCLE)
          read_enable_fault("sampled");
      end
      else if (read_enable_first == 0) begin
        read_enable_first = frl_cycle;
        $display("xcheck: read enable first known in frl_clk cycle %0d of the reset, at %b", frl_cycle,
                 read_enable);
      end
    end

  // Catch an unknown read enable between the samples
  always @(read_enable)
    if (frl_cycle >= READ_ENABLE_CYCLE && $isunknown(read_enable))
      read_enable_fault("on a change");

  // compare every control output with a known value
  task automatic check(string when, bit in_reset, bit clocked = 1);
    logic [6:0] control;
    control = {vid_ready, pkt_tready, apb_pready, phy_lane_en};
    if ($isunknown(control) || (clocked && ($isunknown(apb_pslverr) || $isunknown(phy_data)))
        || (SCAN_OUT_CHECKED && $isunknown(scan_out))) begin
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
    if ($isunknown(register_clock)) begin
      $display("FAIL %s: register clock %b", when, register_clock);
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
      if (register_clock !== source) begin
        if (wrong == 0)
          $display("FAIL register clock, %s: %b at %0.1f ns, selected clock %b", when, register_clock,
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
    if (!SCAN_OUT_CHECKED)
      $display("xcheck: scan_out not checked, it comes from the chains' last flops");
    $display("xcheck: resets asserted before the first clock edge");
    #0.1;
    frl_rst_n = 0;
    pix_rst_n = 0;
    apb_rst_n = 0;
    resets_asserted = 1;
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

    // Leave test mode out of the netlist run
    // The scan controls stay at 0 there, so only the functional select is followed.
`ifdef XCHECK_NETLIST
    $display("xcheck: register clock in test mode not checked, the netlist run holds test_mode at 0");
`else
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
`endif

    // Judge the read enable over the whole run
    if (read_enable_first == 0) begin
      $display("FAIL read enable: never known in %0d frl_clk cycles", frl_cycle);
      failures++;
    end
    else if (read_enable_unknown != 0) begin
      $display("FAIL read enable: unknown %0d times from frl_clk cycle %0d on", read_enable_unknown,
               READ_ENABLE_CYCLE);
      failures++;
    end
    else begin
      $display("xcheck: read enable known from frl_clk cycle %0d through cycle %0d", read_enable_first,
               frl_cycle);
    end

    if (!SCAN_OUT_CHECKED)
      $display("xcheck: scan_out at the end %b", scan_out);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
