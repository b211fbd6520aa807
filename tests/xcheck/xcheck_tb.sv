// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  logic frl_clk = 0;
  logic pix_clk = 0;
  logic apb_clk = 0;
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
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .scan_clk(1'b0),
    .vid_data('0), .vid_valid(1'b0), .vid_ready(vid_ready), .vid_sof(1'b0), .vid_sol(1'b0), .vid_eol(1'b0),
    .pkt_tdata('0), .pkt_tvalid(1'b0), .pkt_tready(pkt_tready), .pkt_tlast(1'b0),
    .phy_data(phy_data), .phy_lane_en(phy_lane_en),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_in('0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0),
    .test_capture_frl(1'b0), .test_capture_pix(1'b0));

  always #0.5 frl_clk = ~frl_clk;
  always #0.84175 pix_clk = ~pix_clk;
  always #2.5 apb_clk = ~apb_clk;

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

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
