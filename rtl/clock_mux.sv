// Static clock select

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is static during a pattern, so a plain select is glitch free
  assign clk_out = select ? clk1 : clk0;

endmodule
