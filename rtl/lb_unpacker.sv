// Line-buffer unpacker

module lb_unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        req_valid,
  input  logic [2:0]  req_count,
  input  logic [1:0]  req_shift,
  input  logic        req_line_end,
  output logic        rd_en,
  output logic [9:0]  rd_col0,
  output logic [9:0]  rd_col1,
  input  logic [63:0] rd_data0,
  input  logic [63:0] rd_data1,
  input  logic [8:0]  wr_words,
  output logic [8:0]  rd_words,
  output logic [15:0] avail_chars,
  output logic [63:0] vid_chars
);

  logic [12:0] pointer;
  logic [12:0] advanced;
  logic [12:0] pointer_next;
  logic [8:0]  unread_words;
  logic [1:0]  offset;
  logic [2:0]  index [4];
  logic [15:0] window [8];

  // read pointer
  // The pointer counts characters modulo 8192 so that its word count wraps with wr_words.
  assign advanced = pointer + 13'(req_count);

  // Round up to the next word boundary after the line's last quad
  always_comb begin
    pointer_next = pointer;
    if (req_valid) begin
      pointer_next = advanced;
      if (req_line_end && (advanced[3:0] != 4'd0)) begin
        pointer_next = {advanced[12:4] + 9'd1, 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  assign rd_words = pointer[12:4];

  // available characters
  // Stop at zero while the pointers disagree during a flush.
  assign unread_words = wr_words - pointer[12:4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      avail_chars <= '0;
    end else if (unread_words == 9'd0) begin
      avail_chars <= '0;
    end else begin
      avail_chars <= {3'd0, unread_words - 9'(pointer[3:0] != 4'd0), 4'(-pointer[3:0])};
    end
  end

  // stage 0 column addresses
  // Read only while written characters lie at or beyond the pointer.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= wr_words != pointer_next[12:4];
    end
  end

  always_ff @(posedge clk) begin
    rd_col0 <= pointer_next[11:2];
    rd_col1 <= pointer_next[11:2] + 10'd1;
    offset  <= pointer_next[1:0];
  end

  // stage 1 select indices
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      index[i] <= 3'(offset) + 3'(i) - 3'(req_shift);
    end
  end

  // stage 2 character select
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window[c]     = rd_data0[16*c +: 16];
      window[c + 4] = rd_data1[16*c +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      vid_chars[16*i +: 16] <= window[index[i]];
    end
  end

endmodule
