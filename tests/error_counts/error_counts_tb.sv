// Error count crossing test
`timescale 1ns/1fs

module error_counts_tb;
  import frltx_model_pkg::*;

  // Windows, in apb_clk intervals between falling edges
  // A read may still show a count that the reference held in the read's own interval or the three before
  // it. The slowest path is a pix reset, seen through the live flag: two synchroniser stages, errors_live_q
  // and the read data register, one rising edge each. The capture window can delay the first stage by an
  // edge, but only for a change less than 1 ns before that edge, and such a change falls in the interval
  // that ends after the edge.
  parameter int WINDOW = 4;

  // A read five intervals after the last change of the reference or the last pix reset must equal it. The
  // crossing registers catch up within two pix_clk cycles, and the synchronisers and the read data
  // register add three rising apb_clk edges, or four with a late capture.
  parameter int SETTLE = 5;

  // stimulus
  localparam int BURSTS = 40;
  localparam int PATTERNS = 100;
  localparam int PACKETS = 100;
  localparam int QUIET = 20;
  localparam int CEILING = 248;

  // clocks and resets
  logic frl_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic frl_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Offset frl_clk so that its edges do not coincide with those of apb_clk every 5 ns
  initial begin
    #0.137;
    forever #0.5 frl_clk = !frl_clk;
  end

  always #0.84175 pix_clk = !pix_clk;
  always #2.5 apb_clk = !apb_clk;

  // ports
  logic [143:0] vid_data = '0;
  logic         vid_valid = 1'b0;
  logic         vid_sof = 1'b0;
  logic         vid_sol = 1'b0;
  logic         vid_eol = 1'b0;
  wire          vid_ready;
  logic [63:0]  pkt_tdata = '0;
  logic         pkt_tvalid = 1'b0;
  logic         pkt_tlast = 1'b0;
  wire          pkt_tready;
  wire  [47:0]  phy_data;
  wire  [3:0]   phy_lane_en;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  frltx dut (
    .frl_clk (frl_clk), .frl_rst_n (frl_rst_n), .pix_clk (pix_clk), .pix_rst_n (pix_rst_n),
    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n), .scan_clk (1'b0),
    .vid_data (vid_data), .vid_valid (vid_valid), .vid_ready (vid_ready),
    .vid_sof (vid_sof), .vid_sol (vid_sol), .vid_eol (vid_eol),
    .pkt_tdata (pkt_tdata), .pkt_tvalid (pkt_tvalid), .pkt_tready (pkt_tready), .pkt_tlast (pkt_tlast),
    .phy_data (phy_data), .phy_lane_en (phy_lane_en),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .scan_in (16'h0), .scan_out (scan_out), .scan_en (1'b0), .test_mode (1'b0),
    .test_capture_frl (1'b0), .test_capture_pix (1'b0));

  // Reference counts in the ERRORS layout
  wire [23:0] reference = {dut.u_formatter.long_lines, dut.u_formatter.short_lines,
                           dut.u_pkt_ingress.packets_dropped};

  string field_names [3] = '{"packets dropped", "short lines", "long lines"};

  // options
  bit no_resets = 1'b0;
  bit no_double = 1'b0;
  int reset_edges_min = 2;

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------- reference bookkeeping

  logic [23:0] current = '0;
  logic [7:0]  peak [3] = '{default: '0};
  bit          moved = 1'b0;
  bit          in_reset = 1'b0;
  int          pix_resets = 0;

  // event counts
  longint steps [3] = '{default: 0};
  longint increments [3] = '{default: 0};
  longint double_steps = 0;
  logic [7:0] highest [3] = '{default: '0};

  // Note a change of the reference
  // The counts move on rising pix_clk edges, which never meet a falling edge of either clock, so a read of
  // the reference on a falling edge is free of races.
  function automatic void note_reference();
    logic [7:0] old_count;
    logic [7:0] new_count;
    if (!pix_rst_n || !dut.pix_reset_n)
      in_reset = 1'b1;
    if (reference != current)
      moved = 1'b1;
    for (int f = 0; f < 3; f++) begin
      old_count = current[8*f +: 8];
      new_count = reference[8*f +: 8];
      if (new_count > old_count && !in_reset) begin
        steps[f]++;
        increments[f] += new_count - old_count;
        if (f == 1 && new_count - old_count == 2)
          double_steps++;
      end
      if (new_count > peak[f])
        peak[f] = new_count;
      if (new_count > highest[f] && !in_reset)
        highest[f] = new_count;
    end
    current = reference;
  endfunction

  always @(negedge pix_clk)
    note_reference();

  // Close an interval on every apb_clk falling edge
  longint      tick = 0;
  logic [7:0]  history [3][WINDOW] = '{default: '{default: '0}};
  longint      last_reset_tick = 0;
  longint      last_change_tick = 0;
  event        interval_closed;

  always @(negedge apb_clk) begin
    note_reference();
    tick++;
    for (int f = 0; f < 3; f++) begin
      history[f][int'(tick % WINDOW)] = peak[f];
      peak[f] = current[8*f +: 8];
    end
    if (in_reset)
      last_reset_tick = tick;
    if (moved || in_reset)
      last_change_tick = tick;
    moved = 1'b0;
    in_reset = 1'b0;
    -> interval_closed;
  end

  // ---------------------------------------------------------------- register reads

  longint      reads = 0;
  longint      above [3] = '{default: 0};
  longint      below [3] = '{default: 0};
  longint      unsettled [3] = '{default: 0};
  longint      far [3] = '{default: 0};
  longint      settled_reads = 0;
  longint      final_settled_reads = 0;
  bit          stimulus_done = 1'b0;
  bit          have_last = 1'b0;
  longint      last_read_tick = 0;
  logic [7:0]  last_value [3];

  function automatic logic [7:0] window_peak(int f);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < WINDOW; i++)
      if (history[f][i] > value)
        value = history[f][i];
    return value;
  endfunction

  // Check one ERRORS read against the three rules
  function automatic void check_read(logic [31:0] data);
    logic [7:0] value;
    logic [7:0] limit;
    string      where;
    bit         settled;
    bit         near_reset;
    reads++;
    near_reset = tick - last_reset_tick < 3 * WINDOW;
    where = near_reset ? ", near a pix reset" : "";
    settled = tick - last_change_tick >= SETTLE;
    if (data[31:24] != 8'h0)
      error($sformatf("read %0d: ERRORS bits 31:24 are %02h", reads, data[31:24]));
    for (int f = 0; f < 3; f++) begin
      value = data[8*f +: 8];
      limit = window_peak(f);
      if (value > limit) begin
        above[f]++;
        far[f] += !near_reset;
        error($sformatf("read %0d: %s read as %0d, above %0d, the most the count held in the last %0d intervals%s",
                        reads, field_names[f], value, limit, WINDOW, where));
      end
      if (have_last && last_reset_tick < last_read_tick - (WINDOW - 1) && value < last_value[f]) begin
        below[f]++;
        far[f] += !near_reset;
        error($sformatf("read %0d: %s read as %0d, below the previous read %0d%s", reads, field_names[f], value,
                        last_value[f], where));
      end
      if (settled && value != current[8*f +: 8]) begin
        unsettled[f]++;
        error($sformatf("read %0d: %s read as %0d, %0d intervals after the last change of the count %0d", reads,
                        field_names[f], value, tick - last_change_tick, current[8*f +: 8]));
      end
      last_value[f] = value;
    end
    if (settled) begin
      settled_reads++;
      if (stimulus_done)
        final_settled_reads++;
    end
    have_last = 1'b1;
    last_read_tick = tick;
  endfunction

  // Read ERRORS back to back until the stimulus has ended and settled
  // The read data is sampled at the falling edge that opens the access phase, and it holds until the
  // transfer completes at the next rising edge.
  task automatic read_loop();
    while (!(stimulus_done && final_settled_reads >= 4)) begin
      @(interval_closed);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_ERRORS;
      @(interval_closed);
      apb_penable = 1'b1;
      if (!apb_pready || apb_pslverr)
        error($sformatf("ERRORS read answered with pready %b and pslverr %b", apb_pready, apb_pslverr));
      else
        check_read(apb_prdata);
    end
    @(interval_closed);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Register write
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(interval_closed);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(interval_closed);
    apb_penable = 1'b1;
    while (!apb_pready)
      @(interval_closed);
    if (apb_pslverr)
      error($sformatf("write of %08h to %03h refused", data, address));
    @(interval_closed);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // ---------------------------------------------------------------- video

  typedef enum int {LINE_DOUBLE, LINE_SINGLE, LINE_LONG, LINE_FULL} line_kind_t;

  longint patterns_sent [4] = '{default: 0};

  // Offer one beat until it is taken, or give it up when a pix reset has come since the pattern began
  task automatic send_beat(int epoch, bit sof, bit sol, bit eol, output bit taken);
    taken = 1'b0;
    if (pix_resets != epoch)
      return;
    @(negedge pix_clk);
    vid_data = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    vid_sof = sof;
    vid_sol = sol;
    vid_eol = eol;
    vid_valid = 1'b1;
    while (!vid_ready) begin
      @(negedge pix_clk);
      if (pix_resets != epoch) begin
        vid_valid = 1'b0;
        return;
      end
    end
    @(posedge pix_clk);
    taken = 1'b1;
  endtask

  task automatic video_idle(int cycles);
    if (cycles == 0)
      return;
    @(negedge pix_clk);
    vid_valid = 1'b0;
    vid_sof = 1'b0;
    vid_sol = 1'b0;
    vid_eol = 1'b0;
    repeat (cycles - 1)
      @(negedge pix_clk);
  endtask

  // Gaps are mostly short, and sometimes long enough for the reads to settle
  function automatic int pattern_gap();
    return ($urandom_range(1) == 0) ? $urandom_range(3) : $urandom_range(60, 10);
  endfunction

  // Send one line pattern
  // A double pattern ends the open line with vid_sol and vid_eol on its third beat, so the short count
  // rises by two in one cycle. A long pattern sends one to three beats past the four of a line.
  task automatic send_pattern(line_kind_t kind);
    int  epoch;
    bit  taken;
    int  extra;
    epoch = pix_resets;
    patterns_sent[kind]++;
    case (kind)
      LINE_DOUBLE: begin
        send_beat(epoch, 1'b1, 1'b1, 1'b0, taken);
        video_idle($urandom_range(1));
        send_beat(epoch, 1'b0, 1'b0, 1'b0, taken);
        video_idle($urandom_range(1));
        send_beat(epoch, 1'b0, 1'b1, 1'b1, taken);
      end
      LINE_SINGLE: begin
        send_beat(epoch, 1'b1, 1'b1, 1'b0, taken);
        video_idle($urandom_range(1));
        send_beat(epoch, 1'b0, 1'b0, 1'b1, taken);
      end
      LINE_LONG: begin
        extra = $urandom_range(3, 1);
        send_beat(epoch, 1'b1, 1'b1, 1'b0, taken);
        for (int beat = 1; beat < 4 + extra; beat++)
          send_beat(epoch, 1'b0, 1'b0, beat == 3 + extra, taken);
      end
      default: begin
        send_beat(epoch, 1'b1, 1'b1, 1'b0, taken);
        for (int beat = 1; beat < 4; beat++)
          send_beat(epoch, 1'b0, 1'b0, beat == 3, taken);
      end
    endcase
    video_idle(1 + pattern_gap());
  endtask

  // Pick a pattern, keeping each count clear of its wrap
  task automatic send_video(int count);
    line_kind_t kind;
    repeat (count) begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4: kind = no_double ? LINE_SINGLE : LINE_DOUBLE;
        5: kind = LINE_SINGLE;
        6, 7, 8: kind = LINE_LONG;
        default: kind = LINE_FULL;
      endcase
      if ((kind != LINE_LONG && current[15:8] >= CEILING) || (kind == LINE_LONG && current[23:16] >= CEILING))
        kind = LINE_FULL;
      send_pattern(kind);
    end
  endtask

  // ---------------------------------------------------------------- packets

  typedef enum int {PACKET_GOOD, PACKET_EARLY, PACKET_UNENDED} packet_kind_t;

  logic [255:0] sent_packets [$];
  int           sent_epochs [$];
  longint       packets_sent [3] = '{default: 0};

  task automatic send_packet_beat(int epoch, logic [63:0] data, bit last, output bit taken);
    taken = 1'b0;
    if (pix_resets != epoch)
      return;
    @(negedge pix_clk);
    pkt_tdata = data;
    pkt_tlast = last;
    pkt_tvalid = 1'b1;
    while (!pkt_tready) begin
      @(negedge pix_clk);
      if (pix_resets != epoch) begin
        pkt_tvalid = 1'b0;
        return;
      end
    end
    @(posedge pix_clk);
    taken = 1'b1;
  endtask

  task automatic packet_idle(int cycles);
    if (cycles == 0)
      return;
    @(negedge pix_clk);
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    repeat (cycles - 1)
      @(negedge pix_clk);
  endtask

  // Send one packet
  // An early tlast or a fourth beat without tlast drops the packet. A good packet is listed for the link.
  task automatic send_packet(packet_kind_t kind);
    int           epoch;
    bit           taken;
    int           beats;
    logic [255:0] chars;
    epoch = pix_resets;
    packets_sent[kind]++;
    case (kind)
      PACKET_GOOD: begin
        for (int beat = 0; beat < 4; beat++) begin
          chars[64*beat +: 64] = {$urandom, $urandom};
          send_packet_beat(epoch, chars[64*beat +: 64], beat == 3, taken);
        end
        if (taken) begin
          sent_packets.push_back(chars);
          sent_epochs.push_back(epoch);
        end
      end
      PACKET_EARLY: begin
        beats = $urandom_range(3, 1);
        for (int beat = 0; beat < beats; beat++)
          send_packet_beat(epoch, {$urandom, $urandom}, beat == beats - 1, taken);
      end
      default: begin
        beats = 4 + $urandom_range(2, 1);
        for (int beat = 0; beat < beats; beat++)
          send_packet_beat(epoch, {$urandom, $urandom}, beat == beats - 1, taken);
      end
    endcase
    packet_idle(1 + pattern_gap());
  endtask

  task automatic send_packets(int count);
    packet_kind_t kind;
    repeat (count) begin
      case ($urandom_range(3))
        0: kind = PACKET_GOOD;
        1, 2: kind = PACKET_EARLY;
        default: kind = PACKET_UNENDED;
      endcase
      if (kind != PACKET_GOOD && current[7:0] >= CEILING)
        kind = PACKET_GOOD;
      send_packet(kind);
    end
  endtask

  // ---------------------------------------------------------------- pix resets

  // Pulse pix_rst_n over a number of pix_clk rising edges, at a random phase of the clock
  task automatic pulse_pix_reset(int edges);
    #(0.001 * $urandom_range(1683));
    pix_rst_n = 1'b0;
    pix_resets++;
    repeat (edges)
      @(posedge pix_clk);
    #(0.001 * $urandom_range(1683));
    pix_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- link

  link_decoder  decoder = new();
  frame_checker framing = new();
  longint       frl_cycle = 0;
  bit           in_island = 1'b0;
  int           island_chars = 0;
  logic [255:0] island;
  longint       islands = 0;
  longint       lines_seen = 0;
  longint       packets_lost = 0;

  // Match an island with the oldest packet sent, passing over packets that a pix reset may have cleared
  function automatic void check_island();
    int found;
    found = -1;
    foreach (sent_packets[i])
      if (found < 0 && sent_packets[i] == island)
        found = i;
    if (found < 0) begin
      error($sformatf("island %0d matches no packet sent", islands));
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (sent_epochs[0] == pix_resets)
        error($sformatf("island %0d passes over a packet sent after the last pix reset", islands));
      packets_lost++;
      void'(sent_packets.pop_front());
      void'(sent_epochs.pop_front());
    end
    void'(sent_packets.pop_front());
    void'(sent_epochs.pop_front());
  endfunction

  function automatic void take_unit(link_unit_t unit);
    if (unit.kind == UNIT_START) begin
      framing.start(1'b0);
      return;
    end
    if (unit.kind == UNIT_STOP) begin
      error("the link stopped");
      return;
    end
    framing.check(unit);
    while (framing.errors.size() > 0)
      error(framing.errors.pop_front());
    for (int s = 0; s < framing.slot_count; s++) begin
      if (framing.slot_control[s]) begin
        if (framing.slot_value[s] == CODE_DI) begin
          in_island = 1'b1;
          island_chars = 0;
        end
        if (framing.slot_value[s] == CODE_SOL || framing.slot_value[s] == CODE_SOF)
          lines_seen++;
      end else if (in_island) begin
        island[16*island_chars +: 16] = framing.slot_value[s];
        island_chars++;
        if (island_chars == PACKET_CHARS) begin
          in_island = 1'b0;
          check_island();
          islands++;
        end
      end
    end
  endfunction

  always @(negedge frl_clk) begin
    frl_cycle++;
    decoder.step(frl_cycle, 1'b0, phy_lane_en, phy_data);
    while (decoder.errors.size() > 0)
      error(decoder.errors.pop_front());
    while (decoder.units.size() > 0)
      take_unit(decoder.units.pop_front());
  end

  // ---------------------------------------------------------------- sequence

  function automatic void report(string label);
    $display("%s: %0d reads (%0d settled), pix resets %0d, steps %0d/%0d/%0d (drops/short/long), short by two %0d",
             label, reads, settled_reads, pix_resets, steps[0], steps[1], steps[2], double_steps);
  endfunction

  initial begin
    int edges;
    int unsent;
    no_resets = $test$plusargs("no_resets");
    no_double = $test$plusargs("no_double");
    void'($value$plusargs("reset_edges_min=%d", reset_edges_min));

    // Release the resets and configure the link
    #20;
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    frl_rst_n = 1'b1;
    #100;
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_LINK, 32'h0);
    apb_write(ADDR_VIDEO, {26'h0, 2'(DEPTH_8), 2'b00, 2'(FORMAT_444)});
    apb_write(ADDR_WIDTH, 32'd16);
    apb_write(ADDR_PACE, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    $display("configured: 4:4:4 at 8 bits, width 16, link enabled");

    // Run the bursts with reads throughout
    // Every fourth burst has no reset, so that the counts also climb past 128.
    fork
      read_loop();
      begin
        for (int burst = 0; burst < BURSTS; burst++) begin
          fork
            send_video(PATTERNS);
            send_packets(PACKETS);
            if (!no_resets && burst % 4 != 1) begin
              #(1.0 * $urandom_range(1500, 100));
              edges = ($urandom_range(3) == 0) ? $urandom_range(60, 20) : $urandom_range(8, reset_edges_min);
              pulse_pix_reset(edges);
            end
          join
          repeat (QUIET)
            @(interval_closed);
          report($sformatf("burst %0d", burst));
        end
        stimulus_done = 1'b1;
      end
    join

    // Wait for the link to send the last packets
    repeat (40)
      @(interval_closed);

    // Require every part of the run to have taken place
    report("total");
    $display("events: %0d packets dropped, %0d short lines in %0d steps, %0d long lines, highest counts %0d/%0d/%0d",
             increments[0], increments[1], steps[1], increments[2], highest[0], highest[1], highest[2]);
    $display("patterns: %0d double, %0d single, %0d long, %0d full lines; packets: %0d good, %0d early, %0d unended",
             patterns_sent[LINE_DOUBLE], patterns_sent[LINE_SINGLE], patterns_sent[LINE_LONG],
             patterns_sent[LINE_FULL], packets_sent[PACKET_GOOD], packets_sent[PACKET_EARLY],
             packets_sent[PACKET_UNENDED]);
    $display("link: %0d lines, %0d islands, %0d packets cleared by a pix reset, %0d framing blocks checked",
             lines_seen, islands, packets_lost, framing.blocks_checked);
    $display("synchroniser of ERRORS: %0d bit captures inside the window, %0d taken late",
             dut.u_regs.u_errors_sync.window_bits, dut.u_regs.u_errors_sync.late_bits);
    unsent = 0;
    foreach (sent_epochs[i])
      if (sent_epochs[i] == pix_resets)
        unsent++;
    if (unsent > 0)
      error($sformatf("%0d packets sent after the last pix reset never reached the link", unsent));
    if (final_settled_reads == 0)
      error("no settled read after the last event");
    for (int f = 0; f < 3; f++)
      if (steps[f] == 0)
        error($sformatf("the %s count never rose", field_names[f]));
    if (!no_double && double_steps == 0)
      error("the short count never rose by two in one cycle");
    if (!no_resets && pix_resets == 0)
      error("no pix reset");
    if (dut.u_regs.u_errors_sync.late_bits == 0)
      error("the synchroniser model never took a bit late");
    if (lines_seen == 0 || islands == 0)
      error("no line or no island on the link");
    $display("failed reads: above %0d/%0d/%0d, below %0d/%0d/%0d, settled %0d/%0d/%0d, far from a pix reset %0d/%0d/%0d",
             above[0], above[1], above[2], below[0], below[1], below[2], unsettled[0], unsettled[1], unsettled[2],
             far[0], far[1], far[2]);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #500000;
    error("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
