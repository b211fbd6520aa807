// Synchroniser with a capture window

package metastable_sync_pkg;
  // A bit that changed less than this before the edge resolves to its old or new value, in ns
  // +sync_window widens it past the bench's own capture window, which makes a bad synchroniser.
  realtime window = 1.0;

  // counts of every instance, by hierarchical name
  longint  window_bits [string];
  longint  late_bits [string];
  longint  split_captures [string];
  realtime last_split [string];
endpackage

module cdc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Count splits within groups of this many bits, the fields of ERRORS
  localparam int FIELD = 8;
  localparam int GROUPS = (WIDTH + FIELD - 1) / FIELD;

  logic [WIDTH-1:0] sync_q [STAGES];
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] prior;
  realtime          changed [WIDTH];
  int unsigned      state;
  int unsigned      seed;
  string            name;

  // Seed each instance from +sync_seed and its own name
  initial begin
    seed = 1;
    void'($value$plusargs("sync_seed=%d", seed));
    void'($value$plusargs("sync_window=%f", metastable_sync_pkg::window));
    name = $sformatf("%m");
    state = seed * 32'h9E3779B9;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ 32'(name[i])) * 32'h01000193;
    if (state == 0)
      state = 1;
    for (int i = 0; i < WIDTH; i++)
      changed[i] = -1.0e9;
    metastable_sync_pkg::window_bits[name] = 0;
    metastable_sync_pkg::late_bits[name] = 0;
    metastable_sync_pkg::split_captures[name] = 0;
    metastable_sync_pkg::last_split[name] = -1.0e9;
  end

  // Step the generator, xorshift32
  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[16];
  endfunction

  // Note the time and old value of each bit that changes
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== seen[i]) begin
        prior[i] = seen[i];
        changed[i] = $realtime;
      end
    seen = d;
  end

  // Resolve the first stage bit by bit, and shift the others
  // A group with one bit taken late and another taken new is a split capture, a mix of two values.
  always @(posedge clk) begin
    logic [WIDTH-1:0] first;
    bit               late [GROUPS];
    bit               taken [GROUPS];
    first = d;
    for (int g = 0; g < GROUPS; g++) begin
      late[g] = 1'b0;
      taken[g] = 1'b0;
    end
    for (int i = 0; i < WIDTH; i++)
      if ($realtime - changed[i] < metastable_sync_pkg::window) begin
        metastable_sync_pkg::window_bits[name]++;
        if (coin()) begin
          first[i] = prior[i];
          metastable_sync_pkg::late_bits[name]++;
          late[i / FIELD] = 1'b1;
        end
        else
          taken[i / FIELD] = 1'b1;
      end
    for (int g = 0; g < GROUPS; g++)
      if (late[g] && taken[g]) begin
        metastable_sync_pkg::split_captures[name]++;
        metastable_sync_pkg::last_split[name] = $realtime;
      end
    sync_q[0] <= first;
    for (int i = 1; i < STAGES; i++)
      sync_q[i] <= sync_q[i-1];
  end

  assign q = sync_q[STAGES-1];

endmodule
