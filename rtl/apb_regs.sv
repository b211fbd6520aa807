// APB register file

module apb_regs
  import frltx_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        frl_clk,
  input  logic        frl_rst_n,
  output logic        frl_cfg_valid,
  output logic        frl_link_enable,
  output logic        frl_lanes3,
  output logic [11:0] frl_pace_rate,
  output logic [7:0]  frl_pace_burst,
  output logic        frl_pace_enable,
  input  logic        frl_link_active,
  input  logic        frl_flush_busy,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_rst_apb_n,
  output logic        pix_cfg_valid,
  output logic [1:0]  pix_format,
  output logic [1:0]  pix_depth,
  output logic [15:0] pix_width,
  input  logic [7:0]  pix_packets_dropped,
  input  logic [7:0]  pix_short_lines,
  input  logic [7:0]  pix_long_lines
);

  // configuration registers
  logic        link_enable;
  logic        lanes3;
  logic [1:0]  format;
  logic [1:0]  depth;
  logic [15:0] width;
  logic [11:0] pace_rate;
  logic [7:0]  pace_burst;
  logic        pace_enable;
  logic [15:0] width_value;

  // response registers
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // decode
  logic [9:0]  index;
  logic        mapped;
  logic        is_config;
  logic        is_locked;
  logic        is_read_only;
  logic        refused;
  logic        config_access;
  logic        is_ctrl;
  logic        waits;
  logic        respond;
  logic        commit;
  logic [31:0] read_value;

  // copy handshakes, apb side
  logic        frl_req_q;
  logic        pix_req_q;
  logic        frl_pending_q;
  logic        pix_pending_q;
  logic        frl_ack_sync;
  logic        pix_ack_sync;
  logic        frl_ask_sync;
  logic        pix_ask_sync;
  logic        frl_live_sync;
  logic        pix_live_sync;
  logic        frl_busy;
  logic        pix_busy;
  logic        frl_start;
  logic        pix_start;
  logic        solo_q;

  // copy handshakes, destination side
  logic        frl_req_sync;
  logic        frl_ack_q;
  logic        frl_ask_q;
  logic        frl_armed_q;
  logic        frl_live_q;
  logic        frl_capture;
  logic        pix_req_sync;
  logic        pix_ack_q;
  logic        pix_ask_q;
  logic        pix_armed_q;
  logic        pix_live_q;
  logic        pix_capture;

  // status
  logic [1:0]  status_sync;
  logic [7:0]  drops_sent_q;
  logic [7:0]  short_sent_q;
  logic [7:0]  long_sent_q;
  logic [7:0]  drops_gray_q;
  logic [7:0]  short_gray_q;
  logic [7:0]  long_gray_q;
  logic [23:0] errors_gray_sync;
  logic        errors_open;
  logic [23:0] errors_gray_last_q;
  logic [23:0] errors_gray_held_q;
  logic [23:0] errors_value;

  // Gray code of the count after this one
  function automatic logic [7:0] gray_next(input logic [7:0] count);
    logic [7:0] next;
    next = count + 8'd1;
    gray_next = next ^ (next >> 1);
  endfunction

  // Width bits 1:0 count only for DSC bytes
  assign width_value = {width[15:2], (format == FORMAT_DSC) ? width[1:0] : 2'b00};

  // address decode
  assign index        = apb_paddr[11:2];
  assign mapped       = index <= REG_ERRORS;
  assign is_locked    = index == REG_LINK || index == REG_VIDEO || index == REG_WIDTH || index == REG_PACE;
  assign is_ctrl      = index == REG_CTRL;
  assign is_config    = is_locked || is_ctrl;
  assign is_read_only = index == REG_ID || index == REG_STATUS || index == REG_ERRORS;

  // refused transfers
  assign refused = !mapped ||
                   (apb_pwrite && is_read_only) ||
                   (apb_pwrite && is_locked && link_enable) ||
                   (apb_pwrite && index == REG_VIDEO && apb_pwdata[5:4] == 2'b11);

  // Configuration writes wait for the copies in flight
  // A CTRL write also waits for the copies still to be sent, and the next configuration write waits for
  // the CTRL write's own copy, so that a change of link_enable never shares a copy with another write.
  assign config_access = apb_psel && apb_pwrite && mapped && is_config;
  assign waits         = config_access && !refused &&
                         (frl_busy || pix_busy || solo_q || (is_ctrl && (frl_pending_q || pix_pending_q)));
  assign respond       = apb_psel && !(apb_penable && pready_q) && !waits;
  assign commit        = apb_psel && apb_penable && pready_q && apb_pwrite && !pslverr_q;

  // read data
  always_comb begin
    unique case (index)
      REG_ID:     read_value = ID_VALUE;
      REG_CTRL:   read_value = {31'd0, link_enable};
      REG_LINK:   read_value = {31'd0, lanes3};
      REG_VIDEO:  read_value = {26'd0, depth, 2'd0, format};
      REG_WIDTH:  read_value = {16'd0, width_value};
      REG_PACE:   read_value = {pace_enable, 7'd0, pace_burst, 4'd0, pace_rate};
      REG_STATUS: read_value = {30'd0, status_sync[1], status_sync[0]};
      REG_ERRORS: read_value = {8'd0, errors_value};
      default:    read_value = '0;
    endcase
  end

  // response, one cycle after the setup phase
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end
    else begin
      pready_q  <= respond;
      pslverr_q <= respond && refused;
      prdata_q  <= (respond && !apb_pwrite && mapped) ? read_value : '0;
    end
  end

  assign apb_pready  = pready_q & apb_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // register writes
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      link_enable <= 1'b0;
      lanes3      <= 1'b0;
      format      <= FORMAT_444;
      depth       <= DEPTH_8;
      width       <= '0;
      pace_rate   <= '0;
      pace_burst  <= '0;
      pace_enable <= 1'b0;
    end
    else if (commit) begin
      unique case (index)
        REG_CTRL:  link_enable <= apb_pwdata[0];
        REG_LINK:  lanes3 <= apb_pwdata[0];
        REG_VIDEO: begin
          format <= apb_pwdata[1:0];
          depth  <= apb_pwdata[5:4];
        end
        REG_WIDTH: width <= apb_pwdata[15:0];
        REG_PACE: begin
          pace_rate   <= apb_pwdata[11:0];
          pace_burst  <= apb_pwdata[23:16];
          pace_enable <= apb_pwdata[31];
        end
        default: ;
      endcase
    end
  end

  // handshake returns into apb
  cdc_sync #(.WIDTH(6), .STAGES(2)) u_copy_sync (
    .clk (apb_clk),
    .d   ({frl_ack_q, pix_ack_q, frl_ask_q, pix_ask_q, frl_live_q, pix_live_q}),
    .q   ({frl_ack_sync, pix_ack_sync, frl_ask_sync, pix_ask_sync, frl_live_sync, pix_live_sync})
  );

  // A copy is in flight from its request until the acknowledge has fallen
  // A domain in reset takes no copy, and asks for a fresh one when its reset ends, so its copy is dropped
  // and no write waits for it.
  assign frl_busy  = frl_live_sync && (frl_req_q || frl_ack_sync);
  assign pix_busy  = pix_live_sync && (pix_req_q || pix_ack_sync);

  // Start a copy only where no configuration write can complete in the next two cycles
  assign frl_start = frl_live_sync && (frl_pending_q || frl_ask_sync) && !frl_busy && (!config_access || waits);
  assign pix_start = pix_live_sync && (pix_pending_q || pix_ask_sync) && !pix_busy && (!config_access || waits);

  // copy requests
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      frl_req_q     <= 1'b0;
      pix_req_q     <= 1'b0;
      frl_pending_q <= 1'b1;
      pix_pending_q <= 1'b1;
      solo_q        <= 1'b0;
    end
    else begin
      // Hold each request until its acknowledge arrives, or drop it while the domain is in reset
      if (!frl_live_sync)
        frl_req_q <= 1'b0;
      else if (frl_start)
        frl_req_q <= 1'b1;
      else if (frl_ack_sync)
        frl_req_q <= 1'b0;

      if (!pix_live_sync)
        pix_req_q <= 1'b0;
      else if (pix_start)
        pix_req_q <= 1'b1;
      else if (pix_ack_sync)
        pix_req_q <= 1'b0;

      // Send both copies after every configuration write
      if (!frl_live_sync)
        frl_pending_q <= 1'b0;
      else if (commit && is_config)
        frl_pending_q <= 1'b1;
      else if (frl_start)
        frl_pending_q <= 1'b0;

      if (!pix_live_sync)
        pix_pending_q <= 1'b0;
      else if (commit && is_config)
        pix_pending_q <= 1'b1;
      else if (pix_start)
        pix_pending_q <= 1'b0;

      // Mark a CTRL write until both domains have its copy
      if (commit && is_ctrl)
        solo_q <= 1'b1;
      else if (!frl_pending_q && !pix_pending_q && !frl_busy && !pix_busy)
        solo_q <= 1'b0;
    end
  end

  // frl copy
  cdc_sync #(.WIDTH(1), .STAGES(2)) u_frl_req_sync (
    .clk (frl_clk),
    .d   (frl_req_q),
    .q   (frl_req_sync)
  );

  // Take a copy only on a request that rises after the reset
  // A request already high when the reset ends is acknowledged and not taken, since the apb side may have
  // dropped it and be writing the registers. The domain then asks for a fresh copy.
  assign frl_capture = frl_req_sync && !frl_ack_q && frl_armed_q;

  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      frl_ack_q       <= 1'b0;
      frl_ask_q       <= 1'b0;
      frl_armed_q     <= 1'b0;
      frl_live_q      <= 1'b0;
      frl_cfg_valid   <= 1'b0;
      frl_link_enable <= 1'b0;
      frl_lanes3      <= 1'b0;
      frl_pace_rate   <= '0;
      frl_pace_burst  <= '0;
      frl_pace_enable <= 1'b0;
    end
    else begin
      frl_ack_q   <= frl_req_sync;
      frl_armed_q <= frl_armed_q || !frl_req_sync;
      frl_live_q  <= 1'b1;

      // Ask for a copy from the end of the reset until one arrives
      frl_ask_q <= !frl_cfg_valid && !frl_capture;

      // Take the held values on the rise of the request
      if (frl_capture) begin
        frl_cfg_valid   <= 1'b1;
        frl_link_enable <= link_enable;
        frl_lanes3      <= lanes3;
        frl_pace_rate   <= pace_rate;
        frl_pace_burst  <= pace_burst;
        frl_pace_enable <= pace_enable;
      end
    end
  end

  // pix copy
  cdc_sync #(.WIDTH(1), .STAGES(2)) u_pix_req_sync (
    .clk (pix_clk),
    .d   (pix_req_q),
    .q   (pix_req_sync)
  );

  assign pix_capture = pix_req_sync && !pix_ack_q && pix_armed_q;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_ack_q     <= 1'b0;
      pix_ask_q     <= 1'b0;
      pix_armed_q   <= 1'b0;
      pix_live_q    <= 1'b0;
      pix_cfg_valid <= 1'b0;
      pix_format    <= FORMAT_444;
      pix_depth     <= DEPTH_8;
      pix_width     <= '0;
    end
    else begin
      pix_ack_q   <= pix_req_sync;
      pix_armed_q <= pix_armed_q || !pix_req_sync;
      pix_live_q  <= 1'b1;
      pix_ask_q   <= !pix_cfg_valid && !pix_capture;

      if (pix_capture) begin
        pix_cfg_valid <= 1'b1;
        pix_format    <= format;
        pix_depth     <= depth;
        pix_width     <= width_value;
      end
    end
  end

  // Step each crossing count one count a cycle towards its count
  // A count can rise by two in one cycle, and its Gray code would then change two bits.
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      drops_sent_q <= '0;
      short_sent_q <= '0;
      long_sent_q  <= '0;
      drops_gray_q <= '0;
      short_gray_q <= '0;
      long_gray_q  <= '0;
    end
    else begin
      if (drops_sent_q != pix_packets_dropped) begin
        drops_sent_q <= drops_sent_q + 8'd1;
        drops_gray_q <= gray_next(drops_sent_q);
      end

      if (short_sent_q != pix_short_lines) begin
        short_sent_q <= short_sent_q + 8'd1;
        short_gray_q <= gray_next(short_sent_q);
      end

      if (long_sent_q != pix_long_lines) begin
        long_sent_q <= long_sent_q + 8'd1;
        long_gray_q <= gray_next(long_sent_q);
      end
    end
  end

  // status into apb
  cdc_sync #(.WIDTH(2), .STAGES(2)) u_status_sync (
    .clk (apb_clk),
    .d   ({frl_flush_busy, frl_link_active}),
    .q   (status_sync)
  );

  cdc_sync #(.WIDTH(24), .STAGES(2)) u_errors_sync (
    .clk (apb_clk),
    .d   ({long_gray_q, short_gray_q, drops_gray_q}),
    .q   (errors_gray_sync)
  );

  // pix reset flag into apb
  // pix_rst_apb_n is the pix reset pin's own synchroniser on apb_clk: it falls with the pin and rises on
  // the second apb_clk edge after the pin rises.
  cdc_sync #(.WIDTH(1), .STAGES(2)) u_errors_open_sync (
    .clk (apb_clk),
    .d   (pix_rst_apb_n),
    .q   (errors_open)
  );

  // Take each sample one cycle late, and only while the pix reset flag's sample one edge later is high
  // The crossing registers change one bit a pix_clk cycle, so a capture is a count that they held, but
  // for the capture on the edge where a pix reset clears them, several bits at once, which may mix old
  // and cleared bits. That clear comes on the first pix_clk edge after the reset pin falls, and the pin
  // is still low on that edge when it is held asserted as the integration notes, Reset behaviour,
  // require. So the flag has fallen by the mixed capture's edge, and since it rises only on the
  // second apb_clk edge after the pin rises, it is still low when the next edge captures it: that
  // capture replaces the mixed one by zero. Each count reads as zero from a few apb_clk cycles after the
  // pin falls until a few after it rises.
  // These registers have no reset, so that an apb reset alone leaves the counts readable.
  always_ff @(posedge apb_clk) begin
    errors_gray_last_q <= errors_gray_sync;
    errors_gray_held_q <= errors_open ? errors_gray_last_q : '0;
  end

  // Decode each Gray count
  always_comb begin
    for (int field = 0; field < 3; field++) begin
      errors_value[8*field+7] = errors_gray_held_q[8*field+7];
      for (int i = 6; i >= 0; i--)
        errors_value[8*field+i] = errors_value[8*field+i+1] ^ errors_gray_held_q[8*field+i];
    end
  end

endmodule
