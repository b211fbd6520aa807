// Lane tail

module lane_tail
  import frltx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        valid,
  input  logic        start,
  input  logic [15:0] char_in,
  input  logic        control,
  input  logic        sr,
  output logic [11:0] phy_data,
  output logic        phy_lane_en
);

  localparam logic [15:0] SEED = 16'hFFFF - 16'(LANE);

  // Advance the scrambler register by one character
  function automatic logic [31:0] scramble_step(input logic [15:0] state);
    logic [15:0] s;
    logic [15:0] key;
    s = state;
    for (int i = 0; i < 16; i++) begin
      key[i] = s[15];
      s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]};
    end
    return {s, key};
  endfunction

  logic        clear;
  logic [15:0] scrambler;
  logic [31:0] step;
  logic        pair_first;

  logic        scrambled_valid;
  logic        scrambled_first;
  logic        scrambled_start;
  logic        scrambled_control;
  logic [15:0] scrambled_char;

  logic        symbol_valid;
  logic        symbol_first;
  logic        symbol_start;
  logic [17:0] symbol;

  logic [11:0] gear;
  logic        gear_start;
  logic [5:0]  first_high;
  logic [11:0] second_high;

  logic [11:0] data_q;
  logic        lane_en_q;

  assign clear = !rst_n || !enable;

  // stage 7 scrambler
  assign step = scramble_step(scrambler);

  // Mark the first character of each pair, which follows an idle cycle
  assign pair_first = valid && !scrambled_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      scrambler <= SEED;
    end else if (valid) begin
      scrambler <= sr ? SEED : step[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      scrambled_valid <= 1'b0;
      scrambled_first <= 1'b0;
      scrambled_start <= 1'b0;
    end else begin
      scrambled_valid <= valid;
      scrambled_first <= pair_first;
      scrambled_start <= valid && start;
    end
  end

  always_ff @(posedge clk) begin
    scrambled_control <= control;
    scrambled_char    <= control ? char_in : char_in ^ step[15:0];
  end

  // stage 8 16b/18b encode
  always_ff @(posedge clk) begin
    if (clear) begin
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_start <= 1'b0;
    end else begin
      symbol_valid <= scrambled_valid;
      symbol_first <= scrambled_first;
      symbol_start <= scrambled_start;
    end
  end

  always_ff @(posedge clk) begin
    symbol <= {scrambled_char, scrambled_control ? HEADER_CONTROL : HEADER_DATA};
  end

  // stage 9 gearbox
  always_ff @(posedge clk) begin
    if (clear) begin
      gear        <= '0;
      gear_start  <= 1'b0;
      second_high <= '0;
    end else begin
      gear_start <= symbol_valid && symbol_start;
      if (symbol_valid && symbol_first) begin
        gear <= symbol[11:0];
      end else if (symbol_valid) begin
        gear        <= {symbol[5:0], first_high};
        second_high <= symbol[17:6];
      end else begin
        gear <= second_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid && symbol_first) begin
      first_high <= symbol[17:12];
    end
  end

  // stage 10 output register
  always_ff @(posedge clk) begin
    if (clear) begin
      data_q    <= '0;
      lane_en_q <= 1'b0;
    end else begin
      data_q    <= gear;
      lane_en_q <= lane_en_q || gear_start;
    end
  end

  // Gate the outputs by the reset so that they fall with the clock stopped
  assign phy_data    = data_q & {12{rst_n}};
  assign phy_lane_en = lane_en_q & rst_n;

endmodule
