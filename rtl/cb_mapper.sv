// Character block mapper

module cb_mapper
  import frltx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        link_enable,
  input  logic        lanes3,
  input  logic [11:0] pace_rate,
  input  logic [7:0]  pace_burst,
  input  logic        pace_enable,
  input  logic        flush,
  output logic        hold_ack,
  output logic        link_active,
  input  logic        desc_valid,
  input  logic        desc_sof,
  input  logic [15:0] desc_len,
  output logic        desc_pop,
  input  logic [15:0] avail_chars,
  input  logic        pkt_ready,
  output logic        vid_req_valid,
  output logic [2:0]  vid_req_count,
  output logic [1:0]  vid_req_shift,
  output logic        vid_req_line_end,
  output logic        pkt_req_valid,
  output logic [2:0]  pkt_req_count,
  output logic [1:0]  pkt_req_shift,
  input  logic [63:0] vid_chars,
  input  logic [63:0] pkt_chars,
  output logic        quad_valid,
  output logic        quad_start,
  output logic [63:0] quad_chars,
  output logic [3:0]  quad_control,
  output logic [3:0]  quad_absorb,
  output logic [3:0]  quad_odd,
  output logic [3:0]  quad_first,
  output logic [3:0]  quad_last,
  output logic [3:0]  quad_parity,
  output logic [11:0] quad_parity_index,
  output logic [3:0]  quad_sr
);

  // Framing of one quad
  typedef struct packed {
    logic [4:1]  slots;        // data slot count as a thermometer code
    logic [1:0]  shift;        // first data slot
    logic [3:0]  data;
    logic [3:0]  framing;      // SR or SSB position
    logic        sr;
    logic [3:0]  odd;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [3:0]  parity;
    logic [11:0] index;
  } framing_t;

  // Character sources of the merge
  typedef enum logic [1:0] {
    SOURCE_NONE    = 2'd0,
    SOURCE_CONTROL = 2'd1,
    SOURCE_VIDEO   = 2'd2,
    SOURCE_PACKET  = 2'd3
  } source_t;

  // Control information carried from stage 0 to the merge
  typedef struct packed {
    logic        valid;
    logic        start;
    source_t [3:0] source;
    logic [15:0] code;         // low nibble of each control character
    logic [3:0]  absorb;
    logic [3:0]  odd;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [3:0]  parity;
    logic [11:0] index;
    logic [3:0]  sr;
  } quad_info_t;

  localparam logic [3:0] CODE_SR    = CHAR_SR[3:0];
  localparam logic [3:0] CODE_SSB   = CHAR_SSB[3:0];
  localparam logic [3:0] CODE_BLANK = CHAR_BLANK[3:0];
  localparam logic [3:0] CODE_GAP   = CHAR_GAP[3:0];
  localparam logic [3:0] CODE_SOL   = CHAR_SOL[3:0];
  localparam logic [3:0] CODE_SOF   = CHAR_SOF[3:0];
  localparam logic [3:0] CODE_EOL   = CHAR_EOL[3:0];
  localparam logic [3:0] CODE_DI    = CHAR_DI[3:0];

  // Decode the framing of a quad from its super block position
  // A 4-lane unit is 255 quads holding two character blocks, and a 3-lane unit is 170 triplets
  // holding one.
  function automatic framing_t decode(input logic three_lanes, input logic frame,
                                      input logic super_first, input logic [7:0] position);
    framing_t f;
    f = '0;
    if (frame) begin
      f.framing = three_lanes ? 4'b0111 : 4'b1111;
      f.sr      = super_first;
    end else if (three_lanes) begin
      f.odd = {1'b0, position[0], !position[0], position[0]};
      if (position <= 8'd166) begin
        f.slots = 4'b0111;
        f.data  = 4'b0111;
        f.first = {3'b000, position == 8'd0};
      end else if (position == 8'd167) begin
        f.slots  = 4'b0001;
        f.data   = 4'b0001;
        f.last   = 4'b0001;
        f.parity = 4'b0110;
        f.index  = {3'd0, 3'd1, 3'd0, 3'd0};
      end else if (position == 8'd168) begin
        f.parity = 4'b0111;
        f.index  = {3'd0, 3'd4, 3'd3, 3'd2};
      end else begin
        f.parity = 4'b0111;
        f.index  = {3'd0, 3'd7, 3'd6, 3'd5};
      end
    end else begin
      f.odd = 4'b1010;
      if (position == 8'd125) begin
        f.slots  = 4'b0011;
        f.data   = 4'b0011;
        f.last   = 4'b0010;
        f.parity = 4'b1100;
        f.index  = {3'd1, 3'd0, 3'd0, 3'd0};
      end else if (position == 8'd126) begin
        f.parity = 4'b1111;
        f.index  = {3'd5, 3'd4, 3'd3, 3'd2};
      end else if (position == 8'd127) begin
        f.slots  = 4'b0011;
        f.shift  = 2'd2;
        f.data   = 4'b1100;
        f.first  = 4'b0100;
        f.parity = 4'b0011;
        f.index  = {3'd0, 3'd0, 3'd7, 3'd6};
      end else if (position == 8'd253) begin
        f.parity = 4'b1111;
        f.index  = {3'd3, 3'd2, 3'd1, 3'd0};
      end else if (position == 8'd254) begin
        f.parity = 4'b1111;
        f.index  = {3'd7, 3'd6, 3'd5, 3'd4};
      end else begin
        f.slots = 4'b1111;
        f.data  = 4'b1111;
        f.first = {3'b000, position == 8'd0};
        f.last  = {position == 8'd252, 3'b000};
      end
    end
    return f;
  endfunction

  // Convert a thermometer code of 0 to 4 into a count
  function automatic logic [2:0] therm_count(input logic [4:1] therm);
    return {therm[4], therm[2] && !therm[4], (therm[1] && !therm[2]) || (therm[3] && !therm[4])};
  endfunction

  // link state
  logic        running;
  logic        started;
  logic [1:0]  phase;
  logic        active;

  // framing counters
  logic        frame;
  logic [7:0]  position;
  logic [1:0]  unit;
  logic [3:0]  super_count;
  logic        frame_next;
  logic [7:0]  position_next;
  logic [1:0]  unit_next;
  logic [3:0]  super_count_next;
  framing_t    framing;

  // content state
  logic        in_line;
  logic        in_island;
  logic        island_turn;
  logic [15:0] line_left;
  logic [4:0]  packet_left;
  logic [15:0] credit;

  // decision
  logic        slots;
  logic        start_line;
  logic        start_island;
  logic        end_line;
  logic        video;
  logic        packet;
  logic [3:0]  in_flight;
  logic [12:1] avail_at_least;
  logic [4:1]  avail_therm;
  logic [4:1]  left_therm;
  logic [4:1]  credit_therm;
  logic [4:1]  packet_therm;
  logic [4:1]  video_therm;
  logic [4:1]  place_therm;
  logic [2:0]  video_count;
  logic [2:0]  packet_count;
  logic [3:0]  control_code;
  logic [3:0]  placed;
  logic        island_done;
  logic        in_line_next;
  logic        in_island_next;
  logic [17:0] credit_bound;
  logic [17:0] credit_excess;
  logic [8:0]  credit_low;
  logic [7:0]  credit_high   [2][5];
  logic        credit_over   [5];
  logic [15:0] credit_choice  [5];
  logic [15:0] left_choice    [5];
  logic        control_quad;
  logic        blank_quad;
  quad_info_t  decision;
  quad_info_t  info_0;
  quad_info_t  info_1;
  quad_info_t  info_2;

  // link start and stop
  // A flush holds off the start but does not stop a running link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= cfg_valid && link_enable && (running || !flush);
    end
  end

  assign link_active = running;

  // phase counter
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  assign active = running && (phase != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      started <= 1'b0;
    end else if (active) begin
      started <= 1'b1;
    end
  end

  // super block position
  always_comb begin
    frame_next       = 1'b0;
    position_next    = position + 8'd1;
    unit_next        = unit;
    super_count_next = super_count;
    if (frame) begin
      position_next = 8'd0;
      unit_next     = 2'd0;
    end else if (position == (lanes3 ? 8'd169 : 8'd254)) begin
      position_next = 8'd0;
      if (unit == (lanes3 ? 2'd3 : 2'd1)) begin
        frame_next       = 1'b1;
        super_count_next = super_count + 4'd1;
      end else begin
        unit_next = unit + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      frame       <= 1'b1;
      position    <= '0;
      unit        <= '0;
      super_count <= '0;
      framing     <= decode(lanes3, 1'b1, 1'b1, 8'd0);
    end else if (active) begin
      frame       <= frame_next;
      position    <= position_next;
      unit        <= unit_next;
      super_count <= super_count_next;
      framing     <= decode(lanes3, frame_next, super_count_next == 4'd0, position_next);
    end
  end

  // content choice
  assign slots        = active && framing.slots[1];
  assign start_line   = !in_line && !in_island && !flush && desc_valid && (!pkt_ready || !island_turn);
  assign start_island = !in_line && !in_island && !flush && pkt_ready && (!desc_valid || island_turn);
  assign end_line     = in_line && (flush || line_left == 16'd0);
  assign video        = in_line && !end_line;
  assign packet       = in_island;

  // available video characters
  // avail_chars lags the requests of this cycle and the one before, so subtract them.
  // Their sum is registered from the decision and the stage 0 count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= 4'(video_count) + 4'(vid_req_count);
    end
  end

  always_comb begin
    for (int j = 1; j <= 12; j++) begin
      avail_at_least[j] = (avail_chars[15:4] != 12'd0) || (avail_chars[3:0] >= 4'(j));
    end
  end

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      avail_therm[k] = 1'b0;
      for (int s = 0; s <= 8; s++) begin
        if (in_flight == 4'(s)) begin
          avail_therm[k] = avail_at_least[s + k];
        end
      end
    end
  end

  // character limits
  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      left_therm[k]   = (line_left[15:3] != 13'd0) || (line_left[2:0] >= 3'(k));
      packet_therm[k] = packet_left >= 5'(k);
      credit_therm[k] = !pace_enable || (credit[15:8] >= 8'(k));
    end
  end

  assign video_therm = framing.slots & left_therm & avail_therm & credit_therm;

  always_comb begin
    place_therm = '0;
    if (active && video) begin
      place_therm = video_therm;
    end else if (active && packet) begin
      place_therm = framing.slots & packet_therm;
    end
  end

  assign video_count  = (active && video) ? therm_count(video_therm) : 3'd0;
  assign packet_count = (active && packet) ? therm_count(framing.slots & packet_therm) : 3'd0;
  assign island_done  = slots && packet && (packet_left <= 5'(therm_count(framing.slots)));

  // Prepare the remaining line length for each count
  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      left_choice[k] = line_left - 16'(k);
    end
  end

  // Mark the data slots that carry video or packet characters
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      placed[p] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if ((framing.shift == 2'(s)) && (p >= s)) begin
          placed[p] = place_therm[p - s + 1];
        end
      end
    end
  end

  always_comb begin
    control_code = CODE_BLANK;
    if (start_line) begin
      control_code = desc_sof ? CODE_SOF : CODE_SOL;
    end else if (start_island) begin
      control_code = CODE_DI;
    end else if (end_line) begin
      control_code = CODE_EOL;
    end
  end

  // quad characters and framing flags
  assign control_quad = start_line || start_island || end_line;
  assign blank_quad   = !in_line && !in_island && !start_line && !start_island;

  always_comb begin
    decision        = '0;
    decision.valid  = active;
    decision.start  = active && !started;
    decision.absorb = framing.data;
    decision.odd    = framing.odd;
    decision.first  = framing.first;
    decision.last   = framing.last;
    decision.parity = framing.parity;
    decision.index  = framing.index;
    for (int p = 0; p < 4; p++) begin
      if (framing.framing[p]) begin
        decision.source[p]      = SOURCE_CONTROL;
        decision.code[4*p +: 4] = framing.sr ? CODE_SR : CODE_SSB;
        decision.sr[p]          = framing.sr;
      end else if (placed[p]) begin
        decision.source[p]      = packet ? SOURCE_PACKET : SOURCE_VIDEO;
      end else if (framing.data[p]) begin
        decision.source[p]      = SOURCE_CONTROL;
        if (control_quad && (framing.shift == 2'(p))) begin
          decision.code[4*p +: 4] = control_code;
        end else if (blank_quad) begin
          decision.code[4*p +: 4] = CODE_BLANK;
        end else begin
          decision.code[4*p +: 4] = CODE_GAP;
        end
      end
    end
    if (!active) begin
      decision = '0;
    end
  end

  // content state
  always_comb begin
    in_line_next   = in_line;
    in_island_next = in_island;
    if (slots) begin
      if (start_line) begin
        in_line_next = 1'b1;
      end
      if (start_island) begin
        in_island_next = 1'b1;
      end
      if (end_line) begin
        in_line_next = 1'b0;
      end
      if (island_done) begin
        in_island_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      in_line     <= 1'b0;
      in_island   <= 1'b0;
      island_turn <= 1'b0;
      line_left   <= '0;
      packet_left <= '0;
    end else if (slots) begin
      in_line   <= in_line_next;
      in_island <= in_island_next;
      if (start_line) begin
        line_left <= desc_len;
      end else begin
        line_left <= video_count[2] ? left_choice[4] : left_choice[video_count[1:0]];
      end
      if (start_island) begin
        packet_left <= 5'(PACKET_CHARS);
      end else begin
        packet_left <= packet_left - 5'(packet_count);
      end
      if (end_line) begin
        island_turn <= 1'b1;
      end else if (island_done) begin
        island_turn <= 1'b0;
      end
    end
  end

  assign hold_ack = in_island;

  // pacing credit
  // The credit exceeds the burst after a count k when it exceeds 256 burst - rate + 256 k.
  // Registering 256 burst - rate keeps the compare to one subtraction, and the sum is split at
  // bit 8 so that only the low byte's carry and the late count select.
  always_ff @(posedge clk) begin
    credit_bound <= {2'd0, pace_burst, 8'd0} - {6'd0, pace_rate};
  end

  assign credit_excess = {2'd0, credit} - credit_bound;
  assign credit_low    = {1'b0, credit[7:0]} + {1'b0, pace_rate[7:0]};

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      credit_over[k] = !credit_excess[17]
                    && ((credit_excess[16:11] != 6'd0) || (credit_excess[10:8] > 3'(k))
                        || ((credit_excess[10:8] == 3'(k)) && (credit_excess[7:0] != 8'd0)));
      for (int c = 0; c < 2; c++) begin
        credit_high[c][k] = credit[15:8] + 8'(pace_rate[11:8]) + 8'(c) - 8'(k);
      end
      credit_choice[k] = credit_over[k] ? {pace_burst, 8'd0}
                                        : {credit_high[credit_low[8]][k], credit_low[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running || !pace_enable) begin
      credit <= '0;
    end else begin
      credit <= video_count[2] ? credit_choice[4] : credit_choice[video_count[1:0]];
    end
  end

  // stage 0 requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vid_req_valid    <= 1'b0;
      vid_req_count    <= '0;
      vid_req_line_end <= 1'b0;
      pkt_req_valid    <= 1'b0;
      pkt_req_count    <= '0;
      desc_pop         <= 1'b0;
    end else begin
      vid_req_valid    <= active;
      vid_req_count    <= video_count;
      vid_req_line_end <= slots && end_line;
      pkt_req_valid    <= in_island_next || (packet_count != 3'd0);
      pkt_req_count    <= packet_count;
      desc_pop         <= slots && start_line;
    end
  end

  always_ff @(posedge clk) begin
    vid_req_shift <= framing.shift;
    pkt_req_shift <= framing.shift;
  end

  // stages 0 to 2 control information
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_0 <= '0;
      info_1 <= '0;
      info_2 <= '0;
    end else begin
      info_0 <= decision;
      info_1 <= info_0;
      info_2 <= info_1;
    end
  end

  // stage 3 merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_start <= 1'b0;
    end else begin
      quad_valid <= info_2.valid;
      quad_start <= info_2.start;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      case (info_2.source[p])
        SOURCE_CONTROL: quad_chars[16*p +: 16] <= {12'h5A0, info_2.code[4*p +: 4]};
        SOURCE_VIDEO:   quad_chars[16*p +: 16] <= vid_chars[16*p +: 16];
        SOURCE_PACKET:  quad_chars[16*p +: 16] <= pkt_chars[16*p +: 16];
        default:        quad_chars[16*p +: 16] <= '0;
      endcase
      quad_control[p] <= info_2.source[p] == SOURCE_CONTROL;
    end
    quad_absorb       <= info_2.absorb;
    quad_odd          <= info_2.odd;
    quad_first        <= info_2.first;
    quad_last         <= info_2.last;
    quad_parity       <= info_2.parity;
    quad_parity_index <= info_2.index;
    quad_sr           <= info_2.sr;
  end

endmodule
