// Kit clock cells for simulation

// Integrated clock gate, latch transparent while CLK is low
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Two-input OR
module OR2x2_ASAP7_75t_SL (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A | B;
endmodule
