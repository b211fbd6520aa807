// Reed-Solomon parity generator

module rs_encoder
  import frltx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quad_valid,
  input  logic        quad_start,
  input  logic [63:0] quad_chars,
  input  logic [3:0]  quad_control,
  input  logic [3:0]  quad_absorb,
  input  logic [3:0]  quad_odd,
  input  logic [3:0]  quad_first,
  input  logic [3:0]  quad_last,
  input  logic [3:0]  quad_parity,
  input  logic [11:0] quad_parity_index,
  input  logic [3:0]  quad_sr,
  output logic        lane_valid,
  output logic        lane_start,
  output logic [63:0] lane_chars,
  output logic [3:0]  lane_control,
  output logic [3:0]  lane_sr
);

  // GF(256) multiply modulo x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Absorb one symbol into the state {r3, r2, r1, r0}
  function automatic logic [31:0] rs_step(input logic [31:0] state, input logic [7:0] symbol);
    logic [7:0] feedback;
    feedback = symbol ^ state[31:24];
    return {state[23:16] ^ gf_multiply(RS_G3, feedback),
            state[15:8]  ^ gf_multiply(RS_G2, feedback),
            state[7:0]   ^ gf_multiply(RS_G1, feedback),
            gf_multiply(RS_G0, feedback)};
  endfunction

  // Row of the GF(2) matrix for one next-state bit
  // The input vector is {second symbol, first symbol, state}.
  function automatic logic [47:0] rs_row(input int symbols, input logic [4:0] bit_index);
    logic [47:0] row;
    logic [47:0] basis;
    logic [31:0] state;
    row = '0;
    for (int j = 0; j < 48; j++) begin
      basis = 48'(1) << j;
      state = basis[31:0];
      state = rs_step(state, basis[39:32]);
      if (symbols == 2) begin
        state = rs_step(state, basis[47:40]);
      end
      row[j] = state[bit_index];
    end
    return row;
  endfunction

  logic        restart;
  logic [31:0] state     [4];
  logic [31:0] state_in  [4];
  logic [31:0] next_one  [4];
  logic [31:0] next_two  [4];
  logic [7:0]  symbol_a  [4];
  logic [7:0]  symbol_b  [4];
  logic [1:0]  count     [2];
  logic [15:0] char_a    [2];
  logic [15:0] char_b    [2];

  logic        valid_4;
  logic        start_4;
  logic        last_4;
  logic [63:0] chars_4;
  logic [3:0]  control_4;
  logic [3:0]  parity_4;
  logic [11:0] index_4;
  logic [3:0]  sr_4;

  logic        valid_5;
  logic        start_5;
  logic [63:0] chars_5;
  logic [3:0]  control_5;
  logic [3:0]  parity_5;
  logic [11:0] index_5;
  logic [3:0]  sr_5;
  logic [31:0] parity_register [4];
  logic        splice_odd      [4];
  logic [1:0]  splice_power    [4];
  logic [15:0] splice          [4];

  // symbol routing
  // Even block characters feed codewords 0 and 1, odd ones 2 and 3.
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      count[group]  = '0;
      char_a[group] = '0;
      char_b[group] = '0;
      for (int p = 0; p < 4; p++) begin
        if (quad_absorb[p] && (quad_odd[p] == group[0])) begin
          if (count[group] == 2'd0) begin
            char_a[group] = quad_chars[16*p +: 16];
          end else begin
            char_b[group] = quad_chars[16*p +: 16];
          end
          count[group] = count[group] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      symbol_a[w] = (w % 2 == 0) ? char_a[w / 2][7:0] : char_a[w / 2][15:8];
      symbol_b[w] = (w % 2 == 0) ? char_b[w / 2][7:0] : char_b[w / 2][15:8];
    end
  end

  // stage 4 absorb
  // Start from zero at a block's first character.
  assign restart = |quad_first;

  for (genvar w = 0; w < 4; w++) begin : gen_state_in
    assign state_in[w] = restart ? '0 : state[w];
  end

  // One XOR tree a bit for each symbol count
  for (genvar b = 0; b < 32; b++) begin : gen_bit
    localparam logic [47:0] ROW_ONE = rs_row(1, 5'(b));
    localparam logic [47:0] ROW_TWO = rs_row(2, 5'(b));

    for (genvar w = 0; w < 4; w++) begin : gen_codeword
      assign next_one[w][b] = ^({symbol_b[w], symbol_a[w], state_in[w]} & ROW_ONE);
      assign next_two[w][b] = ^({symbol_b[w], symbol_a[w], state_in[w]} & ROW_TWO);
    end
  end

  for (genvar w = 0; w < 4; w++) begin : gen_state
    always_ff @(posedge clk) begin
      case (count[w / 2])
        2'd1:    state[w] <= next_one[w];
        2'd2:    state[w] <= next_two[w];
        default: state[w] <= state_in[w];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      start_4 <= 1'b0;
      last_4  <= 1'b0;
    end else begin
      valid_4 <= quad_valid;
      start_4 <= quad_start;
      last_4  <= |quad_last;
    end
  end

  always_ff @(posedge clk) begin
    chars_4   <= quad_chars;
    control_4 <= quad_control;
    parity_4  <= quad_parity;
    index_4   <= quad_parity_index;
    sr_4      <= quad_sr;
  end

  // stage 5 parity register and data delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      start_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      start_5 <= start_4;
    end
  end

  always_ff @(posedge clk) begin
    chars_5   <= chars_4;
    control_5 <= control_4;
    parity_5  <= parity_4;
    index_5   <= index_4;
    sr_5      <= sr_4;
  end

  for (genvar w = 0; w < 4; w++) begin : gen_parity
    always_ff @(posedge clk) begin
      if (last_4) begin
        parity_register[w] <= state[w];
      end
    end
  end

  // stage 6 parity splice
  // Parity character k holds coefficient x^(3 - k/2) of codewords 2(k mod 2) and 2(k mod 2) + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_start <= 1'b0;
    end else begin
      lane_valid <= valid_5;
      lane_start <= start_5;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      splice_odd[p]   = index_5[3*p];
      splice_power[p] = 2'd3 - index_5[3*p+1 +: 2];
      splice[p]       = {parity_register[{splice_odd[p], 1'b1}][8*splice_power[p] +: 8],
                         parity_register[{splice_odd[p], 1'b0}][8*splice_power[p] +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      lane_chars[16*p +: 16] <= parity_5[p] ? splice[p] : chars_5[16*p +: 16];
    end
    lane_control <= control_5;
    lane_sr      <= sr_5;
  end

endmodule
