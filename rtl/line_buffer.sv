// Line buffer

module line_buffer (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  output logic         wr_ready,
  input  logic         desc_valid,
  input  logic         desc_sof,
  input  logic [15:0]  desc_len,
  output logic         desc_ready,
  output logic         pix_flush,
  input  logic         frl_clk,
  input  logic         frl_rst_n,
  input  logic         rd_en,
  input  logic [9:0]   rd_col0,
  input  logic [9:0]   rd_col1,
  output logic [63:0]  rd_data0,
  output logic [63:0]  rd_data1,
  output logic [8:0]   wr_words,
  input  logic [8:0]   rd_words,
  output logic         rd_desc_valid,
  output logic         rd_desc_sof,
  output logic [15:0]  rd_desc_len,
  input  logic         rd_desc_pop,
  input  logic         frl_link_off,
  input  logic         frl_hold_ack,
  output logic         frl_flush,
  output logic         flush_busy
);

  // Initiator states, the request held from the reset or disable until acknowledged, then the close
  typedef enum logic [1:0] {
    INIT_IDLE,
    INIT_REQUEST,
    INIT_CLOSE
  } init_state_t;

  // Responder states, clear, acknowledge, then a tail after the request falls
  typedef enum logic [1:0] {
    RESP_IDLE,
    RESP_CLEAR,
    RESP_ACK,
    RESP_TAIL
  } resp_state_t;

  // pix flush control
  init_state_t pix_init_q;
  resp_state_t pix_resp_q;
  logic [1:0]  pix_count_q;
  logic        pix_flush_q;
  logic        pix_req_q;
  logic        pix_ack_q;
  logic        pix_hold;
  logic        frl_req_at_pix;
  logic        frl_ack_at_pix;

  // frl flush control
  init_state_t frl_init_q;
  resp_state_t frl_resp_q;
  logic [1:0]  frl_count_q;
  logic        frl_flush_q;
  logic        frl_req_q;
  logic        frl_ack_q;
  logic        frl_hold;
  logic        frl_begin;
  logic        link_off_last_q;
  logic        link_off_pending_q;
  logic        busy_q;
  logic        pix_req_at_frl;
  logic        pix_ack_at_frl;

  // write side
  logic         wr_accept;
  logic [8:0]   wr_count_q;
  logic [8:0]   wr_count_next;
  logic [8:0]   wr_gray_q;
  logic         wr_enable_q;
  logic         wr_bank_q;
  logic [6:0]   wr_row_q;
  logic [255:0] wr_word_q;
  logic [8:0]   rd_gray_at_pix;
  logic [8:0]   rd_words_pix_q;
  logic [8:0]   wr_used_next;

  // descriptor FIFO
  logic [16:0]  desc_mem_q [4];
  logic         desc_accept;
  logic [2:0]   desc_wr_q;
  logic [2:0]   desc_wr_next;
  logic [2:0]   desc_wr_gray_q;
  logic [2:0]   desc_wr_gray_at_frl;
  logic [2:0]   desc_free_gray_q;
  logic [2:0]   desc_free_gray_at_pix;
  logic [2:0]   desc_free_pix;
  logic [2:0]   desc_fetch_q;
  logic [2:0]   desc_free_q;
  logic         desc_out_valid_q;
  logic [16:0]  desc_out_q;
  logic         desc_fetch;
  logic         desc_pop;

  // read side
  logic [8:0]   wr_gray_at_frl;
  logic [8:0]   rd_gray_q;
  logic [7:0]   select0_q;
  logic [7:0]   select1_q;
  logic [63:0]  macro_data [8];

  // ---------------------------------------------------------------- crossings

  cdc_sync #(.WIDTH(2), .STAGES(2)) u_pix_handshake_sync (
    .clk (pix_clk),
    .d   ({frl_req_q, frl_ack_q}),
    .q   ({frl_req_at_pix, frl_ack_at_pix})
  );

  cdc_sync #(.WIDTH(2), .STAGES(2)) u_frl_handshake_sync (
    .clk (frl_clk),
    .d   ({pix_req_q, pix_ack_q}),
    .q   ({pix_req_at_frl, pix_ack_at_frl})
  );

  cdc_sync #(.WIDTH(12), .STAGES(2)) u_pix_pointer_sync (
    .clk (pix_clk),
    .d   ({desc_free_gray_q, rd_gray_q}),
    .q   ({desc_free_gray_at_pix, rd_gray_at_pix})
  );

  cdc_sync #(.WIDTH(12), .STAGES(2)) u_frl_pointer_sync (
    .clk (frl_clk),
    .d   ({desc_wr_gray_q, wr_gray_q}),
    .q   ({desc_wr_gray_at_frl, wr_gray_at_frl})
  );

  // ---------------------------------------------------------------- pix flush

  // pix side of the flush handshakes
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_init_q  <= INIT_REQUEST;
      pix_resp_q  <= RESP_IDLE;
      pix_count_q <= '0;
      pix_flush_q <= 1'b1;
      pix_req_q   <= 1'b1;
      pix_ack_q   <= 1'b0;
    end
    else begin
      // Drop the request once frl acknowledges, and close when the acknowledge falls
      unique case (pix_init_q)
        INIT_REQUEST: if (frl_ack_at_pix) pix_init_q <= INIT_CLOSE;
        INIT_CLOSE:   if (!frl_ack_at_pix) pix_init_q <= INIT_IDLE;
        default: ;
      endcase
      pix_req_q <= pix_init_q == INIT_REQUEST && !frl_ack_at_pix;

      // Answer a frl request after three cycles of clearing
      pix_count_q <= (pix_resp_q == RESP_CLEAR || pix_resp_q == RESP_TAIL) ? pix_count_q + 2'd1 : 2'd0;
      unique case (pix_resp_q)
        RESP_IDLE:  if (frl_req_at_pix) pix_resp_q <= RESP_CLEAR;
        RESP_CLEAR: if (pix_count_q == 2'd2) pix_resp_q <= RESP_ACK;
        RESP_ACK:   if (!frl_req_at_pix) pix_resp_q <= RESP_TAIL;
        RESP_TAIL:  if (pix_count_q == 2'd1) pix_resp_q <= RESP_IDLE;
        default: ;
      endcase
      pix_ack_q <= (pix_resp_q == RESP_CLEAR && pix_count_q == 2'd2) || pix_resp_q == RESP_ACK ||
                   (pix_resp_q == RESP_TAIL && pix_count_q != 2'd1);

      pix_flush_q <= pix_init_q != INIT_IDLE || pix_resp_q != RESP_IDLE || frl_req_at_pix;
    end
  end

  // Keep the pix pointers unpublished until frl has stopped reading them
  assign pix_hold  = pix_init_q == INIT_REQUEST && !frl_ack_at_pix && pix_resp_q == RESP_IDLE;
  assign pix_flush = pix_flush_q;

  // ---------------------------------------------------------------- frl flush

  // Start on the reset or on each fall of the link
  assign frl_begin = (frl_link_off && !link_off_last_q) || link_off_pending_q;

  // frl side of the flush handshakes
  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      frl_init_q         <= INIT_REQUEST;
      frl_resp_q         <= RESP_IDLE;
      frl_count_q        <= '0;
      frl_flush_q        <= 1'b1;
      frl_req_q          <= 1'b1;
      frl_ack_q          <= 1'b0;
      link_off_last_q    <= 1'b1;
      link_off_pending_q <= 1'b0;
      busy_q             <= 1'b1;
    end
    else begin
      link_off_last_q    <= frl_link_off;
      link_off_pending_q <= frl_begin && frl_init_q != INIT_IDLE;

      unique case (frl_init_q)
        INIT_IDLE:    if (frl_begin) frl_init_q <= INIT_REQUEST;
        INIT_REQUEST: if (pix_ack_at_frl) frl_init_q <= INIT_CLOSE;
        INIT_CLOSE:   if (!pix_ack_at_frl) frl_init_q <= INIT_IDLE;
        default: ;
      endcase
      frl_req_q <= (frl_init_q == INIT_IDLE && frl_begin) || (frl_init_q == INIT_REQUEST && !pix_ack_at_frl);

      // A pix request waits while the mapper is inside a data island
      frl_count_q <= (frl_resp_q == RESP_CLEAR || frl_resp_q == RESP_TAIL) ? frl_count_q + 2'd1 : 2'd0;
      unique case (frl_resp_q)
        RESP_IDLE:  if (pix_req_at_frl && !frl_hold_ack) frl_resp_q <= RESP_CLEAR;
        RESP_CLEAR: if (frl_count_q == 2'd2) frl_resp_q <= RESP_ACK;
        RESP_ACK:   if (!pix_req_at_frl) frl_resp_q <= RESP_TAIL;
        RESP_TAIL:  if (frl_count_q == 2'd1) frl_resp_q <= RESP_IDLE;
        default: ;
      endcase
      frl_ack_q <= (frl_resp_q == RESP_CLEAR && frl_count_q == 2'd2) || frl_resp_q == RESP_ACK ||
                   (frl_resp_q == RESP_TAIL && frl_count_q != 2'd1);

      frl_flush_q <= frl_begin || frl_init_q != INIT_IDLE || frl_resp_q != RESP_IDLE ||
                     (pix_req_at_frl && !frl_hold_ack);
      busy_q      <= frl_begin || frl_init_q != INIT_IDLE || frl_resp_q != RESP_IDLE || pix_req_at_frl;
    end
  end

  // The mapper sees a flush in the first cycle after its data island
  assign frl_flush  = frl_flush_q || (frl_resp_q == RESP_IDLE && pix_req_at_frl && !frl_hold_ack);
  assign frl_hold   = frl_init_q == INIT_REQUEST && !pix_ack_at_frl && frl_resp_q == RESP_IDLE;
  assign flush_busy = busy_q;

  // ---------------------------------------------------------------- write side

  assign wr_accept     = wr_valid && wr_ready;
  assign wr_count_next = wr_count_q + {8'd0, wr_accept};
  assign wr_used_next  = wr_count_next - rd_words_pix_q;

  // write pointer and room
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n || pix_flush_q) begin
      wr_count_q     <= '0;
      wr_enable_q    <= 1'b0;
      wr_ready       <= 1'b0;
      rd_words_pix_q <= '0;
    end
    else begin
      wr_count_q     <= wr_count_next;
      wr_enable_q    <= wr_accept;
      wr_ready       <= wr_used_next != 9'd256;
      rd_words_pix_q <= rd_gray_at_pix ^ (rd_gray_at_pix >> 1) ^ (rd_gray_at_pix >> 2) ^
                        (rd_gray_at_pix >> 3) ^ (rd_gray_at_pix >> 4) ^ (rd_gray_at_pix >> 5) ^
                        (rd_gray_at_pix >> 6) ^ (rd_gray_at_pix >> 7) ^ (rd_gray_at_pix >> 8);
    end
  end

  // Publish the count one cycle after the word, when the macro has written it
  always_ff @(posedge pix_clk) begin
    if (!pix_hold)
      wr_gray_q <= pix_flush_q ? '0 : wr_count_q ^ (wr_count_q >> 1);
  end

  // write word register beside the macros
  always_ff @(posedge pix_clk) begin
    if (wr_accept) begin
      wr_word_q <= wr_data;
      wr_bank_q <= wr_count_q[0];
      wr_row_q  <= wr_count_q[7:1];
    end
  end

  // ---------------------------------------------------------------- macros

  for (genvar i = 0; i < 8; i++) begin : gen_ram
    sram_2clk_128x64 u_ram (
      .wclk  (pix_clk),
      .wen   (wr_enable_q && wr_bank_q == 1'(i / 4)),
      .waddr (wr_row_q),
      .wdata (wr_word_q[64*(i%4) +: 64]),
      .rclk  (frl_clk),
      .ren   (rd_en && (rd_col0[2:0] == 3'(i) || rd_col1[2:0] == 3'(i))),
      .raddr (rd_col0[2:0] == 3'(i) ? rd_col0[9:3] : rd_col1[9:3]),
      .rdata (macro_data[i])
    );
  end

  // ---------------------------------------------------------------- read side

  // Remember which macro holds each column
  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      select0_q <= '0;
      select1_q <= '0;
    end
    else begin
      for (int i = 0; i < 8; i++) begin
        select0_q[i] <= rd_en && rd_col0[2:0] == 3'(i);
        select1_q[i] <= rd_en && rd_col1[2:0] == 3'(i);
      end
    end
  end

  // Select the two columns from the macros' read registers
  always_comb begin
    rd_data0 = '0;
    rd_data1 = '0;
    for (int i = 0; i < 8; i++) begin
      rd_data0 = rd_data0 | ({64{select0_q[i]}} & macro_data[i]);
      rd_data1 = rd_data1 | ({64{select1_q[i]}} & macro_data[i]);
    end
  end

  // Decode the write count, zero while frl flushes
  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n || frl_flush_q)
      wr_words <= '0;
    else
      wr_words <= wr_gray_at_frl ^ (wr_gray_at_frl >> 1) ^ (wr_gray_at_frl >> 2) ^
                  (wr_gray_at_frl >> 3) ^ (wr_gray_at_frl >> 4) ^ (wr_gray_at_frl >> 5) ^
                  (wr_gray_at_frl >> 6) ^ (wr_gray_at_frl >> 7) ^ (wr_gray_at_frl >> 8);
  end

  // Publish the reader's count
  always_ff @(posedge frl_clk) begin
    if (!frl_hold)
      rd_gray_q <= frl_flush_q ? '0 : rd_words ^ (rd_words >> 1);
  end

  // ---------------------------------------------------------------- descriptor FIFO

  assign desc_accept   = desc_valid && desc_ready;
  assign desc_wr_next  = desc_wr_q + {2'd0, desc_accept};
  assign desc_free_pix = desc_free_gray_at_pix ^ (desc_free_gray_at_pix >> 1) ^ (desc_free_gray_at_pix >> 2);

  // descriptor write side
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n || pix_flush_q) begin
      desc_wr_q  <= '0;
      desc_ready <= 1'b0;
    end
    else begin
      desc_wr_q  <= desc_wr_next;
      desc_ready <= desc_wr_next - desc_free_pix != 3'd4;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (desc_accept)
      desc_mem_q[desc_wr_q[1:0]] <= {desc_sof, desc_len};
  end

  always_ff @(posedge pix_clk) begin
    if (!pix_hold)
      desc_wr_gray_q <= pix_flush_q ? '0 : desc_wr_q ^ (desc_wr_q >> 1);
  end

  // Fetch into the output register when an entry has crossed
  assign desc_pop   = rd_desc_pop && desc_out_valid_q;
  assign desc_fetch = (desc_fetch_q ^ (desc_fetch_q >> 1)) != desc_wr_gray_at_frl && (!desc_out_valid_q || desc_pop);

  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n || frl_flush_q) begin
      desc_fetch_q     <= '0;
      desc_free_q      <= '0;
      desc_out_valid_q <= 1'b0;
    end
    else begin
      if (desc_fetch)
        desc_fetch_q <= desc_fetch_q + 3'd1;
      if (desc_pop)
        desc_free_q <= desc_free_q + 3'd1;
      if (desc_fetch)
        desc_out_valid_q <= 1'b1;
      else if (desc_pop)
        desc_out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge frl_clk) begin
    if (desc_fetch)
      desc_out_q <= desc_mem_q[desc_fetch_q[1:0]];
  end

  // An entry is freed for the writer when the mapper pops it
  always_ff @(posedge frl_clk) begin
    if (!frl_hold)
      desc_free_gray_q <= frl_flush_q ? '0 : desc_free_q ^ (desc_free_q >> 1);
  end

  assign rd_desc_valid = desc_out_valid_q;
  assign rd_desc_sof   = desc_out_q[16];
  assign rd_desc_len   = desc_out_q[15:0];

endmodule
