// Packet buffer read enable test

`timescale 1ns/1ps

module read_enable_tb;

  localparam int PACKET_CHARS = 16;
  // Request styles of an island
  // A mapper island registers its requests and opens with a count of zero, as cb_mapper does. A
  // contract island requests in the cycle that pkt_ready is seen, opens with a count and drops
  // rd_valid between counts. The interface allows both, and only the second shows a first read that
  // comes a cycle late.
  localparam int MAPPER = 0;
  localparam int CONTRACT = 1;
  localparam int MIXED = 2;

  // clocks
  logic frl_clk = 1'b0;
  logic pix_clk = 1'b0;

  always #0.5 frl_clk = ~frl_clk;
  always #0.84175 pix_clk = ~pix_clk;

  // resets, synchronised as in the block
  logic frl_rst_pin = 1'b0;
  logic pix_rst_pin = 1'b0;
  logic frl_rst_n;
  logic pix_rst_n;

  reset_sync u_rst_frl (.clk(frl_clk), .rst_n_in(frl_rst_pin), .test_mode(1'b0), .rst_n_out(frl_rst_n));
  reset_sync u_rst_pix (.clk(pix_clk), .rst_n_in(pix_rst_pin), .test_mode(1'b0), .rst_n_out(pix_rst_n));

  // writer
  logic        ingress_cfg_valid = 1'b0;
  logic [63:0] pkt_tdata = '0;
  logic        pkt_tvalid = 1'b0;
  logic        pkt_tlast = 1'b0;
  logic        pkt_tready;
  logic        wr_valid;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [7:0]  wr_committed;
  logic [7:0]  rd_released;
  logic [7:0]  packets_dropped;
  logic        pix_flush;

  pkt_ingress u_ingress (
    .clk(pix_clk), .rst_n(pix_rst_n), .cfg_valid(ingress_cfg_valid), .flush(pix_flush),
    .pkt_tdata(pkt_tdata), .pkt_tvalid(pkt_tvalid), .pkt_tready(pkt_tready), .pkt_tlast(pkt_tlast),
    .wr_valid(wr_valid), .wr_addr(wr_addr), .wr_data(wr_data), .wr_committed(wr_committed),
    .rd_released(rd_released), .packets_dropped(packets_dropped));

  // reader
  logic        rd_valid = 1'b0;
  logic [2:0]  rd_count = '0;
  logic [1:0]  rd_shift = '0;
  logic        hold_ack = 1'b0;
  logic        link_off = 1'b1;
  logic        pkt_ready;
  logic [63:0] rd_chars;
  logic        frl_flush;
  logic        flush_busy;

  packet_buffer dut (
    .pix_clk(pix_clk), .pix_rst_n(pix_rst_n), .pix_flush(pix_flush), .wr_valid(wr_valid),
    .wr_addr(wr_addr), .wr_data(wr_data), .wr_committed(wr_committed), .rd_released(rd_released),
    .frl_clk(frl_clk), .frl_rst_n(frl_rst_n), .frl_flush(frl_flush), .pkt_ready(pkt_ready),
    .rd_valid(rd_valid), .rd_count(rd_count), .rd_shift(rd_shift), .rd_chars(rd_chars));

  // Run the block's own flush handshake
  // The line buffer holds both handshakes. Its data ports stay idle, and hold_ack is the reader's
  // island flag, as the mapper drives it.
  line_buffer u_flush (
    .pix_clk(pix_clk), .pix_rst_n(pix_rst_n), .wr_valid(1'b0), .wr_data('0), .wr_ready(),
    .desc_valid(1'b0), .desc_sof(1'b0), .desc_len('0), .desc_ready(), .pix_flush(pix_flush),
    .frl_clk(frl_clk), .frl_rst_n(frl_rst_n), .rd_en(1'b0), .rd_col0('0), .rd_col1('0),
    .rd_data0(), .rd_data1(), .wr_words(), .rd_words('0), .rd_desc_valid(), .rd_desc_sof(),
    .rd_desc_len(), .rd_desc_pop(1'b0), .frl_link_off(link_off), .frl_hold_ack(hold_ack),
    .frl_flush(frl_flush), .flush_busy(flush_busy));

  // random numbers, one generator per clock
  logic [31:0] frl_seed = 32'h1;
  logic [31:0] pix_seed = 32'h2;

  function automatic int frl_random(int range);
    frl_seed ^= frl_seed << 13;
    frl_seed ^= frl_seed >> 17;
    frl_seed ^= frl_seed << 5;
    return int'(frl_seed % 32'(range));
  endfunction

  function automatic int pix_random(int range);
    pix_seed ^= pix_seed << 13;
    pix_seed ^= pix_seed >> 17;
    pix_seed ^= pix_seed << 5;
    return int'(pix_seed % 32'(range));
  endfunction

  // test controls
  string phase = "power-up";
  int    style = MAPPER;
  bit    reader_enable = 1'b0;
  int    pause_max = 0;
  int    pause_zero_percent = 50;
  int    idle_percent = 10;
  int    hold_island = -1;
  bit    hold_release = 1'b0;
  bit    link_disable = 1'b0;
  bit    source_enable = 1'b0;
  int    source_packets = -1;
  int    source_stall_beat = -1;
  int    source_gap_percent = 10;

  // ---------------------------------------------------------------- writer side

  int          beat = 0;
  bit          presenting = 1'b0;
  bit          will_accept = 1'b0;
  int unsigned serial = 0;
  int          pix_cfg_wait = 0;

  function automatic logic [63:0] beat_data(int unsigned number);
    logic [63:0] data;
    for (int c = 0; c < 4; c++) begin
      data[16*c +: 16] = {number[13:0], 2'(c)};
    end
    return data;
  endfunction

  // Present packets of four beats to the ingress
  always @(negedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_cfg_wait = 10;
    end else if (pix_cfg_wait > 0) begin
      pix_cfg_wait--;
    end
    ingress_cfg_valid = pix_rst_n && pix_cfg_wait == 0;

    if (!pix_rst_n || pix_flush) begin
      presenting  = 1'b0;
      will_accept = 1'b0;
      beat        = 0;
    end else begin
      if (will_accept) begin
        presenting = 1'b0;
        beat++;
        if (beat == 4) begin
          beat = 0;
          if (source_packets > 0) begin
            source_packets--;
          end
        end
      end
      if (!presenting && source_enable && (beat != 0 || source_packets != 0) && beat != source_stall_beat
          && pix_random(100) >= source_gap_percent) begin
        presenting = 1'b1;
        serial++;
        pkt_tdata = beat_data(serial);
        pkt_tlast = beat == 3;
      end
      will_accept = presenting && pkt_tready;
    end
    pkt_tvalid = presenting;
  end

  // Mirror every write into the buffer
  logic [63:0] shadow [128];
  int          watch_word = -1;
  bit          watch_written = 1'b0;

  always @(posedge pix_clk) begin
    if (wr_valid === 1'b1) begin
      shadow[wr_addr] <= wr_data;
      if (int'(wr_addr) == watch_word) begin
        watch_written <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- reader side

  typedef struct packed {
    int unsigned cycle;
    logic [3:0]  lanes;
    logic [63:0] expected;
    logic [39:0] positions;
    int          island;
  } expectation_t;

  expectation_t expectations [$];

  // mapper registers and decision
  bit          running = 1'b0;
  bit          running_next = 1'b0;
  bit          in_island = 1'b0;
  bit          in_island_next = 1'b0;
  bit          pending_valid = 1'b0;
  logic [2:0]  pending_count = '0;
  logic [1:0]  pending_shift = '0;
  bit          island_contract = 1'b0;
  int          left = 0;
  int          pause = 0;
  int          frl_cfg_wait = 0;
  logic [9:0]  position = '0;
  bit          holding = 1'b0;
  bit          cleared = 1'b1;
  int          island_serial = 0;
  string       opening [int];

  // bookkeeping
  int unsigned frl_cycle = 0;
  int          island_index = 0;
  int          islands_done = 0;
  int          last_done_cycle = -10;
  int          idle_empty = 0;
  int          first_read_starts = 0;
  int          back_to_back_starts = 0;
  int          flush_high_link = 0;
  int          flush_high_pix = 0;
  int          flush_low_clears = 0;
  int          hold_reads = 0;
  bit          hold_commit_seen = 1'b0;
  logic [9:0]  hold_position = '0;
  int          reads_since_reset = 0;
  bit          first_use_pending = 1'b1;
  bit          power_up = 1'b1;
  bit [3:0]    shifts_used = '0;
  int unsigned phase_start = 0;
  int          requests = 0;
  int          counted_requests = 0;
  int          characters = 0;
  int          read_edges = 0;
  int          failures = 0;
  int          total_requests = 0;
  int          total_read_edges = 0;
  int          total_failures = 0;
  int          missed = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 3) begin
      $display("FAIL %s: %s", phase, message);
    end
  endtask

  // Compare the characters of the request two cycles back
  task automatic check_characters();
    expectation_t item;
    logic [15:0] got;
    logic [15:0] expected;
    while (expectations.size() > 0 && expectations[0].cycle == frl_cycle) begin
      item = expectations.pop_front();
      if (first_use_pending) begin
        first_use_pending = 1'b0;
        if (reads_since_reset == 0) begin
          fail($sformatf("cycle %0d: character used before any read since the reset", frl_cycle));
        end
        if (power_up) begin
          power_up = 1'b0;
          $display("REACHED first_use: first character after power-up used at cycle %0d, %0d read edges after the reset",
                   frl_cycle - phase_start, reads_since_reset);
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (item.lanes[lane]) begin
          got      = rd_chars[16*lane +: 16];
          expected = item.expected[16*lane +: 16];
          characters++;
          if (got !== expected || $isunknown(expected)) begin
            fail($sformatf("cycle %0d position %0d lane %0d expected %h got %h, island opened %s",
                           frl_cycle - phase_start, item.positions[10*lane +: 10], lane, expected, got,
                           opening[item.island]));
          end
        end
      end
    end
  endtask

  // Step the reader once per frl_clk cycle
  // The step runs just after the falling edge: the mapper's registers take the values decided in
  // the cycle before, and the decision of this cycle uses pkt_ready and frl_flush of this cycle.
  always @(negedge frl_clk) begin
    bit          flush;
    bit          slot;
    bit          start;
    bit          done;
    int          shift;
    int          slots;
    int          count;
    bit          request_valid;
    logic [2:0]  request_count;
    logic [1:0]  request_shift;
    expectation_t item;
    logic [9:0]  at;

    frl_cycle++;
    if (!frl_rst_n) begin
      frl_cfg_wait      = 12;
      running           = 1'b0;
      running_next      = 1'b0;
      in_island         = 1'b0;
      in_island_next    = 1'b0;
      pending_valid     = 1'b0;
      holding           = 1'b0;
      position          = '0;
      cleared           = 1'b1;
      reads_since_reset = 0;
      first_use_pending = 1'b1;
      expectations.delete();
      rd_valid = 1'b0;
      rd_count = '0;
      hold_ack = 1'b0;
      link_off = 1'b1;
    end else begin
      if (frl_cfg_wait > 0) begin
        frl_cfg_wait--;
      end
      if (dut.read_enable === 1'b1) begin
        read_edges++;
        reads_since_reset++;
        if (holding && !watch_written) begin
          hold_reads++;
        end
      end
      check_characters();

      // Load the mapper's registers
      running       = running_next;
      in_island     = in_island_next;
      request_valid = pending_valid;
      request_count = pending_count;
      request_shift = pending_shift;
      hold_ack      = in_island;
      link_off      = link_disable || frl_cfg_wait > 0;
      rd_valid      = request_valid;
      rd_count      = request_count;
      rd_shift      = request_shift;
      #0.05;
      flush = frl_flush === 1'b1;

      // Decide this cycle's quad
      shift = frl_random(4);
      slots = 1 + frl_random(4 - shift);
      slot  = running && frl_random(100) >= idle_percent;
      holding = in_island && island_index - 1 == hold_island && !hold_release && PACKET_CHARS - left >= 12;
      if (holding) begin
        slot = 1'b0;
        if (pkt_ready === 1'b1 && watch_written && !hold_commit_seen) begin
          hold_commit_seen = 1'b1;
          hold_position    = position;
        end
      end
      start = slot && !in_island && !flush && pkt_ready === 1'b1 && reader_enable && pause == 0;
      if (start) begin
        island_contract = style == CONTRACT || (style == MIXED && frl_random(2) == 1);
        if (island_contract && request_valid) begin
          start = 1'b0;
        end
      end
      count = 0;
      done  = 1'b0;
      if (start) begin
        island_index++;
        island_serial++;
        opening[island_serial] = "after a pause";
        if (idle_empty >= 10) begin
          first_read_starts++;
          opening[island_serial] = "on a packet committed into an empty buffer";
        end
        if (frl_cycle == last_done_cycle + 1) begin
          back_to_back_starts++;
          opening[island_serial] = "back to back";
        end
        if (cleared) begin
          opening[island_serial] = {opening[island_serial], ", first since a reset or flush"};
        end
        cleared = 1'b0;
        left = PACKET_CHARS;
        if (island_contract) begin
          count = slots;
          left -= count;
        end
      end else if (slot && in_island) begin
        count = slots < left ? slots : left;
        done  = left <= slots;
        left -= count;
      end
      idle_empty = (!in_island && !start && pkt_ready !== 1'b1) ? idle_empty + 1 : 0;
      if (done) begin
        islands_done++;
        last_done_cycle = frl_cycle;
        pause = frl_random(100) < pause_zero_percent ? 0 : frl_random(pause_max + 1);
      end else if (!in_island && !start && pause > 0) begin
        pause--;
      end

      // Issue a request in this cycle, or register one for the next
      if ((start || in_island) && island_contract) begin
        pending_valid = 1'b0;
        if (count != 0) begin
          rd_valid      = 1'b1;
          rd_count      = 3'(count);
          rd_shift      = 2'(shift);
          request_valid = 1'b1;
          request_count = 3'(count);
          request_shift = 2'(shift);
        end else begin
          rd_shift = 2'(shift);
        end
      end else begin
        pending_valid = ((start || in_island) && !done) || count != 0;
        pending_count = 3'(count);
        pending_shift = 2'(shift);
      end
      in_island_next = running ? ((in_island || start) && !done) : 1'b0;
      running_next   = !link_off && (running || !flush);

      // Record what this cycle's request uses
      if (request_valid) begin
        requests++;
        if (flush && request_count != 0) begin
          if (link_off) begin
            flush_high_link++;
          end else begin
            flush_high_pix++;
          end
        end
      end
      if (request_valid && request_count != 0) begin
        counted_requests++;
        shifts_used[request_shift] = 1'b1;
        item.cycle = frl_cycle + 2;
        item.lanes = '0;
        item.expected = '0;
        item.positions = '0;
        item.island = island_serial;
        for (int k = 0; k < int'(request_count); k++) begin
          at = position + 10'(k);
          item.lanes[int'(request_shift) + k] = 1'b1;
          item.expected[16*(int'(request_shift) + k) +: 16] = shadow[at[8:2]][16*at[1:0] +: 16];
          item.positions[10*(int'(request_shift) + k) +: 10] = at;
        end
        if (int'(request_shift) + int'(request_count) > 4) begin
          fail($sformatf("cycle %0d: count %0d with shift %0d leaves the quad", frl_cycle - phase_start,
                         request_count, request_shift));
        end
        expectations.push_back(item);
      end

      // Follow the pointer, which a flush clears between requests
      if (flush && !request_valid) begin
        if (position != 0) begin
          flush_low_clears++;
        end
        position = '0;
        cleared  = 1'b1;
      end else if (request_valid) begin
        position += 10'(request_count);
      end
    end
  end

  // ---------------------------------------------------------------- sequencer

  task automatic frl_wait(int cycles);
    repeat (cycles) @(negedge frl_clk);
    #0.2;
  endtask

  task automatic pix_wait(int cycles);
    repeat (cycles) @(negedge pix_clk);
    #0.2;
  endtask

  // Reset both sides and wait for the link
  task automatic full_reset();
    reader_enable = 1'b0;
    source_enable = 1'b0;
    link_disable  = 1'b0;
    frl_wait(1);
    frl_rst_pin = 1'b0;
    pix_rst_pin = 1'b0;
    frl_wait(6);
    frl_rst_pin = 1'b1;
    pix_rst_pin = 1'b1;
    for (int i = 0; i < 300 && (flush_busy !== 1'b0 || pix_flush !== 1'b0 || !running); i++) begin
      frl_wait(1);
    end
    if (flush_busy !== 1'b0 || pix_flush !== 1'b0 || !running) begin
      fail("the link did not start after the reset");
    end
  endtask

  task automatic start_phase(string name, int phase_style, int seed);
    phase              = name;
    style              = phase_style;
    frl_seed           = 32'(seed) * 32'h9e3779b9 + 32'h1234567;
    pix_seed           = 32'(seed) * 32'h85ebca6b + 32'h7654321;
    pause_max          = 0;
    pause_zero_percent = 50;
    idle_percent       = 10;
    hold_island        = -1;
    hold_release       = 1'b0;
    source_packets     = -1;
    source_stall_beat  = -1;
    source_gap_percent = 10;
    watch_word         = -1;
    watch_written      = 1'b0;
    failures           = 0;
    requests           = 0;
    counted_requests   = 0;
    characters         = 0;
    read_edges         = 0;
    full_reset();
    island_index        = 0;
    islands_done        = 0;
    first_read_starts   = 0;
    back_to_back_starts = 0;
    flush_high_link     = 0;
    flush_high_pix      = 0;
    flush_low_clears    = 0;
    hold_reads          = 0;
    hold_commit_seen    = 1'b0;
    phase_start         = frl_cycle;
  endtask

  task automatic end_phase();
    reader_enable = 1'b0;
    source_enable = 1'b0;
    for (int i = 0; i < 200 && (in_island || pending_valid || expectations.size() > 0); i++) begin
      frl_wait(1);
    end
    if (in_island || pending_valid || expectations.size() > 0) begin
      fail("the last island did not finish");
    end
    $display("PHASE %s cycles %0d requests %0d with characters %0d characters %0d read edges %0d failures %0d",
             phase, frl_cycle - phase_start, requests, counted_requests, characters, read_edges, failures);
    total_requests   += requests;
    total_read_edges += read_edges;
    total_failures   += failures;
  endtask

  task automatic not_reached(string name, string why);
    missed++;
    $display("NOT REACHED %s in %s: %s", name, phase, why);
  endtask

  // Wait for a number of finished islands
  task automatic wait_islands(int count, int limit);
    for (int i = 0; i < limit && islands_done < count; i++) begin
      frl_wait(1);
    end
  endtask

  // Wait until the reader is inside an island, with characters left on both sides
  task automatic wait_mid_island(int limit);
    for (int i = 0; i < limit && !(in_island && left >= 4 && left <= 12); i++) begin
      frl_wait(1);
    end
  endtask

  function automatic string style_name(int value);
    return value == MAPPER ? "mapper" : value == CONTRACT ? "contract" : "mixed";
  endfunction

  // A packet committed into an empty buffer, twice: after the reset and after an island
  task automatic first_read(int phase_style);
    start_phase({"first_read/", style_name(phase_style)}, phase_style, 11);
    reader_enable = 1'b1;
    for (int k = 0; k < 2; k++) begin
      frl_wait(40);
      source_packets = 1;
      source_enable  = 1'b1;
      wait_islands(k + 1, 300);
    end
    if (first_read_starts >= 2) begin
      $display("REACHED first_read/%s: %0d islands started on a packet committed into an empty buffer",
               style_name(phase_style), first_read_starts);
    end else begin
      not_reached("first_read", $sformatf("%0d islands after an empty buffer", first_read_starts));
    end
    end_phase();
  endtask

  // A packet committed while the pointer waits in the last word of the packet before it
  task automatic lookahead(int phase_style);
    int reads_before;
    start_phase({"lookahead/", style_name(phase_style)}, phase_style, 12);
    reader_enable  = 1'b1;
    hold_island    = 1;
    source_packets = 2;
    source_enable  = 1'b1;
    for (int i = 0; i < 400 && !holding; i++) begin
      frl_wait(1);
    end
    frl_wait(10);

    // Write the next packet's first word, hold the rest
    watch_word        = 8;
    source_stall_beat = 1;
    source_packets    = 1;
    for (int i = 0; i < 200 && !watch_written; i++) begin
      frl_wait(1);
    end
    frl_wait(10);
    source_stall_beat = -1;
    for (int i = 0; i < 200 && !hold_commit_seen; i++) begin
      frl_wait(1);
    end
    frl_wait(5);
    reads_before = hold_reads;
    hold_release = 1'b1;
    wait_islands(3, 300);
    if (hold_commit_seen && islands_done >= 3) begin
      $display("REACHED lookahead/%s: word 8 read ahead %0d times before it was written, committed with the pointer at %0d",
               style_name(phase_style), reads_before, hold_position);
    end else begin
      not_reached("lookahead", $sformatf("commit seen %0d, islands %0d", hold_commit_seen, islands_done));
    end
    end_phase();
  endtask

  // Islands back to back from a full buffer
  task automatic back_to_back(int phase_style);
    start_phase({"back_to_back/", style_name(phase_style)}, phase_style, 13);
    source_packets = 24;
    source_enable  = 1'b1;
    for (int i = 0; i < 600 && wr_committed != 8'd96; i++) begin
      frl_wait(1);
    end
    pause_zero_percent = 100;
    reader_enable = 1'b1;
    wait_islands(24, 600);
    if (back_to_back_starts >= 5) begin
      $display("REACHED back_to_back/%s: %0d islands started in the cycle after the last one ended",
               style_name(phase_style), back_to_back_starts);
    end else begin
      not_reached("back_to_back", $sformatf("%0d islands back to back", back_to_back_starts));
    end
    end_phase();
  endtask

  // Several laps of the 64 rows
  task automatic wrap(int phase_style);
    start_phase({"wrap/", style_name(phase_style)}, phase_style, 14);
    pause_max     = 4;
    reader_enable = 1'b1;
    source_enable = 1'b1;
    wait_islands(4 * 32 + 8, 4000);
    if (islands_done >= 4 * 32 + 8) begin
      $display("REACHED wrap/%s: %0d packets read, %0d laps of the rows, %0d of the pointer",
               style_name(phase_style), islands_done, islands_done / 32, islands_done / 64);
    end else begin
      not_reached("wrap", $sformatf("%0d packets read", islands_done));
    end
    end_phase();
  endtask

  // Flushes with rd_valid high: a pix request at the end of an island, and a link disable in one
  task automatic flush_high();
    start_phase("flush_rd_valid_high/mapper", MAPPER, 15);
    pause_max     = 6;
    reader_enable = 1'b1;
    source_enable = 1'b1;
    for (int attempt = 0; attempt < 10 && flush_high_pix == 0; attempt++) begin
      frl_wait(60);
      wait_mid_island(300);
      pix_rst_pin = 1'b0;
      pix_wait(3);
      pix_rst_pin = 1'b1;
      frl_wait(80);
    end
    for (int attempt = 0; attempt < 10 && flush_high_link == 0; attempt++) begin
      frl_wait(60);
      wait_mid_island(300);
      link_disable = 1'b1;
      frl_wait(30);
      link_disable = 1'b0;
      frl_wait(80);
    end
    frl_wait(150);
    if (flush_high_pix > 0 && flush_high_link > 0) begin
      $display("REACHED flush_rd_valid_high/mapper: %0d after a pix request, %0d after a link disable, each with characters",
               flush_high_pix, flush_high_link);
    end else begin
      not_reached("flush_rd_valid_high", $sformatf("%0d after a pix request, %0d after a link disable",
                                                   flush_high_pix, flush_high_link));
    end
    end_phase();
  endtask

  // Flushes with rd_valid low, by a link disable and by a pix reset between islands
  task automatic flush_low(int phase_style);
    int done_before;
    start_phase({"flush_rd_valid_low/", style_name(phase_style)}, phase_style, 16);
    pause_max     = 6;
    reader_enable = 1'b1;
    source_enable = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      frl_wait(120);
      reader_enable = 1'b0;
      frl_wait(20);
      if (kind == 0) begin
        link_disable = 1'b1;
        frl_wait(30);
        link_disable = 1'b0;
      end else begin
        pix_rst_pin = 1'b0;
        pix_wait(3);
        pix_rst_pin = 1'b1;
      end
      frl_wait(10);
      reader_enable = 1'b1;
    end
    done_before = islands_done;
    frl_wait(200);
    if (flush_low_clears >= 2 && islands_done >= done_before + 5) begin
      $display("REACHED flush_rd_valid_low/%s: %0d pointer clears between islands, %0d islands after them",
               style_name(phase_style), flush_low_clears, islands_done - done_before);
    end else begin
      not_reached("flush_rd_valid_low", $sformatf("%0d clears, %0d islands after", flush_low_clears,
                                                  islands_done - done_before));
    end
    end_phase();
  endtask

  // One side reset alone in the middle of an island
  task automatic reset_alone(int phase_style, bit frl_side);
    int done_before;
    bit was_in_island;
    start_phase({frl_side ? "frl_reset/" : "pix_reset/", style_name(phase_style)}, phase_style, 17 + frl_side);
    pause_max     = 6;
    reader_enable = 1'b1;
    source_enable = 1'b1;
    frl_wait(150);
    wait_mid_island(300);
    was_in_island = in_island;
    if (frl_side) begin
      frl_rst_pin = 1'b0;
      frl_wait(4);
      frl_rst_pin = 1'b1;
    end else begin
      pix_rst_pin = 1'b0;
      pix_wait(3);
      pix_rst_pin = 1'b1;
    end
    done_before = islands_done;
    frl_wait(300);
    if (was_in_island && islands_done >= done_before + 5) begin
      $display("REACHED %s_reset/%s: reset inside an island, %0d islands after it", frl_side ? "frl" : "pix",
               style_name(phase_style), islands_done - done_before);
    end else begin
      not_reached(frl_side ? "frl_reset" : "pix_reset", $sformatf("inside an island %0d, %0d islands after", was_in_island,
                                                                  islands_done - done_before));
    end
    end_phase();
  endtask

  // Random traffic with random flushes and resets
  task automatic random_run(int seed, int cycles);
    int link_disables = 0;
    int pix_resets = 0;
    int frl_resets = 0;
    start_phase($sformatf("random/%0d", seed), MIXED, seed);
    pause_max          = 20;
    pause_zero_percent = 30;
    idle_percent       = 15;
    source_gap_percent = 25;
    reader_enable      = 1'b1;
    source_enable      = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      frl_wait(1);
      case (frl_random(1500))
        0: begin
          link_disables++;
          link_disable = 1'b1;
          frl_wait(20 + frl_random(40));
          link_disable = 1'b0;
        end
        1: begin
          pix_resets++;
          pix_rst_pin = 1'b0;
          pix_wait(2 + frl_random(4));
          pix_rst_pin = 1'b1;
        end
        2: begin
          frl_resets++;
          frl_rst_pin = 1'b0;
          frl_wait(2 + frl_random(4));
          frl_rst_pin = 1'b1;
        end
        default: ;
      endcase
      if (i % 500 == 499) begin
        source_gap_percent = frl_random(60);
        pause_max          = frl_random(30);
      end
    end
    $display("EVENTS %s link disables %0d pix resets %0d frl resets %0d islands %0d", phase, link_disables,
             pix_resets, frl_resets, islands_done);
    end_phase();
  endtask

  localparam int SEEDS [4] = '{101, 202, 303, 404};

  initial begin
    for (int style_index = 0; style_index < 2; style_index++) begin
      int run_style;
      run_style = style_index == 0 ? CONTRACT : MAPPER;
      first_read(run_style);
      lookahead(run_style);
      back_to_back(run_style);
      wrap(run_style);
      flush_low(run_style);
      reset_alone(run_style, 1'b1);
      reset_alone(run_style, 1'b0);
    end
    flush_high();
    foreach (SEEDS[i]) begin
      random_run(SEEDS[i], 3000);
    end

    if (shifts_used == 4'b1111) begin
      $display("REACHED shifts: every rd_shift value carried characters");
    end else begin
      phase = "all";
      not_reached("shifts", $sformatf("shifts used %b", shifts_used));
    end
    $display("TOTAL requests %0d read edges %0d failures %0d not reached %0d", total_requests, total_read_edges,
             total_failures, missed);
    if (total_failures == 0 && missed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
