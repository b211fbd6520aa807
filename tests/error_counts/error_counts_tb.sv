// Error count crossing test
`timescale 1ns/1fs

module error_counts_tb;
  import frltx_model_pkg::*;

  // Windows, in apb_clk intervals between falling edges
  // A read in interval k returns the held register as the rising edge in interval k-1 left it. There it
  // took the second synchroniser stage, the first stage's capture at the edge in interval k-3, if that
  // agreed with errors_gray_last_q, the capture at the edge in interval k-4, and otherwise kept the value
  // of an older agreeing pair. A read therefore shows the capture of interval k-j, for j from 3 up to the
  // first interval whose capture must agree with the one before. The bench marks such an interval steady
  // where its model of the crossing registers did not move from 1 ns (the capture window) before the
  // earlier edge to the later edge. A capture is a count the crossing registers held in its own interval,
  // never above the reference, so a read may not exceed the most the reference held from that steady
  // interval to interval k. The window keeps the read's own interval and the two before it, which no read
  // can show, so that a faster crossing also passes.
  // While the count is still, the window is the four intervals k-3 to k. A pix reset that clears the
  // count from 1 ns before the edge in interval k-4 up to the edge in interval k-3 can leave the old count
  // in ERRORS, and the window then reaches interval k-4, where the old count stands. A count that moves at
  // every rising edge keeps its captures from agreeing, and ERRORS keeps an older value until the count
  // stops, so the window reaches back that far, up to the history kept. The longest window is reported.
  parameter int READ_DELAY = 3;

  // A read six intervals after the last change of the reference or the last pix reset must equal it.
  // The crossing registers catch up within two pix_clk cycles (3.4 ns) of a change late in interval k-6,
  // before the capture window of the edge in interval k-4 opens, 6.5 ns after that interval ends. A change
  // late in interval k-5 can still step them inside that window, and the read then shows an older count.
  // The bench reports how far the crossing registers fell behind.
  parameter int SETTLE = 6;

  // A read below the previous one needs a pix reset that cleared the crossing registers after the
  // earliest capture the previous read could show, less the capture window, and before the read. It may
  // then show no more than the count held after that clear. A capture that mixes old and cleared bits
  // decodes to some other count, which fails this rule or the window above unless the reference held it.

  // intervals kept for the windows
  parameter int HISTORY = 64;

  // intervals counted as near a pix reset in the messages
  localparam int NEAR_RESET = 15;

  // clock periods and the synchroniser model's capture window, in ns
  localparam realtime PIX_HALF = 0.84175;
  localparam realtime APB_PERIOD = 5.0;
  localparam realtime CAPTURE = 1.0;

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

  always #(PIX_HALF) pix_clk = !pix_clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;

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
  int resets_per_burst = 3;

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

  // Model of the crossing registers
  // They step one count a pix_clk cycle towards the reference and are cleared with it by the pix reset.
  // The bench takes from the model only the times at which they move and are cleared.
  logic [7:0] crossing [3] = '{default: '0};
  logic [7:0] last_count [3] = '{default: '0};
  realtime    moves [3][4] = '{default: '{default: -1.0e9}};
  int         move_slot [3] = '{default: 0};
  realtime    drop_time [3] = '{default: -1.0e9};
  logic [7:0] after_drop [3] = '{default: '0};
  int         most_behind = 0;
  bit         started = 1'b0;

  function automatic void note_move(int f, realtime edge_time);
    moves[f][move_slot[f]] = edge_time;
    move_slot[f] = (move_slot[f] + 1) % 4;
  endfunction

  // Step the model for the rising pix_clk edge just passed
  function automatic void step_crossing();
    realtime    edge_time;
    logic [7:0] count;
    edge_time = $realtime - PIX_HALF;
    for (int f = 0; f < 3; f++) begin
      count = reference[8*f +: 8];
      if (count < last_count[f]) begin
        if (crossing[f] != 0) begin
          crossing[f] = '0;
          note_move(f, edge_time);
          drop_time[f] = edge_time;
          after_drop[f] = count;
        end
      end
      else if (crossing[f] != last_count[f]) begin
        crossing[f]++;
        note_move(f, edge_time);
      end
      if (started && int'(count) - int'(crossing[f]) > most_behind)
        most_behind = int'(count) - int'(crossing[f]);
      last_count[f] = count;
    end
  endfunction

  // Tell whether the captures at an edge and at the edge before must agree
  // The last four moves always include the latest one up to the edge, since at most two follow it.
  function automatic bit steady_at(int f, realtime edge_time);
    for (int i = 0; i < 4; i++)
      if (moves[f][i] > edge_time - APB_PERIOD - CAPTURE && moves[f][i] <= edge_time)
        return 1'b0;
    return 1'b1;
  endfunction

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
      if (drop_time[f] >= 0.0 && new_count > after_drop[f])
        after_drop[f] = new_count;
    end
    current = reference;
  endfunction

  always @(negedge pix_clk) begin
    step_crossing();
    note_reference();
  end

  // Close an interval on every apb_clk falling edge
  // Each interval keeps the time of its rising apb_clk edge, the most each count held, whether the
  // captures at that edge and the edge before must agree, and any clear of the crossing registers.
  longint      tick = 0;
  realtime     edge_times [HISTORY] = '{default: -1.0e9};
  logic [7:0]  peaks [HISTORY][3] = '{default: '{default: '0}};
  bit          steady [HISTORY][3] = '{default: '{default: 1'b1}};
  realtime     drop_times [HISTORY][3] = '{default: '{default: -1.0e9}};
  logic [7:0]  after_drops [HISTORY][3] = '{default: '{default: '0}};
  longint      last_reset_tick = 0;
  longint      last_change_tick = 0;
  event        interval_closed;

  always @(negedge apb_clk) begin
    int      slot;
    realtime edge_time;
    note_reference();
    tick++;
    slot = int'(tick % HISTORY);
    edge_time = $realtime - APB_PERIOD / 2;
    edge_times[slot] = edge_time;
    for (int f = 0; f < 3; f++) begin
      peaks[slot][f] = peak[f];
      steady[slot][f] = steady_at(f, edge_time);
      drop_times[slot][f] = drop_time[f];
      after_drops[slot][f] = after_drop[f];
      peak[f] = current[8*f +: 8];
      drop_time[f] = -1.0e9;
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
  logic [7:0]  last_value [3];
  longint      last_oldest [3];
  longint      longest_wait [3] = '{default: 0};
  longint      long_windows [3] = '{default: 0};

  function automatic int slot_of(longint interval);
    return int'(interval % HISTORY);
  endfunction

  // Find the oldest interval whose capture a read can show
  // The search stops three short of the history, so that the next read still finds this read's oldest.
  function automatic longint oldest_capture(int f);
    for (int j = READ_DELAY; j <= HISTORY - 3; j++)
      if (tick - j <= 0 || steady[slot_of(tick - j)][f])
        return tick - j;
    error($sformatf("read %0d: the %s captures agreed at no edge from %0d to %0d intervals back", reads,
                    field_names[f], READ_DELAY, HISTORY - 3));
    return tick - (HISTORY - 3);
  endfunction

  function automatic logic [7:0] window_peak(int f, longint oldest);
    logic [7:0] value;
    value = '0;
    for (longint m = oldest; m <= tick; m++)
      if (peaks[slot_of(m)][f] > value)
        value = peaks[slot_of(m)][f];
    return value;
  endfunction

  // Find the most a count held after a clear between the previous read's captures and this read's
  // Sets cleared only where the crossing registers were cleared in that time.
  function automatic logic [7:0] peak_after_clear(int f, longint previous_oldest, output bit cleared);
    logic [7:0] value;
    realtime    earliest;
    realtime    latest;
    value = '0;
    cleared = 1'b0;
    earliest = edge_times[slot_of(previous_oldest)] - CAPTURE;
    latest = edge_times[slot_of(tick)];
    for (longint m = previous_oldest; m <= tick; m++) begin
      if (cleared) begin
        if (peaks[slot_of(m)][f] > value)
          value = peaks[slot_of(m)][f];
      end
      else if (drop_times[slot_of(m)][f] > earliest && drop_times[slot_of(m)][f] <= latest) begin
        cleared = 1'b1;
        value = after_drops[slot_of(m)][f];
      end
    end
    return value;
  endfunction

  // Check one ERRORS read against the three rules
  function automatic void check_read(logic [31:0] data);
    logic [7:0] value;
    logic [7:0] limit;
    logic [7:0] after_clear;
    longint     oldest;
    string      where;
    bit         settled;
    bit         near_reset;
    bit         cleared;
    reads++;
    near_reset = tick - last_reset_tick < NEAR_RESET;
    where = near_reset ? ", near a pix reset" : "";
    settled = tick - last_change_tick >= SETTLE;
    if (data[31:24] != 8'h0)
      error($sformatf("read %0d: ERRORS bits 31:24 are %02h", reads, data[31:24]));
    for (int f = 0; f < 3; f++) begin
      value = data[8*f +: 8];
      oldest = oldest_capture(f);
      if (tick - oldest > longest_wait[f])
        longest_wait[f] = tick - oldest;
      if (tick - oldest > READ_DELAY + 1)
        long_windows[f]++;
      limit = window_peak(f, oldest);
      if (value > limit) begin
        above[f]++;
        far[f] += !near_reset;
        error($sformatf("read %0d: %s read as %0d, above %0d, the most the count held in the last %0d intervals%s",
                        reads, field_names[f], value, limit, tick - oldest + 1, where));
      end
      if (have_last && value < last_value[f]) begin
        after_clear = peak_after_clear(f, last_oldest[f], cleared);
        if (!cleared) begin
          below[f]++;
          far[f] += !near_reset;
          error($sformatf("read %0d: %s read as %0d, below the previous read %0d, with no pix reset between%s",
                          reads, field_names[f], value, last_value[f], where));
        end
        else if (value > after_clear) begin
          below[f]++;
          far[f] += !near_reset;
          error($sformatf("read %0d: %s read as %0d, below the previous read %0d and above %0d, the most after the pix reset%s",
                          reads, field_names[f], value, last_value[f], after_clear, where));
        end
      end
      if (settled && value != current[8*f +: 8]) begin
        unsettled[f]++;
        error($sformatf("read %0d: %s read as %0d, %0d intervals after the last change of the count %0d", reads,
                        field_names[f], value, tick - last_change_tick, current[8*f +: 8]));
      end
      last_value[f] = value;
      last_oldest[f] = oldest;
    end
    if (settled) begin
      settled_reads++;
      if (stimulus_done)
        final_settled_reads++;
    end
    have_last = 1'b1;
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
    void'($value$plusargs("resets_per_burst=%d", resets_per_burst));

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
    started = 1'b1;

    // Run the bursts with reads throughout
    // Every fourth burst has no reset, so that the counts also climb past 128, and the others have several
    // for the clears that the held register must filter.
    fork
      read_loop();
      begin
        for (int burst = 0; burst < BURSTS; burst++) begin
          fork
            send_video(PATTERNS);
            send_packets(PACKETS);
            if (!no_resets && burst % 4 != 1)
              repeat (resets_per_burst) begin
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
    $display("synchroniser of ERRORS: %0d bit captures inside the window, %0d taken late, %0d captures split a count",
             dut.u_regs.u_errors_sync.window_bits, dut.u_regs.u_errors_sync.late_bits,
             dut.u_regs.u_errors_sync.split_captures);
    $display("windows: longest %0d/%0d/%0d intervals, %0d/%0d/%0d reads past %0d, crossing registers at most %0d counts behind",
             longest_wait[0] + 1, longest_wait[1] + 1, longest_wait[2] + 1, long_windows[0], long_windows[1],
             long_windows[2], READ_DELAY + 2, most_behind);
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
    if (dut.u_regs.u_errors_sync.split_captures == 0)
      error("the synchroniser model never split a count");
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
