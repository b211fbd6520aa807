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

// Inverter, super-low threshold
module INVx1_ASAP7_75t_SL (Y, A);
  output Y;
  input  A;

  not (Y, A);
endmodule

// Two-by-two AND-OR, super-low threshold
module AO22x1_ASAP7_75t_SL (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  wire term_a;
  wire term_b;

  and (term_a, A1, A2);
  and (term_b, B1, B2);
  or (Y, term_a, term_b);
endmodule
