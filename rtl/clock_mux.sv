// Static clock select

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Invert the select
  // The inverter is instantiated so that synthesis cannot share it with data logic.
  INVx1_ASAP7_75t_SL u_select_n (
    .A (select),
    .Y (select_n)
  );

  // Select the clock, root of the tree
  // Each clock enters one pin, so the timer sees a single path from it. The select is static while
  // either clock runs, so one AND term stays open and the other shut and the output has no glitch.
  AO22x1_ASAP7_75t_SL u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
