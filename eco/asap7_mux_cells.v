// Kit cells of the register clock select

// Inverter, regular threshold
module INVx1_ASAP7_75t_R (Y, A);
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
