// Error count crossing test
`timescale 1ns/1fs

module error_counts_tb;
  import frltx_model_pkg::*;

  // clock periods and the synchroniser model's capture window, in ns
  localparam realtime PIX_HALF = 0.84175;
  localparam realtime PIX_PERIOD = 2 * PIX_HALF;
  localparam realtime APB_PERIOD = 5.0;
  localparam realtime CAPTURE = 1.0;

  // Read window
  // The response register loads ERRORS on the rising edge before the access phase. Its value was captured
  // by the first synchroniser stage four apb_clk edges earlier, since the second stage, errors_gray_last_q
  // and errors_gray_held_q each add one edge. A bit that changed less than the capture window before that
  // edge may still be taken at its old value. A crossing register steps one pix_clk edge after its count,
  // or two edges after the short count rises by two, and it takes a pix reset's clear on the same edge as
  // the count. So a read must show a count that the reference held between 4 x 5 + 1 + 2 x 1.68 = 24.37 ns
  // and 20 ns before the response edge, however fast the count moves. A count passed over in a rise by two
  // counts as held at that edge. Where the capture window opened after a clear, the window starts at the
  // clear, and the read must then be zero or a later count. +capture_edges gives a shorter pipeline.
  int capture_edges = 4;
  localparam realtime LAG = 2 * PIX_PERIOD;

  // Zero window
  // The held register takes zero while the pix reset flag is low. The flag is the pin's own reset
  // synchroniser, which falls with the pin and rises on the second apb_clk edge after it, taken through two
  // more stages. So ERRORS may also read all zeros where the pin was low at some time from 25 ns to 15 ns
  // before the response edge.
  localparam realtime ZERO_FROM = 5 * APB_PERIOD;
  localparam realtime ZERO_TO = 3 * APB_PERIOD;

  // The lag above holds while no crossing register falls more than this many counts behind
  localparam int MOST_BEHIND = 2;

  // pix_clk edges kept for the windows
  localparam int HISTORY = 64;

  // apb_clk intervals counted as near a pix reset in the messages
  localparam int NEAR_RESET = 15;

  // stimulus
  localparam int BURSTS = 40;
  localparam int PATTERNS = 100;
  localparam int PACKETS = 100;
  localparam int QUIET = 20;
  localparam int STREAM_BEATS = 1500;
  localparam int STREAM_PARTS = 8;
  localparam int STREAM_RESETS = 6;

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

  int errors = 0;

  // Show the first 20 errors, and every error marked always_show
  function automatic void error(string text, bit always_show = 1'b0);
    errors++;
    if (errors <= 20 || always_show)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------- pix resets

  typedef struct {
    realtime fall;
    realtime rise;
  } pin_low_t;

  pin_low_t pin_lows [$];
  realtime  clears [$];
  realtime  last_pix_rise = -1.0e9;
  int       pix_resets = 0;
  int       aimed_resets = 0;

  always @(posedge pix_clk)
    last_pix_rise = $realtime;

  function automatic bit pin_low_between(realtime first, realtime last);
    foreach (pin_lows[i])
      if (pin_lows[i].fall < last && pin_lows[i].rise > first)
        return 1'b1;
    return 1'b0;
  endfunction

  // Find the last clear at or before a time
  function automatic realtime clear_before(realtime limit);
    realtime found;
    found = -1.0e9;
    foreach (clears[i])
      if (clears[i] <= limit && clears[i] > found)
        found = clears[i];
    return found;
  endfunction

  // ---------------------------------------------------------------- reference history

  realtime     edge_times [HISTORY] = '{default: -1.0e9};
  logic [23:0] edge_counts [HISTORY] = '{default: '0};
  bit          edge_clears [HISTORY] = '{default: 1'b0};
  int          newest = 0;

  // Crossing registers of the design in the ERRORS layout, to check the lag
  wire  [23:0] crossing_gray = {dut.u_regs.long_gray_q, dut.u_regs.short_gray_q, dut.u_regs.drops_gray_q};
  logic [7:0]  last_count [3] = '{default: '0};
  bit          lagged [3] = '{default: 1'b0};
  int          most_behind = 0;
  bit          started = 1'b0;

  function automatic logic [7:0] decode_gray(logic [7:0] gray);
    logic [7:0] count;
    count[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      count[i] = count[i+1] ^ gray[i];
    return count;
  endfunction

  // event counts
  longint steps [3] = '{default: 0};
  longint increments [3] = '{default: 0};
  longint wraps [3] = '{default: 0};
  longint double_steps = 0;

  // Record the reference after each rising pix_clk edge
  // The counts move on rising pix_clk edges, so a read of the reference on the falling edge is free of
  // races.
  always @(negedge pix_clk) begin
    realtime    edge_time;
    logic [7:0] count;
    logic [7:0] behind;
    bit         cleared;
    edge_time = $realtime - PIX_HALF;
    cleared = clears.size() > 0 && clears[$] > edge_time - 0.01 && clears[$] < edge_time + 0.01;
    newest = (newest + 1) % HISTORY;
    edge_times[newest] = edge_time;
    edge_counts[newest] = reference;
    edge_clears[newest] = cleared;

    // Count the steps and measure each crossing register's lag
    // A crossing register ahead of its count shows as far behind, which is just as wrong.
    for (int f = 0; f < 3; f++) begin
      count = reference[8*f +: 8];
      if (!cleared && count != last_count[f]) begin
        steps[f]++;
        increments[f] += 8'(count - last_count[f]);
        if (count < last_count[f])
          wraps[f]++;
        if (f == 1 && 8'(count - last_count[f]) == 8'd2)
          double_steps++;
      end
      behind = count - decode_gray(crossing_gray[8*f +: 8]);
      if (started && int'(behind) > most_behind)
        most_behind = int'(behind);
      if (started && int'(behind) > MOST_BEHIND && !lagged[f]) begin
        lagged[f] = 1'b1;
        error($sformatf("the %s crossing register is %0d counts behind the count", field_names[f], behind));
      end
      last_count[f] = count;
    end
  end

  // Tell whether the reference held a count at some time from start to finish
  function automatic bit held(int f, logic [7:0] value, realtime start, realtime finish);
    int         index;
    int         older;
    realtime    held_until;
    logic [7:0] count;
    logic [7:0] earlier;
    held_until = 1.0e18;
    for (int n = 0; n < HISTORY - 1; n++) begin
      if (held_until <= start)
        return 1'b0;
      index = (newest - n + HISTORY) % HISTORY;
      older = (index - 1 + HISTORY) % HISTORY;
      count = edge_counts[index][8*f +: 8];
      earlier = edge_counts[older][8*f +: 8];
      if (edge_times[index] <= finish) begin
        if (count == value)
          return 1'b1;
        if (!edge_clears[index] && 8'(count - earlier) == 8'd2 && 8'(count - 8'd1) == value &&
            edge_times[index] >= start)
          return 1'b1;
      end
      held_until = edge_times[index];
    end
    error("the reference history is too short for the window");
    return 1'b0;
  endfunction

  // List the counts held from start to finish, for the messages
  function automatic string held_list(int f, realtime start, realtime finish);
    string      text;
    realtime    held_until;
    int         index;
    logic [7:0] count;
    logic [7:0] listed;
    text = "";
    held_until = 1.0e18;
    for (int n = 0; n < HISTORY - 1 && held_until > start; n++) begin
      index = (newest - n + HISTORY) % HISTORY;
      count = edge_counts[index][8*f +: 8];
      if (edge_times[index] <= finish && (text == "" || count != listed)) begin
        text = (text == "") ? $sformatf("%0d", count) : $sformatf("%0d %s", count, text);
        listed = count;
      end
      held_until = edge_times[index];
    end
    return text;
  endfunction

  // ---------------------------------------------------------------- synchroniser model counts

`ifdef SYNC_MODEL
  string errors_sync = "";
  string flag_sync = "";

  // Find a synchroniser by the end of its hierarchical name
  function automatic string find_sync(string suffix);
    foreach (metastable_sync_pkg::late_bits[name])
      if (name.len() >= suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
        return name;
    return "";
  endfunction

  function automatic bit split_at(realtime edge_time);
    realtime split;
    split = metastable_sync_pkg::last_split[errors_sync];
    return split > edge_time - 0.01 && split < edge_time + 0.01;
  endfunction
`else
  function automatic bit split_at(realtime edge_time);
    return 1'b0;
  endfunction
`endif

  // ---------------------------------------------------------------- intervals

  // Close an interval on every apb_clk falling edge
  longint tick = 0;
  longint last_response_tick = 0;
  event   interval_closed;

  always @(negedge apb_clk) begin
    tick++;
    -> interval_closed;
  end

  // ---------------------------------------------------------------- register reads

  longint     reads = 0;
  longint     steady_reads = 0;
  longint     final_steady_reads = 0;
  longint     zero_reads = 0;
  longint     clear_reads = 0;
  longint     split_reads = 0;
  longint     failed_split_reads = 0;
  longint     failed_clear_reads = 0;
  longint     outside [3] = '{default: 0};
  longint     far = 0;
  bit         stimulus_done = 1'b0;
  bit         reads_done = 1'b0;
  int         idle_min = 0;
  int         idle_max = 0;
  logic [31:0] last_read = '0;

  // Check one ERRORS read against the windows
  function automatic void check_read(logic [31:0] data);
    realtime    response;
    realtime    capture_edge;
    realtime    oldest;
    realtime    start;
    realtime    cleared;
    logic [7:0] value;
    bit         zero_allowed;
    bit         near_reset;
    bit         steady;
    bit         failed;
    bit         zeroed;
    bit         stale;
    bit         before_clear;
    string      where;
    string      from_clear;
    string      what;
    reads++;
    response = $realtime - APB_PERIOD / 2;
    capture_edge = response - capture_edges * APB_PERIOD;
    oldest = capture_edge - CAPTURE - LAG;
    cleared = clear_before(capture_edge - CAPTURE);
    zero_allowed = data[23:0] == '0 && pin_low_between(response - ZERO_FROM, response - ZERO_TO);
    near_reset = pin_low_between(response - NEAR_RESET * APB_PERIOD, response);
    where = "";
    if (near_reset)
      where = ", near a pix reset";
    steady = 1'b1;
    failed = 1'b0;
    zeroed = 1'b0;
    stale = 1'b0;
    if (data[31:24] != 8'h0)
      error($sformatf("read %0d: ERRORS bits 31:24 are %02h", reads, data[31:24]));

    for (int f = 0; f < 3; f++) begin
      value = data[8*f +: 8];
      start = (cleared > oldest) ? cleared : oldest;
      if (held_list(f, oldest, capture_edge) != $sformatf("%0d", value))
        steady = 1'b0;
      if (held(f, value, start, capture_edge))
        continue;
      if (zero_allowed) begin
        zeroed = 1'b1;
        continue;
      end
      failed = 1'b1;
      far += !near_reset;
      outside[f]++;

      // Tell a count held before the clear, which only the rule for reads after a clear fails
      // These are shown past the limit, since a bad run can give a few of them among hundreds of others.
      before_clear = start > oldest && held(f, value, oldest, start);
      stale |= before_clear;
      from_clear = "";
      if (start > oldest)
        from_clear = ", the pix reset's clear,";
      what = "";
      if (before_clear)
        what = ", a count from before the clear";
      error($sformatf("read %0d: %s read as %0d, not held from %0.3f%s to %0.3f ns (held %s)%s%s", reads,
                      field_names[f], value, start, from_clear, capture_edge, held_list(f, start, capture_edge),
                      what, where), before_clear);
    end

    zero_reads += zeroed;
    failed_clear_reads += stale;
    clear_reads += cleared > oldest;
    if (split_at(capture_edge)) begin
      split_reads++;
      failed_split_reads += failed;
    end
    if (steady) begin
      steady_reads++;
      if (stimulus_done)
        final_steady_reads++;
    end
    last_read = data;
  endfunction

  // Read ERRORS until the stimulus has ended and the count has been still for four reads
  // The read data is sampled at the falling edge that opens the access phase, and it holds until the
  // transfer completes at the next rising edge.
  task automatic read_loop();
    int idle;
    while (!(stimulus_done && final_steady_reads >= 4)) begin
      @(interval_closed);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_ERRORS;
      @(interval_closed);
      apb_penable = 1'b1;
      last_response_tick = tick;
      if (!apb_pready || apb_pslverr)
        error($sformatf("ERRORS read answered with pready %b and pslverr %b", apb_pready, apb_pslverr));
      else
        check_read(apb_prdata);
      idle = $urandom_range(idle_max, idle_min);
      if (idle > 0) begin
        @(interval_closed);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (idle - 1)
          @(interval_closed);
      end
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

  // ---------------------------------------------------------------- pix reset pulses

  // Pulse pix_rst_n over a number of pix_clk rising edges
  // The pin never moves within 10 ps of a pix_clk edge, so that the bench and the design agree on the
  // edge that clears the counts. An aimed pulse falls inside the capture window of an apb_clk edge whose
  // capture a read will show, just before a pix_clk edge in that window, so that the flag and the cleared
  // bits can both resolve late on that edge. The aim holds only while reads run back to back.
  task automatic pulse_pix_reset(int edges, bit aimed);
    realtime target;
    realtime pix_edge;
    realtime fall;
    bit      found;
    pin_low_t low;
    if (aimed) begin
      found = 1'b0;
      while (!found) begin
        @(posedge apb_clk);
        target = $realtime + APB_PERIOD;
        pix_edge = last_pix_rise;
        while (pix_edge <= target - CAPTURE)
          pix_edge += PIX_PERIOD;
        found = (tick + 2 + capture_edges - last_response_tick) % 2 == 0 &&
                pix_edge > target - CAPTURE + 0.1 && pix_edge < target - 0.05;
      end
      fall = target - CAPTURE + 0.02 + (pix_edge - target + CAPTURE - 0.04) * $urandom_range(1000) / 1000.0;
      #(fall - $realtime);
      aimed_resets++;
    end
    else begin
      @(posedge pix_clk);
      #(0.001 * $urandom_range(1673, 10));
    end
    pix_rst_n = 1'b0;
    low.fall = $realtime;
    low.rise = 1.0e18;
    pin_lows.push_back(low);
    pix_resets++;
    @(posedge pix_clk);
    clears.push_back($realtime);
    repeat (edges - 1)
      @(posedge pix_clk);
    #(0.001 * $urandom_range(1673, 10));
    pix_rst_n = 1'b1;
    pin_lows[$].rise = $realtime;
  endtask

  // Hold the pin low over two to eight edges, or 20 to 60 edges for one pulse in four
  function automatic int reset_edges();
    return ($urandom_range(3) == 0) ? $urandom_range(60, 20) : $urandom_range(8, 2);
  endfunction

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

  task automatic send_video(int count);
    line_kind_t kind;
    repeat (count) begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4: kind = LINE_DOUBLE;
        5: kind = LINE_SINGLE;
        6, 7, 8: kind = LINE_LONG;
        default: kind = LINE_FULL;
      endcase
      send_pattern(kind);
    end
  endtask

  // ---------------------------------------------------------------- packets

  typedef enum int {PACKET_GOOD, PACKET_EARLY, PACKET_UNENDED} packet_kind_t;

  logic [255:0] sent_packets [$];
  int           sent_epochs [$];
  longint       packets_sent [3] = '{default: 0};
  longint       stream_beats = 0;
  bit           stream_stop = 1'b0;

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
      send_packet(kind);
    end
  endtask

  // Offer one-beat packets back to back, each with pkt_tlast, until a number is taken or stream_stop is set
  // Each beat taken is dropped, so the drop count moves on every pix_clk edge while pkt_tready is high.
  task automatic send_stream(int limit);
    @(negedge pix_clk);
    pkt_tlast = 1'b1;
    pkt_tvalid = 1'b1;
    while (!stream_stop && (limit == 0 || stream_beats < limit)) begin
      pkt_tdata = {$urandom, $urandom};
      stream_beats += pkt_tready;
      @(negedge pix_clk);
    end
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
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

  // ---------------------------------------------------------------- cases

  function automatic void report(string label);
    $display("%s: %0d reads (%0d steady), pix resets %0d (%0d aimed), steps %0d/%0d/%0d (drops/short/long), short by two %0d",
             label, reads, steady_reads, pix_resets, aimed_resets, steps[0], steps[1], steps[2], double_steps);
  endfunction

  // Bursts of lines and packets, with pix resets in three bursts of four
  task automatic run_bursts();
    for (int burst = 0; burst < BURSTS; burst++) begin
      fork
        send_video(PATTERNS);
        send_packets(PACKETS);
        if (burst % 4 != 1)
          for (int pulse = 0; pulse < 3; pulse++) begin
            #(1.0 * $urandom_range(1500, 100));
            pulse_pix_reset(reset_edges(), pulse != 1);
          end
      join
      repeat (QUIET)
        @(interval_closed);
      report($sformatf("part %0d", burst));
    end
  endtask

  // One stream of packets that are all dropped, and reads every 4 to 12 apb_clk cycles
  task automatic run_stream();
    send_stream(STREAM_BEATS);
    repeat (QUIET)
      @(interval_closed);
    report("part 0");
  endtask

  // Streams with pix resets at random and aimed phases
  task automatic run_stream_resets();
    for (int part = 0; part < STREAM_PARTS; part++) begin
      stream_stop = 1'b0;
      fork
        send_stream(0);
        begin
          for (int pulse = 0; pulse < STREAM_RESETS; pulse++) begin
            #(1.0 * $urandom_range(1200, 300));
            pulse_pix_reset(reset_edges(), pulse % 2 == 0);
          end
          #300;
          stream_stop = 1'b1;
        end
      join
      repeat (QUIET)
        @(interval_closed);
      report($sformatf("part %0d", part));
    end
  endtask

  // ---------------------------------------------------------------- sequence

  // Report the run and require every part of it to have taken place
  function automatic void conclude(string test_case);
    int unsent;
    report("total");
    $display("events: %0d packets dropped, %0d short lines in %0d steps, %0d long lines, counts wrapped %0d/%0d/%0d times",
             increments[0], increments[1], steps[1], increments[2], wraps[0], wraps[1], wraps[2]);
    $display("patterns: %0d double, %0d single, %0d long, %0d full lines; packets: %0d good, %0d early, %0d unended, %0d streamed",
             patterns_sent[LINE_DOUBLE], patterns_sent[LINE_SINGLE], patterns_sent[LINE_LONG],
             patterns_sent[LINE_FULL], packets_sent[PACKET_GOOD], packets_sent[PACKET_EARLY],
             packets_sent[PACKET_UNENDED], stream_beats);
    $display("link: %0d lines, %0d islands, %0d packets cleared by a pix reset, %0d framing blocks checked",
             lines_seen, islands, packets_lost, framing.blocks_checked);
`ifdef SYNC_MODEL
    $display("synchroniser of ERRORS: %0d bit captures inside a window of %0.2f ns, %0d taken late, %0d captures split a count",
             metastable_sync_pkg::window_bits[errors_sync], metastable_sync_pkg::window,
             metastable_sync_pkg::late_bits[errors_sync], metastable_sync_pkg::split_captures[errors_sync]);
    if (flag_sync == "")
      $display("synchroniser of the pix reset flag: none");
    else
      $display("synchroniser of the pix reset flag: %0d captures inside the window, %0d taken late",
               metastable_sync_pkg::window_bits[flag_sync], metastable_sync_pkg::late_bits[flag_sync]);
`else
    $display("synchronisers: RTL");
`endif
    $display("windows: %0d steady reads, %0d from a clear, %0d of a split capture, %0d zeroed ahead of the count by the pix reset flag, a crossing register at most %0d behind its count",
             steady_reads, clear_reads, split_reads, zero_reads, most_behind);

    if (final_steady_reads == 0)
      error("no steady read after the last event");
    if (framing.blocks_checked == 0)
      error("no framing block on the link");
    if (test_case == "stream") begin
      $display("stream: %0d beats taken, %0d packets dropped, last read %08h", stream_beats, increments[0],
               last_read);
      if (stream_beats != STREAM_BEATS || increments[0] != STREAM_BEATS)
        error($sformatf("the stream dropped %0d packets, not %0d", increments[0], STREAM_BEATS));
      if (last_read != 32'(STREAM_BEATS % 256))
        error($sformatf("the last read is %08h, not %08h", last_read, 32'(STREAM_BEATS % 256)));
      if (wraps[0] == 0)
        error("the drop count never wrapped");
    end
    else begin
      if (pix_resets == 0 || aimed_resets == 0)
        error("no pix reset or no aimed pix reset");
      if (steps[0] == 0)
        error("the packets dropped count never rose");
`ifdef SYNC_MODEL
      if (metastable_sync_pkg::split_captures[errors_sync] == 0)
        error("the synchroniser model never split a count");
      if (split_reads == 0)
        error("no read showed the capture of a split count");
      if (flag_sync == "" || metastable_sync_pkg::late_bits[flag_sync] == 0)
        error("the pix reset flag was never taken late");
`endif
    end
    if (test_case == "bursts") begin
      unsent = 0;
      foreach (sent_epochs[i])
        if (sent_epochs[i] == pix_resets)
          unsent++;
      if (unsent > 0)
        error($sformatf("%0d packets sent after the last pix reset never reached the link", unsent));
      for (int f = 1; f < 3; f++)
        if (steps[f] == 0)
          error($sformatf("the %s count never rose", field_names[f]));
      if (double_steps == 0)
        error("the short count never rose by two in one cycle");
      if (lines_seen == 0 || islands == 0)
        error("no line or no island on the link");
    end

    $display("failed reads: outside the window %0d/%0d/%0d, far from a pix reset %0d, of a split capture %0d, of a count before a clear %0d",
             outside[0], outside[1], outside[2], far, failed_split_reads, failed_clear_reads);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

  initial begin
    string test_case;
    int    width;
    test_case = "bursts";
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("capture_edges=%d", capture_edges));
    if (test_case != "bursts" && test_case != "stream" && test_case != "stream_resets") begin
      error($sformatf("unknown case %s", test_case));
      $display("BENCH FAIL");
      $finish;
    end
    if (test_case == "stream") begin
      idle_min = 2;
      idle_max = 10;
    end
    width = (test_case == "bursts") ? 16 : 8;

    // Release the resets and configure the link
    #20;
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    frl_rst_n = 1'b1;
    #100;
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_LINK, 32'h0);
    apb_write(ADDR_VIDEO, {26'h0, 2'(DEPTH_8), 2'b00, 2'(FORMAT_444)});
    apb_write(ADDR_WIDTH, width);
    apb_write(ADDR_PACE, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    $display("configured: 4:4:4 at 8 bits, width %0d, link enabled", width);
    $display("case: %s, capture %0d apb_clk edges before the response, reads every %0d to %0d apb_clk cycles",
             test_case, capture_edges, idle_min + 2, idle_max + 2);
`ifdef SYNC_MODEL
    errors_sync = find_sync(".u_regs.u_errors_sync");
    flag_sync = find_sync(".u_regs.u_errors_open_sync");
    if (errors_sync == "")
      error("no synchroniser model in u_regs.u_errors_sync");
`endif
    started = 1'b1;

    // Run the case with reads throughout
    if (test_case == "bursts")
      run_bursts();
    else if (test_case == "stream")
      run_stream();
    else
      run_stream_resets();
    stimulus_done = 1'b1;
    wait (reads_done);

    // Wait for the link to send the last packets
    repeat (40)
      @(interval_closed);

    conclude(test_case);
    $finish;
  end

  // Read from the end of the configuration
  initial begin
    wait (started);
    read_loop();
    reads_done = 1'b1;
  end

  // Stop a hung run
  initial begin
    #500000;
    error("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
