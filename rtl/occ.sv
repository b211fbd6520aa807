// On-chip clock controller

module occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_capture,
  output logic clk_out
);

  // The first pulse waits this many cycles after the fall of scan_en is seen, so that a scan
  // pulse still in flight has ended and scan_en has settled at every flop.
  localparam logic [3:0] OPEN_COUNT = 4'd8;
  localparam logic [3:0] DONE_COUNT = OPEN_COUNT + 4'd1;

  logic       scan_en_sync;
  logic       scan_en_last;
  logic [3:0] count;
  logic       pulse_enable;
  logic       capture_start;
  logic       pll_gated;
  logic       scan_gated;

  // scan_en into the PLL domain
  cdc_sync #(.WIDTH(1), .STAGES(2)) u_scan_en_sync (
    .clk (pll_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Start on the fall of scan_en in an at-speed pattern
  assign capture_start = scan_en_last & ~scan_en_sync & test_capture;

  // pulse counter
  always_ff @(posedge pll_clk) begin
    scan_en_last <= scan_en_sync;

    if (scan_en_sync)
      count <= '0;
    else if (capture_start)
      count <= 4'd1;
    else if (count != '0 && count != DONE_COUNT)
      count <= count + 4'd1;

    // Open the PLL gate for exactly two cycles
    pulse_enable <= ~scan_en_sync & (count == OPEN_COUNT - 4'd1 || count == OPEN_COUNT);
  end

  // PLL side, open in functional mode
  clock_gate u_pll_gate (
    .clk_in      (pll_clk),
    .enable      (~test_mode | pulse_enable),
    .test_enable (1'b0),
    .clk_out     (pll_gated)
  );

  // Scan side, open in shift and in slow capture
  clock_gate u_scan_gate (
    .clk_in      (scan_clk),
    .enable      (test_mode & (scan_en | ~test_capture)),
    .test_enable (1'b0),
    .clk_out     (scan_gated)
  );

  // tree root
  OR2x2_ASAP7_75t_SL u_or (
    .A (pll_gated),
    .B (scan_gated),
    .Y (clk_out)
  );

endmodule
