// Video formatter

module vid_formatter
  import frltx_pkg::*;
#(
  parameter int ACC_WIDTH = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [1:0]   format,
  input  logic [1:0]   depth,
  input  logic [15:0]  width,
  input  logic         flush,
  input  logic [143:0] vid_data,
  input  logic         vid_valid,
  output logic         vid_ready,
  input  logic         vid_sof,
  input  logic         vid_sol,
  input  logic         vid_eol,
  output logic         wr_valid,
  output logic [255:0] wr_data,
  input  logic         wr_ready,
  output logic         desc_valid,
  output logic         desc_sof,
  output logic [15:0]  desc_len,
  input  logic         desc_ready,
  output logic [7:0]   short_lines,
  output logic [7:0]   long_lines
);

  // A beat shifted to any bit of a word spans at most two words
  localparam int SHIFT_WIDTH = 256 + 144;
  localparam int PLACES      = (ACC_WIDTH - 1) / 256 + 1;
  localparam int COUNT_WIDTH = 12;

  // 4:2:0 components in stream order, as field offsets in the beat
  localparam logic [6*8-1:0] ORDER_420 = {8'd108, 8'd84, 8'd72, 8'd36, 8'd12, 8'd0};

  // configuration, then the figures derived from it
  logic [1:0]             cfg_format_q;
  logic [1:0]             cfg_depth_q;
  logic [15:0]            cfg_width_q;
  logic                   cfg_changed;
  logic [7:0]             cfg_bits_q;
  logic [15:0]            cfg_chars_q;
  logic [11:0]            cfg_words_q;
  logic                   cfg_dsc;
  logic [15:0]            cfg_total;
  logic [19:0]            cfg_line_bits;
  logic [15:0]            cfg_chars;

  // line state
  logic                   ready_q;
  logic                   resync_q;
  logic                   open_q;
  logic                   complete_q;
  logic                   long_q;
  logic [15:0]            remain_q;
  logic [7:0]             offset_q;
  logic [11:0]            words_q;
  logic [1:0]             line_format_q;
  logic [1:0]             line_depth_q;
  logic [7:0]             line_bits_q;
  logic [11:0]            line_words_q;

  // beat classification
  logic                   accept;
  logic                   line_start;
  logic                   line_filling;
  logic                   close_prev;
  logic                   data_beat;
  logic                   extra;
  logic [15:0]            remain_next;
  logic [15:0]            remain_start;
  logic [11:0]            pads_prev;
  logic [8:0]             gap_prev;
  logic                   line_end;
  logic                   short_end;
  logic [COUNT_WIDTH-1:0] take_next;
  logic [COUNT_WIDTH-1:0] take_next_end;
  logic [COUNT_WIDTH-1:0] take_start;
  logic [COUNT_WIDTH-1:0] take_start_end;
  logic                   trigger;

  // stage 0, the accepted beat and its place
  logic                   s0_valid_q;
  logic [143:0]           s0_data_q;
  logic [1:0]             s0_format_q;
  logic [1:0]             s0_depth_q;
  logic [7:0]             s0_bits_q;
  logic [5:0]             s0_offset_q;
  logic                   s0_pre_close_q;
  logic [11:0]            s0_pre_pads_q;
  logic                   s0_post_close_q;
  logic [11:0]            s0_post_pads_q;
  logic                   s0_clk;

  // packing and shift of the stage 0 beat
  logic [143:0]           selected_bits;
  logic [143:0]           packed_bits;
  logic [143:0]           beat_mask;
  logic [SHIFT_WIDTH-1:0] shifted;

  // accumulator
  logic [ACC_WIDTH-1:0]   acc_q;
  logic [ACC_WIDTH-1:0]   acc_base;
  logic [ACC_WIDTH-1:0]   placed;
  logic [COUNT_WIDTH-1:0] fill_q;
  logic [COUNT_WIDTH-1:0] fill_drained;
  logic [COUNT_WIDTH-1:0] fill_inserted;
  logic [COUNT_WIDTH-1:0] reserved_q;
  logic [COUNT_WIDTH-1:0] reserved_base;
  logic [COUNT_WIDTH-1:0] reserved_next;
  logic [COUNT_WIDTH-1:0] sum_next;
  logic [COUNT_WIDTH-1:0] sum_next_end;
  logic [COUNT_WIDTH-1:0] sum_start;
  logic [COUNT_WIDTH-1:0] sum_start_end;
  logic [COUNT_WIDTH-1:0] room_limit;
  logic [COUNT_WIDTH-1:0] fit_sum;
  logic [11:0]            pads_q;
  logic                   pre_done_q;
  logic                   out_free;
  logic                   wr_valid_next;
  logic                   out_free_next;
  logic                   drain_next;
  logic                   drain;
  logic                   pad;
  logic                   do_pre;
  logic                   insert;
  logic                   acc_enable;
  logic                   acc_clk;
  logic                   out_clk;
  logic                   trigger_q;
  logic                   trigger_done;
  logic [7:0]             check_bits;
  logic                   fit;
  logic                   beat_room;
  logic                   idle_room;
  logic                   room;
  logic                   clear;

  assign clear = !rst_n || flush;

  // ---------------------------------------------------------------- configuration

  // Bits of one full beat
  function automatic logic [7:0] full_beat_bits(input logic [1:0] fmt, input logic [1:0] dep);
    logic [1:0] level;
    level = (dep == DEPTH_8) ? 2'd0 : (dep == DEPTH_10) ? 2'd1 : 2'd2;
    unique case (fmt)
      FORMAT_444: full_beat_bits = 8'd96 + 8'd24 * level;
      FORMAT_422: full_beat_bits = 8'd64 + 8'd16 * level;
      FORMAT_420: full_beat_bits = 8'd48 + 8'd12 * level;
      default:    full_beat_bits = 8'd144;
    endcase
  endfunction

  assign cfg_changed = {format, depth, width} != {cfg_format_q, cfg_depth_q, cfg_width_q};
  assign cfg_dsc     = cfg_format_q == FORMAT_DSC;
  assign cfg_total   = cfg_dsc ? cfg_width_q : {cfg_width_q[15:2], 2'b00};

  // Line length in characters, rounded up
  assign cfg_line_bits = 20'(cfg_width_q[15:2]) * 20'(cfg_bits_q);
  assign cfg_chars     = cfg_dsc ? 16'((17'(cfg_width_q) + 17'd1) >> 1) : 16'((cfg_line_bits + 20'd15) >> 4);

  // Copy the configuration, then derive from the copy
  always_ff @(posedge clk) begin
    cfg_format_q <= format;
    cfg_depth_q  <= depth;
    cfg_width_q  <= width;
    cfg_bits_q   <= full_beat_bits(format, depth);
    cfg_chars_q  <= cfg_chars;
    cfg_words_q  <= 12'((17'(cfg_chars) + 17'd15) >> 4);
  end

  // ---------------------------------------------------------------- beat classification

  assign accept     = vid_valid && ready_q;
  assign line_start = vid_sol && (!resync_q || vid_sof);
  assign line_filling     = open_q && !complete_q;
  assign close_prev = line_start && line_filling;
  assign data_beat  = line_start || (!vid_sol && line_filling);
  assign extra      = !vid_sol && open_q && complete_q;

  // Figures of a beat at a given point of its line
  typedef struct packed {
    logic [7:0]  bits;
    logic        last;
    logic [7:0]  offset_after;
    logic [11:0] words_after;
    logic [8:0]  gap_after;
    logic [11:0] pads_after;
  } beat_figures_t;

  function automatic beat_figures_t figures(input logic [15:0] remain, input logic [7:0] full_bits,
                                            input logic dsc, input logic [7:0] offset,
                                            input logic [11:0] words, input logic [11:0] line_words);
    logic [4:0]  unit_size;
    logic [8:0]  sum;
    logic [11:0] used;
    unit_size = dsc ? 5'd18 : 5'd4;
    figures.last = remain <= 16'(unit_size);

    // A short last DSC beat keeps only the line's bytes
    if (remain >= 16'(unit_size))
      figures.bits = full_bits;
    else if (dsc)
      figures.bits = {remain[4:0], 3'b000};
    else
      figures.bits = '0;

    sum                  = 9'(offset) + 9'(figures.bits);
    figures.offset_after = sum[7:0];
    figures.words_after  = words + 12'(sum[8]);

    // Round the open word up, and count the zero words that complete a short line
    figures.gap_after  = (sum[7:0] == '0) ? 9'd0 : 9'd256 - 9'(sum[7:0]);
    used               = figures.words_after + 12'(sum[7:0] != '0);
    figures.pads_after = (line_words > used) ? line_words - used : '0;
  endfunction

  beat_figures_t next_figures;
  beat_figures_t start_figures;
  logic [7:0]    beat_bits;
  logic          beat_last;
  logic [7:0]    beat_offset;
  logic [11:0]   beat_words;
  logic [11:0]   beat_pads;

  // Work out both a continuing and a starting beat, so that the port only selects
  assign next_figures  = figures(remain_q, line_bits_q, line_format_q == FORMAT_DSC, offset_q, words_q, line_words_q);
  assign start_figures = figures(cfg_total, cfg_bits_q, cfg_dsc, 8'd0, 12'd0, cfg_words_q);
  assign beat_bits     = line_start ? start_figures.bits : next_figures.bits;
  assign beat_last     = line_start ? start_figures.last : next_figures.last;
  assign beat_offset   = line_start ? start_figures.offset_after : next_figures.offset_after;
  assign beat_words    = line_start ? start_figures.words_after : next_figures.words_after;
  assign beat_pads     = line_start ? start_figures.pads_after : next_figures.pads_after;
  assign remain_next   = remain_q - ((line_format_q == FORMAT_DSC) ? 16'd18 : 16'd4);
  assign remain_start  = cfg_total - (cfg_dsc ? 16'd18 : 16'd4);

  // line ends, full or short
  assign line_end  = data_beat && (beat_last || vid_eol);
  assign short_end = data_beat && vid_eol && !beat_last;

  // Close of the open line by a new start
  always_comb begin
    logic [11:0] used_prev;
    used_prev = words_q + 12'(offset_q != '0);
    pads_prev = (line_words_q > used_prev) ? line_words_q - used_prev : '0;
    gap_prev  = (offset_q == '0) ? 9'd0 : 9'd256 - 9'(offset_q);
  end

  // Bits a beat will take in the accumulator, for each kind of beat
  assign take_next           = COUNT_WIDTH'(next_figures.bits) + (next_figures.last ? COUNT_WIDTH'(next_figures.gap_after) : '0);
  assign take_next_end       = COUNT_WIDTH'(next_figures.bits) + COUNT_WIDTH'(next_figures.gap_after);
  assign take_start          = (line_filling ? COUNT_WIDTH'(gap_prev) : '0) + COUNT_WIDTH'(start_figures.bits) +
                               (start_figures.last ? COUNT_WIDTH'(start_figures.gap_after) : '0);
  assign take_start_end      = (line_filling ? COUNT_WIDTH'(gap_prev) : '0) + COUNT_WIDTH'(start_figures.bits) +
                               COUNT_WIDTH'(start_figures.gap_after);

  // Short line ends wait for the accumulator and hold the port
  assign trigger = close_prev || short_end;

  // line state
  always_ff @(posedge clk) begin
    if (clear) begin
      resync_q      <= 1'b1;
      open_q        <= 1'b0;
      complete_q    <= 1'b0;
      long_q        <= 1'b0;
      remain_q      <= '0;
      offset_q      <= '0;
      words_q       <= '0;
      line_format_q <= FORMAT_444;
      line_depth_q  <= DEPTH_8;
      line_bits_q   <= '0;
      line_words_q  <= '0;
    end
    else if (accept) begin
      if (line_start) begin
        resync_q      <= 1'b0;
        long_q        <= 1'b0;
        line_format_q <= cfg_format_q;
        line_depth_q  <= cfg_depth_q;
        line_bits_q   <= cfg_bits_q;
        line_words_q  <= cfg_words_q;
      end

      if (data_beat) begin
        open_q     <= !vid_eol;
        complete_q <= beat_last;
        remain_q   <= line_start ? remain_start : remain_next;
        offset_q   <= line_end ? '0 : beat_offset;
        words_q    <= line_end ? '0 : beat_words;
      end
      else if (extra) begin
        open_q <= !vid_eol;
        long_q <= 1'b1;
      end
    end
  end

  // line counters, cleared by reset only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_lines <= '0;
      long_lines  <= '0;
    end
    else if (accept && !flush) begin
      short_lines <= short_lines + 8'(close_prev) + 8'(short_end);
      if (extra && !long_q)
        long_lines <= long_lines + 8'd1;
    end
  end

  // Write the descriptor at the line's first beat
  always_ff @(posedge clk) begin
    if (clear)
      desc_valid <= 1'b0;
    else
      desc_valid <= accept && line_start;

    if (accept && line_start) begin
      desc_sof <= vid_sof;
      desc_len <= cfg_chars_q;
    end
  end

  // ---------------------------------------------------------------- stage 0

  always_ff @(posedge clk) begin
    if (clear)
      s0_valid_q <= 1'b0;
    else if (accept && data_beat)
      s0_valid_q <= 1'b1;
    else if (insert)
      s0_valid_q <= 1'b0;
  end

  clock_gate u_s0_gate (
    .clk_in      (clk),
    .enable      (accept && data_beat),
    .test_enable (scan_en),
    .clk_out     (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_data_q       <= vid_data;
    s0_format_q     <= line_start ? cfg_format_q : line_format_q;
    s0_depth_q      <= line_start ? cfg_depth_q : line_depth_q;
    s0_bits_q       <= beat_bits;
    s0_offset_q     <= line_start ? 6'd0 : offset_q[7:2];
    s0_pre_close_q  <= close_prev;
    s0_pre_pads_q   <= pads_prev;
    s0_post_close_q <= line_end;
    s0_post_pads_q  <= short_end ? beat_pads : '0;
  end

  // ---------------------------------------------------------------- packing

  // Pack the components of each depth in stream order
  for (genvar level = 0; level < 3; level++) begin : gen_depth
    localparam int B = 8 + 2 * level;
    logic [143:0] packed_444;
    logic [143:0] packed_422;
    logic [143:0] packed_420;

    always_comb begin
      packed_444 = '0;
      packed_422 = '0;
      packed_420 = '0;
      for (int k = 0; k < 12; k++)
        packed_444[k*B +: B] = s0_data_q[36*(k/3) + 12*(k%3) +: B];
      for (int k = 0; k < 8; k++)
        packed_422[k*B +: B] = s0_data_q[36*(k/2) + 12*(k%2) +: B];
      for (int k = 0; k < 6; k++)
        packed_420[k*B +: B] = s0_data_q[ORDER_420[8*k +: 8] +: B];
    end
  end

  // Select the packing of the line's format
  always_comb begin
    logic [1:0] level;
    level = (s0_depth_q == DEPTH_8) ? 2'd0 : (s0_depth_q == DEPTH_10) ? 2'd1 : 2'd2;
    unique case ({s0_format_q, level})
      {FORMAT_444, 2'd0}: selected_bits = gen_depth[0].packed_444;
      {FORMAT_444, 2'd1}: selected_bits = gen_depth[1].packed_444;
      {FORMAT_444, 2'd2}: selected_bits = gen_depth[2].packed_444;
      {FORMAT_422, 2'd0}: selected_bits = gen_depth[0].packed_422;
      {FORMAT_422, 2'd1}: selected_bits = gen_depth[1].packed_422;
      {FORMAT_422, 2'd2}: selected_bits = gen_depth[2].packed_422;
      {FORMAT_420, 2'd0}: selected_bits = gen_depth[0].packed_420;
      {FORMAT_420, 2'd1}: selected_bits = gen_depth[1].packed_420;
      {FORMAT_420, 2'd2}: selected_bits = gen_depth[2].packed_420;
      default:            selected_bits = s0_data_q;
    endcase
  end

  // Cut every beat to its bit count
  // A beat of no bits, which WIDTH 0 gives, still carries pixels, and they must not reach the accumulator.
  always_comb begin
    for (int i = 0; i < 144; i++)
      beat_mask[i] = 8'(i) < s0_bits_q;
  end

  assign packed_bits = selected_bits & beat_mask;

  // Shift to the beat's place in its word, in steps of four bits
  assign shifted = SHIFT_WIDTH'(packed_bits) << {s0_offset_q, 2'b00};

  // ---------------------------------------------------------------- accumulator

  // Drain a whole word, or send a zero word of a short line once the accumulator is empty
  assign out_free     = !wr_valid || wr_ready;
  assign drain        = out_free && fill_q >= COUNT_WIDTH'(256);
  assign pad          = out_free && fill_q == '0 && pads_q != '0;
  assign fill_drained = drain ? fill_q - COUNT_WIDTH'(256) : fill_q;

  // Close the open line first, then insert when the beat fits
  assign do_pre = s0_valid_q && s0_pre_close_q && !pre_done_q && pads_q == '0;
  assign insert = s0_valid_q && (!s0_pre_close_q || pre_done_q) && pads_q == '0 &&
                  fill_drained + COUNT_WIDTH'(s0_bits_q) <= COUNT_WIDTH'(ACC_WIDTH);

  assign fill_inserted = fill_drained + COUNT_WIDTH'(s0_bits_q);

  // Place the shifted beat on the word above the full words
  always_comb begin
    placed = '0;
    for (int place = 0; place < PLACES; place++) begin
      if (fill_drained[COUNT_WIDTH-1:8] == (COUNT_WIDTH - 8)'(place))
        placed = ACC_WIDTH'({{(256*PLACES){1'b0}}, shifted} << (256 * place));
    end
  end

  assign acc_base = drain ? ACC_WIDTH'(acc_q >> 256) : acc_q;

  // accumulator control
  always_ff @(posedge clk) begin
    if (clear) begin
      fill_q     <= '0;
      pads_q     <= '0;
      pre_done_q <= 1'b0;
    end
    else begin
      // Round a closed line up to a whole word
      if (do_pre)
        fill_q <= {fill_drained[COUNT_WIDTH-1:8] + (COUNT_WIDTH - 8)'(fill_drained[7:0] != '0), 8'd0};
      else if (insert && s0_post_close_q)
        fill_q <= {fill_inserted[COUNT_WIDTH-1:8] + (COUNT_WIDTH - 8)'(fill_inserted[7:0] != '0), 8'd0};
      else if (insert)
        fill_q <= fill_inserted;
      else
        fill_q <= fill_drained;

      if (do_pre)
        pads_q <= s0_pre_pads_q;
      else if (insert && s0_post_close_q)
        pads_q <= s0_post_pads_q;
      else if (pad)
        pads_q <= pads_q - 12'd1;

      if (do_pre)
        pre_done_q <= 1'b1;
      else if (insert)
        pre_done_q <= 1'b0;
    end
  end

  // accumulator bits
  assign acc_enable = clear || drain || insert;

  clock_gate u_acc_gate (
    .clk_in      (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .clk_out     (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (clear)
      acc_q <= '0;
    else
      acc_q <= acc_base | (insert ? placed : '0);
  end

  // word output
  always_ff @(posedge clk) begin
    if (clear)
      wr_valid <= 1'b0;
    else if (out_free)
      wr_valid <= drain || pad;
  end

  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (drain || pad),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    wr_data <= drain ? acc_q[255:0] : '0;
  end

  // ---------------------------------------------------------------- ready

  // Bits held or on their way to the accumulator, rounding included, for each kind of beat
  assign reserved_base  = drain ? reserved_q - COUNT_WIDTH'(256) : reserved_q;
  assign sum_next       = reserved_base + take_next;
  assign sum_next_end   = reserved_base + take_next_end;
  assign sum_start      = reserved_base + take_start;
  assign sum_start_end  = reserved_base + take_start_end;

  // A short line end is done when its tokens have left and its zero words are sent
  assign trigger_done = !s0_valid_q && pads_q == '0;

  // Room is checked for the beat size of the format, not 144 bits, because a 384-bit accumulator
  // holding most of a word could otherwise never take the beat that completes it.
  assign check_bits = (line_bits_q > cfg_bits_q) ? line_bits_q : cfg_bits_q;
  assign room_limit = COUNT_WIDTH'(ACC_WIDTH) - COUNT_WIDTH'(check_bits);

  // Select by the port signals last
  always_comb begin
    if (!(accept && data_beat))
      reserved_next = reserved_base;
    else if (line_start)
      reserved_next = vid_eol ? sum_start_end : sum_start;
    else
      reserved_next = vid_eol ? sum_next_end : sum_next;
  end

  // Predict a sure drain next cycle
  // The line buffer's room never shrinks in a cycle that writes no word, so wr_ready now with no word
  // written now promises wr_ready next cycle.
  assign wr_valid_next = out_free ? (drain || pad) : wr_valid;
  assign out_free_next = !wr_valid_next || (!wr_valid && wr_ready);
  assign drain_next    = out_free_next && reserved_base >= COUNT_WIDTH'(256);

  // Check that the taken beat fits
  // The beat is placed next cycle, after this cycle's drain and a sure drain next cycle. The limits carry
  // this cycle's drain, so that the sum does not wait for it.
  assign fit_sum = reserved_q + COUNT_WIDTH'(next_figures.bits);

  always_comb begin
    unique case ({drain, drain_next})
      2'b00:   fit = fit_sum <= COUNT_WIDTH'(ACC_WIDTH);
      2'b11:   fit = fit_sum <= COUNT_WIDTH'(ACC_WIDTH + 512);
      default: fit = fit_sum <= COUNT_WIDTH'(ACC_WIDTH + 256);
    endcase
  end

  // Select room by the port signals
  // The whole-beat margin holds only while the line buffer is full, so that the formatter then keeps no more
  // than its accumulator. A line start or a short line end holds the port anyway, so a taken beat is checked
  // as a continuing one.
  assign beat_room = sum_next <= room_limit || (wr_ready && fit);
  assign idle_room = reserved_base <= room_limit || (wr_ready && !(s0_valid_q && !insert));
  assign room      = (accept && data_beat) ? beat_room : idle_room;

  always_ff @(posedge clk) begin
    if (clear) begin
      reserved_q <= '0;
      trigger_q  <= 1'b0;
      ready_q    <= 1'b0;
    end
    else begin
      reserved_q <= reserved_next;
      trigger_q  <= (accept && trigger) || (trigger_q && !trigger_done);
      ready_q    <= cfg_valid && !cfg_changed && room &&
                    !(accept && trigger) && !(trigger_q && !trigger_done) &&
                    desc_ready && !desc_valid && !(accept && line_start);
    end
  end

  assign vid_ready = ready_q && rst_n;

endmodule
