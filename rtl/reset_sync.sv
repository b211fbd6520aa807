// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage_q <= 2'b00;
    else
      stage_q <= {stage_q[0], 1'b1};
  end

  // Pass the pin straight through in test mode
  // The stages are clear whenever the pin is low, so an OR serves as the bypass select, and the pin
  // then reaches the domain only through the test_mode gate, which case analysis cuts in func.
  assign rst_n_out = stage_q[1] | (test_mode & rst_n_in);

endmodule
