// Packet buffer

module packet_buffer (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_flush,
  input  logic        wr_valid,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_committed,
  output logic [7:0]  rd_released,
  input  logic        frl_clk,
  input  logic        frl_rst_n,
  input  logic        frl_flush,
  output logic        pkt_ready,
  input  logic        rd_valid,
  input  logic [2:0]  rd_count,
  input  logic [1:0]  rd_shift,
  output logic [63:0] rd_chars
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [5:0]  committed_gray;
  logic [5:0]  committed_gray_frl;
  logic [5:0]  committed_packets;
  logic [7:0]  released_gray;
  logic [7:0]  released_gray_pix;

  logic [9:0]  pointer;
  logic [9:0]  pointer_next;
  logic [5:0]  next_packet;
  logic [6:0]  word;
  logic        read_enable;
  logic [5:0]  read_row [2];
  logic [1:0]  offset;
  logic        swap_0;
  logic        swap_1;
  logic [2:0]  index [4];
  logic [63:0] read_data [2];
  logic [15:0] window [8];

  // macros
  for (genvar i = 0; i < 2; i++) begin : gen_ram
    sram_2clk_64x64 u_ram (
      .wclk  (pix_clk),
      .wen   (wr_valid && (wr_addr[0] == 1'(i))),
      .waddr (wr_addr[6:1]),
      .wdata (wr_data),
      .rclk  (frl_clk),
      .ren   (read_enable),
      .raddr (read_row[i]),
      .rdata (read_data[i])
    );
  end

  // committed pointer crossing
  // The pointer moves a whole packet at a time, so its packet count is Gray-coded.
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n || pix_flush) begin
      committed_gray <= '0;
    end else begin
      committed_gray <= wr_committed[7:2] ^ (wr_committed[7:2] >> 1);
    end
  end

  cdc_sync #(.WIDTH(6)) u_committed_sync (
    .clk (frl_clk),
    .d   (committed_gray),
    .q   (committed_gray_frl)
  );

  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      committed_packets <= '0;
    end else begin
      committed_packets <= gray_to_binary({2'd0, committed_gray_frl})[5:0];
    end
  end

  // read pointer
  // Hold the pointer through a data island so that a flush lets the island finish.
  assign pointer_next = pointer + (rd_valid ? 10'(rd_count) : 10'd0);

  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n || (frl_flush && !rd_valid)) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // Count a packet as ready only past the one the pointer is inside
  assign next_packet = pointer[9:4] + 6'(pointer[3:0] != 4'd0);

  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= !frl_flush && (committed_packets != next_packet);
    end
  end

  // released pointer crossing
  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n || (frl_flush && !rd_valid)) begin
      released_gray <= '0;
    end else begin
      released_gray <= pointer[9:2] ^ (pointer[9:2] >> 1);
    end
  end

  cdc_sync #(.WIDTH(8)) u_released_sync (
    .clk (pix_clk),
    .d   (released_gray),
    .q   (released_gray_pix)
  );

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n || pix_flush) begin
      rd_released <= '0;
    end else begin
      rd_released <= gray_to_binary(released_gray_pix);
    end
  end

  // stage 0 read addresses
  // Word w lies in macro w[0] at row w[6:1], and the next word in the other macro.
  assign word = pointer_next[8:2];

  // Read only on a request or while no packet is ready, since the rows and their contents can change
  // only then. Otherwise both macros hold their last read.
  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= ({committed_packets, 2'd0} != pointer_next[9:2]) && (rd_valid || !pkt_ready);
    end
  end

  always_ff @(posedge frl_clk) begin
    read_row[0] <= word[6:1] + 6'(word[0]);
    read_row[1] <= word[6:1];
    swap_0      <= word[0];
    offset      <= pointer_next[1:0];
  end

  // stage 1 select indices
  always_ff @(posedge frl_clk) begin
    swap_1 <= swap_0;
    for (int i = 0; i < 4; i++) begin
      index[i] <= 3'(offset) + 3'(i) - 3'(rd_shift);
    end
  end

  // stage 2 character select
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window[c]     = read_data[swap_1][16*c +: 16];
      window[c + 4] = read_data[!swap_1][16*c +: 16];
    end
  end

  always_ff @(posedge frl_clk) begin
    for (int i = 0; i < 4; i++) begin
      rd_chars[16*i +: 16] <= window[index[i]];
    end
  end

endmodule
