// Synchroniser

module cdc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_q [STAGES];

  // Shift the foreign value through the stages
  always_ff @(posedge clk) begin
    sync_q[0] <= d;
    for (int i = 1; i < STAGES; i++)
      sync_q[i] <= sync_q[i-1];
  end

  assign q = sync_q[STAGES-1];

endmodule
