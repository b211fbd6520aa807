// Two-clock register file, 128 words of 64 bits

module sram_2clk_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic wclk_gated;
  logic rclk_gated;

  // Gate each port's clock by its access enable
  // The macro's clock pins draw energy on every rising edge, used or not, so each gate passes an
  // edge only in a cycle that writes or reads. The gate's latch holds the enable through the high
  // phase, so the macro sees the same edges with its enable high as without the gate. The test
  // enable stays low in every mode: no scan flop sits behind these gates, and in shift and capture
  // the macros are clocked exactly when the loaded state writes or reads them.
  clock_gate u_wclk_gate (
    .clk_in      (wclk),
    .enable      (wen),
    .test_enable (1'b0),
    .clk_out     (wclk_gated)
  );

  clock_gate u_rclk_gate (
    .clk_in      (rclk),
    .enable      (ren),
    .test_enable (1'b0),
    .clk_out     (rclk_gated)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wclk_gated),
    .rclk      (rclk_gated),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
