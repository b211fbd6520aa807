// Video formatter testbench

`timescale 1ns/1ps

// Random draws of one stimulus stream
class random_stream;
  longint unsigned state;

  function new(longint unsigned seed);
    state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1405_7B7E_F767_814F;
  endfunction

  // Step an xorshift64* generator
  function longint unsigned next();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function int below(int limit);
    longint unsigned value;
    value = next() >> 33;
    return int'(value % longint'(limit));
  endfunction

  function int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // Draw true with a chance given in 1/1024
  function bit chance(int per_1024);
    return below(1024) < per_1024;
  endfunction
endclass

module formatter_bench
  import frltx_pkg::*;
#(
  parameter int ACC_WIDTH = 512,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic done,
  output logic failed
);

  localparam int BUFFER_WORDS = 256;
  localparam int FIFO_ENTRIES = 4;

  // Counts reach the other side of the line buffer after a few cycles, as through its synchronisers
  localparam int CROSSING = 3;

  // cycles without progress before a run is given up
  localparam int PATIENCE = 100000;

  // causes of a stall
  localparam int CAUSE_CONFIG = 0;
  localparam int CAUSE_START  = 1;
  localparam int CAUSE_FIFO   = 2;
  localparam int CAUSE_SHORT  = 3;
  localparam int CAUSE_BUFFER = 4;
  localparam int CAUSE_OTHER  = 5;

  typedef struct {
    logic [1:0]  format;
    logic [1:0]  depth;
    logic [15:0] width;
  } video_config_t;

  typedef struct {
    logic [143:0] data;
    logic         sof;
    logic         sol;
    logic         eol;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    int           line;
    int           index;
  } word_t;

  typedef struct {
    logic        sof;
    logic [15:0] length;
    int          line;
  } descriptor_t;

  // ---------------------------------------------------------------- formatter

  logic         rst_n = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [1:0]   format = FORMAT_444;
  logic [1:0]   depth = DEPTH_8;
  logic [15:0]  width = '0;
  logic         flush = 1'b0;
  logic [143:0] vid_data = '0;
  logic         vid_valid = 1'b0;
  logic         vid_sof = 1'b0;
  logic         vid_sol = 1'b0;
  logic         vid_eol = 1'b0;
  logic         vid_ready;
  logic         wr_valid;
  logic [255:0] wr_data;
  logic         wr_ready = 1'b0;
  logic         desc_valid;
  logic         desc_sof;
  logic [15:0]  desc_len;
  logic         desc_ready = 1'b0;
  logic [7:0]   short_lines;
  logic [7:0]   long_lines;

  vid_formatter #(.ACC_WIDTH(ACC_WIDTH)) u_formatter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cfg_valid   (cfg_valid),
    .format      (format),
    .depth       (depth),
    .width       (width),
    .flush       (flush),
    .vid_data    (vid_data),
    .vid_valid   (vid_valid),
    .vid_ready   (vid_ready),
    .vid_sof     (vid_sof),
    .vid_sol     (vid_sol),
    .vid_eol     (vid_eol),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .desc_valid  (desc_valid),
    .desc_sof    (desc_sof),
    .desc_len    (desc_len),
    .desc_ready  (desc_ready),
    .short_lines (short_lines),
    .long_lines  (long_lines)
  );

  // ---------------------------------------------------------------- line figures

  function automatic int component_bits(logic [1:0] component_depth);
    return (component_depth == DEPTH_8) ? 8 : (component_depth == DEPTH_10) ? 10 : 12;
  endfunction

  // Bits of a full beat of four pixels, or of 18 bytes
  function automatic int beat_bits(video_config_t setting);
    case (setting.format)
      FORMAT_444: return 12 * component_bits(setting.depth);
      FORMAT_422: return 8 * component_bits(setting.depth);
      FORMAT_420: return 6 * component_bits(setting.depth);
      default:    return 144;
    endcase
  endfunction

  function automatic int beats_of(video_config_t setting);
    if (setting.format == FORMAT_DSC)
      return (int'(setting.width) + 17) / 18;
    return int'(setting.width) / 4;
  endfunction

  function automatic int characters_of(video_config_t setting);
    if (setting.format == FORMAT_DSC)
      return (int'(setting.width) + 1) / 2;
    return (beats_of(setting) * beat_bits(setting) + 15) / 16;
  endfunction

  function automatic int words_of(video_config_t setting);
    return (characters_of(setting) + 15) / 16;
  endfunction

  function automatic string format_name(video_config_t setting);
    string depth_name;
    depth_name = $sformatf("%0d-bit", component_bits(setting.depth));
    case (setting.format)
      FORMAT_444: return {"4:4:4 ", depth_name};
      FORMAT_422: return {"4:2:2 ", depth_name};
      FORMAT_420: return {"4:2:0 ", depth_name};
      default:    return "DSC";
    endcase
  endfunction

  // ---------------------------------------------------------------- reporting

  longint cycle = 0;
  int     error_count = 0;

  function automatic real percent(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * part / whole;
  endfunction

  function automatic void fail(string message);
    if (error_count == 0)
      $display("ERROR acc %0d cycle %0d: %s", ACC_WIDTH, cycle, message);
    error_count++;
    failed = 1'b1;
  endfunction

  initial failed = 1'b0;

  // ---------------------------------------------------------------- reference packer

  bit           synced;
  bit           line_open;
  bit           line_complete;
  bit           line_long;
  video_config_t line_config;
  int           line_number = 0;
  int           line_beats;
  int           line_words;
  int           beat_index;
  int           words_made;
  logic [255:0] word_bits;
  int           word_fill;
  word_t        expected[$];
  descriptor_t  expected_descriptors[$];
  int           short_count = 0;
  int           long_count = 0;
  int           beats_dropped = 0;

  function automatic void reference_clear();
    synced        = 0;
    line_open     = 0;
    line_complete = 0;
    line_long     = 0;
    word_bits     = '0;
    word_fill     = 0;
    words_made    = 0;
    expected.delete();
    expected_descriptors.delete();
  endfunction

  function automatic void push_word();
    word_t word;
    word.data  = word_bits;
    word.line  = line_number;
    word.index = words_made;
    expected.push_back(word);
    words_made++;
    word_bits = '0;
    word_fill = 0;
  endfunction

  // Append the low bits of a value to the line, least significant bit first
  function automatic void append(logic [15:0] value, int count);
    for (int i = 0; i < count; i++) begin
      word_bits[word_fill] = value[i];
      word_fill++;
      if (word_fill == 256)
        push_word();
    end
  endfunction

  function automatic logic [15:0] component(logic [143:0] data, int pixel, int field);
    return 16'(data[36 * pixel + 12 * field +: 12]);
  endfunction

  function automatic void pack_beat(logic [143:0] data);
    int size;
    int bytes;
    size = component_bits(line_config.depth);
    case (line_config.format)
      FORMAT_444:
        for (int pixel = 0; pixel < 4; pixel++)
          for (int field = 0; field < 3; field++)
            append(component(data, pixel, field), size);
      FORMAT_422:
        for (int pixel = 0; pixel < 4; pixel++)
          for (int field = 0; field < 2; field++)
            append(component(data, pixel, field), size);
      FORMAT_420: begin
        append(component(data, 0, 0), size);
        append(component(data, 0, 1), size);
        append(component(data, 1, 0), size);
        append(component(data, 2, 0), size);
        append(component(data, 2, 1), size);
        append(component(data, 3, 0), size);
      end
      default: begin
        // Keep only the line's bytes of its last beat
        bytes = 18;
        if (beat_index == line_beats - 1)
          bytes = int'(line_config.width) - 18 * (line_beats - 1);
        for (int i = 0; i < bytes; i++)
          append(16'(data[8 * i +: 8]), 8);
      end
    endcase
  endfunction

  // Pad the open word, and a short line with zero words up to its descriptor's count
  function automatic void close_line(bit short_line);
    if (word_fill != 0)
      push_word();
    if (short_line) begin
      while (words_made < line_words)
        push_word();
    end
    else if (words_made != line_words)
      fail($sformatf("reference made %0d words of line %0d, not %0d", words_made, line_number, line_words));
  endfunction

  function automatic void start_line(logic sof, video_config_t setting);
    descriptor_t descriptor;
    synced        = 1;
    line_number++;
    line_config   = setting;
    line_beats    = beats_of(setting);
    line_words    = words_of(setting);
    beat_index    = 0;
    words_made    = 0;
    word_bits     = '0;
    word_fill     = 0;
    line_open     = 1;
    line_complete = 0;
    line_long     = 0;
    descriptor.sof    = sof;
    descriptor.length = 16'(characters_of(setting));
    descriptor.line   = line_number;
    expected_descriptors.push_back(descriptor);
  endfunction

  function automatic void data_beat(beat_t beat);
    bit last;
    last = beat_index >= line_beats - 1;
    if (line_beats > 0)
      pack_beat(beat.data);
    beat_index++;
    if (last) begin
      close_line(0);
      line_complete = 1;
      line_open     = !beat.eol;
    end
    else if (beat.eol) begin
      close_line(1);
      short_count++;
      line_open = 0;
    end
  endfunction

  // Follow the line rules on a taken beat
  function automatic void reference_take(beat_t beat, video_config_t setting);
    if (beat.sol && (synced || beat.sof)) begin
      if (line_open && !line_complete) begin
        close_line(1);
        short_count++;
      end
      start_line(beat.sof, setting);
      data_beat(beat);
    end
    else if (!beat.sol && line_open && !line_complete)
      data_beat(beat);
    else if (!beat.sol && line_open) begin
      if (!line_long)
        long_count++;
      line_long = 1;
      line_open = !beat.eol;
      beats_dropped++;
    end
    else
      beats_dropped++;
  endfunction

  // ---------------------------------------------------------------- stimulus settings

  random_stream source_random;
  random_stream reader_random;
  random_stream control_random;

  // phase requests, written by the sequence and followed by the cycle model
  video_config_t phase_config = '{FORMAT_444, DEPTH_8, 16'd0};
  bit            phase_valid = 0;
  bit            phase_tight = 0;
  bit            reset_request = 1;
  bit            draining = 0;
  int            lines_wanted = 0;
  int            flush_order = 0;

  // source
  beat_t        pending[$];
  int           lines_made = 0;
  int           frame_left = 0;
  int           resync_lines = 0;
  int           source_rate = 1024;
  int           source_segment = 0;
  int           flush_delay = -1;
  int           flush_length = 0;
  int           flush_cycles = 0;

  // line buffer and descriptor FIFO
  int           buffer_written = 0;
  int           buffer_read = 0;
  int           read_at_pix[CROSSING];
  int           written_at_reader[CROSSING];
  int           read_rate = 1024;
  int           read_segment = 0;
  int           fifo_written = 0;
  int           fifo_freed = 0;
  int           freed_at_pix[CROSSING];
  int           written_at_fifo_reader[CROSSING];
  int           pop_rate = 256;
  int           pop_segment = 0;

  // checks and counts
  video_config_t config_copy;
  bit           held_valid = 0;
  logic [255:0] held_data;
  int           idle_cycles = 0;
  int           flushes = 0;
  longint       words_checked = 0;
  longint       descriptors_checked = 0;
  longint       beats_taken = 0;
  longint       waiting_cycles = 0;
  longint       stalled_cycles = 0;
  longint       stall_causes[6] = '{default: 0};
  int           since_start = 99;
  int           since_clear = 99;
  bit           short_wait = 0;
  bit           wr_ready_last = 0;
  bit           desc_ready_last = 0;
  bit           config_held_last = 1;

  // ---------------------------------------------------------------- source

  function automatic logic [143:0] random_data();
    return {source_random.next(), source_random.next(), source_random.next()};
  endfunction

  function automatic void add_beat(bit sof, bit sol, bit eol);
    beat_t beat;
    beat.data = random_data();
    beat.sof  = sof;
    beat.sol  = sol;
    beat.eol  = eol;
    pending.push_back(beat);
  endfunction

  // Queue one line of a random kind, with stray beats before it at times
  function automatic void make_line();
    int  beats;
    int  count;
    int  kind;
    bit  sof;
    bit  eol;
    beats = beats_of(phase_config);

    // Start a frame, or send lines that a resynchronising formatter drops
    sof = frame_left == 0;
    if (resync_lines > 0) begin
      sof = 0;
      resync_lines--;
    end
    else if (sof)
      frame_left = source_random.between(1, 6);
    if (frame_left > 0)
      frame_left--;

    if (source_random.below(100) < 5) begin
      repeat (source_random.between(1, 3))
        add_beat(source_random.chance(100), 0, source_random.chance(300));
    end

    // Pick the line's kind, and end a phase with a whole line
    kind = source_random.below(100);
    if (lines_made == lines_wanted - 1 || beats < 2)
      kind = 0;
    count = beats;
    eol   = 1;
    if (kind >= 62 && kind < 74)
      count = source_random.between(1, beats - 1);
    else if (kind >= 74 && kind < 82)
      count = beats + source_random.between(1, 6);
    else if (kind >= 82 && kind < 88)
      eol = 0;
    else if (kind >= 88) begin
      count = source_random.between(1, beats - 1);
      eol   = 0;
    end
    if (beats == 0)
      count = source_random.between(1, 3);

    for (int i = 0; i < count; i++)
      add_beat(sof && i == 0, i == 0, eol && i == count - 1);
    lines_made++;

    // Cut a few lines with a flush
    if (flush_delay < 0 && control_random.below(1000) < 25) begin
      flush_delay  = control_random.between(0, 2 * count + 20);
      flush_length = control_random.between(2, 24);
    end
  endfunction

  // Present beats in bursts and with gaps
  function automatic bit source_go();
    int draw;
    if (source_segment == 0) begin
      draw = source_random.below(100);
      if (draw < 40) begin
        source_rate    = 1024;
        source_segment = source_random.between(20, 2000);
      end
      else if (draw < 95) begin
        source_rate    = source_random.between(200, 950);
        source_segment = source_random.between(50, 2000);
      end
      else begin
        source_rate    = 0;
        source_segment = source_random.between(10, 300);
      end
    end
    source_segment--;
    return source_random.chance(source_rate);
  endfunction

  // ---------------------------------------------------------------- readers

  // Read the line buffer freely, steadily, not at all, or a word now and then
  // A tight phase keeps the buffer at its edge, where wr_ready opens for a cycle or a few at a time.
  function automatic bit reader_go();
    int draw;
    if (draining)
      return 1;
    if (read_segment == 0 && phase_tight) begin
      draw = reader_random.below(100);
      read_rate    = draw < 10 ? 1024 : draw < 20 ? 0 : reader_random.between(16, 400);
      read_segment = reader_random.between(50, 600);
    end
    else if (read_segment == 0) begin
      draw = reader_random.below(100);
      if (draw < 15) begin
        read_rate    = 1024;
        read_segment = reader_random.between(100, 1500);
      end
      else if (draw < 45) begin
        read_rate    = reader_random.between(100, 700);
        read_segment = reader_random.between(200, 3000);
      end
      else if (draw < 65) begin
        read_rate    = 0;
        read_segment = reader_random.between(300, 4000);
      end
      else begin
        read_rate    = reader_random.between(4, 80);
        read_segment = reader_random.between(500, 4000);
      end
    end
    read_segment--;
    return reader_random.chance(read_rate);
  endfunction

  // Pop descriptors at random, with long stops at times
  function automatic bit pop_go();
    if (draining)
      return 1;
    if (pop_segment == 0) begin
      pop_rate    = reader_random.below(100) < (phase_tight ? 2 : 10) ? 0 : reader_random.between(32, 512);
      pop_segment = pop_rate == 0 ? reader_random.between(100, 2000) : reader_random.between(100, 3000);
    end
    pop_segment--;
    return reader_random.chance(pop_rate);
  endfunction


  // ---------------------------------------------------------------- cycle model

  always @(posedge clk) begin
    beat_t beat;
    bit    clearing;
    bit    written;
    int    used;
    int    short_before;
    bit    config_moved;
    cycle++;
    clearing = !rst_n || flush;

    // Take the beat, unless a reset or flush drops it
    if (vid_valid && vid_ready) begin
      beats_taken++;
      if (!clearing && !failed) begin
        beat.data = vid_data;
        beat.sof  = vid_sof;
        beat.sol  = vid_sol;
        beat.eol  = vid_eol;
        if (beat.sol && (synced || beat.sof))
          since_start = 0;
        short_before = short_count;
        reference_take(beat, config_copy);
        if (short_count != short_before)
          short_wait = 1;
      end
    end

    // Check the written words and descriptors against the reference
    written = wr_valid && wr_ready;
    if (!clearing && !failed) begin
      if (written) begin
        if (expected.size() == 0)
          fail($sformatf("a word was written after line %0d with none expected", line_number));
        else if (wr_data !== expected[0].data)
          fail($sformatf("word %0d of line %0d is %h, expected %h", expected[0].index, expected[0].line,
                         wr_data, expected[0].data));
        else begin
          void'(expected.pop_front());
          words_checked++;
        end
      end
      if (held_valid && (!wr_valid || wr_data !== held_data))
        fail("a word waiting for wr_ready changed or was withdrawn");
      if (desc_valid) begin
        if (!desc_ready)
          fail("a descriptor was written to a full FIFO");
        else if (expected_descriptors.size() == 0)
          fail("a descriptor was written with none expected");
        else if (desc_sof !== expected_descriptors[0].sof || desc_len !== expected_descriptors[0].length)
          fail($sformatf("descriptor of line %0d is sof %0b length %0d, expected sof %0b length %0d",
                         expected_descriptors[0].line, desc_sof, desc_len, expected_descriptors[0].sof,
                         expected_descriptors[0].length));
        else begin
          void'(expected_descriptors.pop_front());
          descriptors_checked++;
        end
      end
    end
    held_valid = !clearing && wr_valid && !wr_ready;
    held_data  = wr_data;

    // Count stalls while the line buffer has room, by cause
    // vid_ready is a register, so an input that held it low also explains the cycle after.
    config_moved = {format, depth, width} != {config_copy.format, config_copy.depth, config_copy.width};
    if (!clearing && cfg_valid && vid_valid && wr_ready) begin
      waiting_cycles++;
      if (!vid_ready) begin
        stalled_cycles++;
        if (since_clear <= 4 || config_held_last || config_moved)
          stall_causes[CAUSE_CONFIG]++;
        else if (since_start <= 2)
          stall_causes[CAUSE_START]++;
        else if (!desc_ready || !desc_ready_last)
          stall_causes[CAUSE_FIFO]++;
        else if (short_wait)
          stall_causes[CAUSE_SHORT]++;
        else if (!wr_ready_last)
          stall_causes[CAUSE_BUFFER]++;
        else
          stall_causes[CAUSE_OTHER]++;
      end
    end
    wr_ready_last    = wr_ready;
    desc_ready_last  = desc_ready;
    config_held_last = !cfg_valid || config_moved;
    if (short_wait && expected.size() == 0 && !wr_valid)
      short_wait = 0;
    if (since_start < 99)
      since_start++;
    if (since_clear < 99)
      since_clear++;

    // Watch for a source that never gets a beat in
    idle_cycles = (vid_valid && !vid_ready) ? idle_cycles + 1 : 0;
    if (idle_cycles == PATIENCE)
      fail($sformatf("vid_ready stayed low for %0d cycles", PATIENCE));

    // Clear the reference on a reset or flush
    if (clearing) begin
      reference_clear();
      since_clear = 0;
      short_wait  = 0;
    end

    // Model the line buffer, whose wr_ready falls only after a write
    if (clearing) begin
      buffer_written    = 0;
      buffer_read       = 0;
      read_at_pix       = '{default: 0};
      written_at_reader = '{default: 0};
      wr_ready <= 1'b0;
    end
    else begin
      buffer_written += int'(written);
      used = buffer_written - read_at_pix[CROSSING - 1];
      if (used > BUFFER_WORDS)
        fail("the line buffer overflowed");
      wr_ready <= used != BUFFER_WORDS;
      if (buffer_read < written_at_reader[CROSSING - 1] && reader_go())
        buffer_read++;
      for (int i = CROSSING - 1; i > 0; i--) begin
        read_at_pix[i]       = read_at_pix[i - 1];
        written_at_reader[i] = written_at_reader[i - 1];
      end
      read_at_pix[0]       = buffer_read;
      written_at_reader[0] = buffer_written;
    end

    // Model the descriptor FIFO the same way
    if (clearing) begin
      fifo_written           = 0;
      fifo_freed             = 0;
      freed_at_pix           = '{default: 0};
      written_at_fifo_reader = '{default: 0};
      desc_ready <= 1'b0;
    end
    else begin
      fifo_written += int'(desc_valid && desc_ready);
      desc_ready <= fifo_written - freed_at_pix[CROSSING - 1] != FIFO_ENTRIES;
      if (fifo_freed < written_at_fifo_reader[CROSSING - 1] && pop_go())
        fifo_freed++;
      for (int i = CROSSING - 1; i > 0; i--) begin
        freed_at_pix[i]           = freed_at_pix[i - 1];
        written_at_fifo_reader[i] = written_at_fifo_reader[i - 1];
      end
      freed_at_pix[0]           = fifo_freed;
      written_at_fifo_reader[0] = fifo_written;
    end

    // Keep the configuration one cycle old, as the formatter takes its figures from such a copy
    config_copy.format = format;
    config_copy.depth  = depth;
    config_copy.width  = width;

    // Make lines for the phase
    if (phase_valid && pending.size() == 0 && lines_made < lines_wanted)
      make_line();

    // Present the next beat, and drive noise while none is valid
    if (!(vid_valid && !vid_ready)) begin
      if (pending.size() != 0 && source_go()) begin
        beat = pending.pop_front();
        vid_valid <= 1'b1;
        vid_data  <= beat.data;
        vid_sof   <= beat.sof;
        vid_sol   <= beat.sol;
        vid_eol   <= beat.eol;
      end
      else begin
        vid_valid <= 1'b0;
        vid_data  <= random_data();
        vid_sof   <= source_random.chance(512);
        vid_sol   <= source_random.chance(512);
        vid_eol   <= source_random.chance(512);
      end
    end

    // Drive the configuration and the reset
    format    <= phase_config.format;
    depth     <= phase_config.depth;
    width     <= phase_config.width;
    cfg_valid <= phase_valid;
    rst_n     <= !reset_request;

    // Flush at the sequence's order, or a while after a line was queued
    if (flush_order > 0) begin
      flush_cycles = flush_order;
      flush_order  = 0;
      flushes++;
    end
    if (flush_delay == 0) begin
      flush_cycles = flush_length;
      flushes++;
      resync_lines = control_random.below(100) < 30 ? 1 : 0;
      frame_left   = 0;
    end
    if (flush_delay >= 0)
      flush_delay--;
    flush <= flush_cycles > 0;
    if (flush_cycles > 0)
      flush_cycles--;
  end

  // ---------------------------------------------------------------- phases

  typedef enum {
    DRAIN_AND_FLUSH,
    DRAIN,
    RUN_ON
  } boundary_t;

  typedef struct {
    video_config_t setting;
    int            lines;
    boundary_t     boundary;
    bit            tight;
  } phase_t;

  // beats a phase aims at
  localparam int PHASE_BEATS = 15000;
  localparam int TIGHT_BEATS = 8000;

  phase_t phases[$];

  function automatic int common_divisor(int a, int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // Pick a width, mostly one that leaves the last word of a line part full
  function automatic logic [15:0] pick_width(video_config_t setting, bit wide);
    int beats;
    int step;
    if (setting.format == FORMAT_DSC)
      return 16'(wide ? control_random.between(3000, 65535) : control_random.between(1, 3000));
    beats = wide ? control_random.between(480, 4095) : control_random.between(1, 320);
    if (control_random.below(100) < 20) begin
      step  = 256 / common_divisor(256, beat_bits(setting));
      beats = beats < step ? step : beats / step * step;
    end
    return 16'(4 * beats);
  endfunction

  function automatic void plan_phases();
    phase_t phase;
    for (int round = 0; round < 2; round++) begin
      for (int format_code = 0; format_code < 4; format_code++) begin
        for (int depth_code = 0; depth_code < 3; depth_code++) begin
          if (format_code == FORMAT_DSC && depth_code != round)
            continue;
          phase.setting.format = 2'(format_code);
          phase.setting.depth  = 2'(depth_code);
          phase.setting.width  = pick_width(phase.setting, round == 1);
          phase.lines          = PHASE_BEATS / (beats_of(phase.setting) + 1);
          phase.lines          = phase.lines < 4 ? 4 : phase.lines > 60 ? 60 : phase.lines;
          phase.boundary       = boundary_t'(control_random.below(100) < 50 ? 0 : control_random.below(2) + 1);
          phase.tight          = 0;
          phases.push_back(phase);
        end
      end

      // Send short lines of full beats into a line buffer kept at its edge
      for (int format_code = 0; format_code < 4; format_code++) begin
        phase.setting.format = 2'(format_code);
        phase.setting.depth  = format_code == FORMAT_DSC ? DEPTH_8 : DEPTH_12;
        if (format_code == FORMAT_DSC)
          phase.setting.width = 16'(control_random.between(1, 120));
        else
          phase.setting.width = 16'(4 * control_random.between(1, 8));
        phase.lines    = TIGHT_BEATS / (beats_of(phase.setting) + 1);
        phase.boundary = boundary_t'(control_random.below(3));
        phase.tight    = 1;
        phases.insert(control_random.below(phases.size() + 1), phase);
      end
    end

    // Add a phase of lines with no characters
    phase.setting.format = 2'(control_random.below(4));
    phase.setting.depth  = 2'(control_random.below(3));
    phase.setting.width  = '0;
    phase.lines          = 20;
    phase.boundary       = DRAIN_AND_FLUSH;
    phase.tight          = 0;
    phases.insert(control_random.below(phases.size()), phase);
  endfunction

  // Wait for the source to finish and every expected word and descriptor to be written
  task automatic drain(string where);
    int quiet;
    int waited;
    while ((pending.size() != 0 || vid_valid) && !failed)
      @(posedge clk);
    draining = 1;
    quiet    = 0;
    waited   = 0;
    while (quiet < 20 && waited < PATIENCE && !failed) begin
      @(posedge clk);
      quiet = (expected.size() == 0 && expected_descriptors.size() == 0 && !wr_valid && !desc_valid) ? quiet + 1 : 0;
      waited++;
    end
    draining = 0;
    if (failed)
      return;
    if (quiet < 20)
      fail($sformatf("%0d words and %0d descriptors were not written %s", expected.size(),
                     expected_descriptors.size(), where));
    else if (short_lines !== 8'(short_count) || long_lines !== 8'(long_count))
      fail($sformatf("short and long line counts are %0d and %0d %s, expected %0d and %0d", short_lines,
                     long_lines, where, 8'(short_count), 8'(long_count)));
  endtask

  // The sequence writes bench variables only. Verilator lets a write from an initial block reach the
  // formatter's flops at the same edge, so every formatter input is driven by the cycle model.
  initial begin
    int      seed;
    string   name;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source_random  = new(64'(seed) * 3 + 64'(ACC_WIDTH) * 1000 + 64'(SEED));
    reader_random  = new(64'(seed) * 5 + 64'(ACC_WIDTH) * 1000 + 64'(SEED) + 1);
    control_random = new(64'(seed) * 7 + 64'(ACC_WIDTH) * 1000 + 64'(SEED) + 2);
    plan_phases();
    done = 1'b0;

    // Leave reset with no configuration for a while
    repeat (8) @(posedge clk);
    reset_request = 0;
    repeat (8) @(posedge clk);

    foreach (phases[number]) begin
      // Configure, with a flush where the last phase asks for one
      phase_config = phases[number].setting;
      phase_valid  = 1;
      phase_tight  = phases[number].tight;
      if (number > 0 && phases[number - 1].boundary == DRAIN_AND_FLUSH)
        flush_order = control_random.between(4, 24);
      lines_made   = 0;
      lines_wanted = phases[number].lines;

      // Wait for the lines to be queued
      while (lines_made < lines_wanted && !failed)
        @(posedge clk);
      if (phases[number].boundary != RUN_ON || number == phases.size() - 1)
        drain($sformatf("at the end of phase %0d", number + 1));
      if (failed)
        break;
      name = format_name(phases[number].setting);
      $display("acc %0d phase %0d/%0d: %s%s width %0d, %0d lines queued, %0d words checked so far",
               ACC_WIDTH, number + 1, phases.size(), phases[number].tight ? "tight " : "", name,
               phases[number].setting.width, lines_made, words_checked);
    end

    // Report the totals and the stall figure
    $display("acc %0d: %0d lines, %0d words, %0d descriptors, %0d beats taken, %0d dropped, %0d short, %0d long, %0d flushes, %0d cycles",
             ACC_WIDTH, line_number, words_checked, descriptors_checked, beats_taken, beats_dropped,
             short_count, long_count, flushes, cycle);
    $display("acc %0d stalls: vid_ready low in %0d of %0d cycles (%0.2f%%) with a beat waiting and wr_ready high",
             ACC_WIDTH, stalled_cycles, waiting_cycles, percent(stalled_cycles, waiting_cycles));
    $display("acc %0d stall causes: %0.2f%% line starts, %0.2f%% descriptor FIFO, %0.2f%% short lines, %0.2f%% the cycle after wr_ready rose, %0.2f%% flushes and configuration, %0.2f%% other",
             ACC_WIDTH, percent(stall_causes[CAUSE_START], waiting_cycles),
             percent(stall_causes[CAUSE_FIFO], waiting_cycles), percent(stall_causes[CAUSE_SHORT], waiting_cycles),
             percent(stall_causes[CAUSE_BUFFER], waiting_cycles), percent(stall_causes[CAUSE_CONFIG], waiting_cycles),
             percent(stall_causes[CAUSE_OTHER], waiting_cycles));
    done = 1'b1;
  end

endmodule

module formatter_tb;

  // accumulator widths to run, 384, 512 and 768 from the low bit up
  parameter bit [2:0] WIDTHS = 3'b111;

  // cycle limit of the whole run
  parameter longint LIMIT = 20_000_000;

  localparam int ACC_WIDTHS[3] = '{384, 512, 768};

  logic       clk = 1'b0;
  logic [2:0] done;
  logic [2:0] failed;

  always #1 clk = !clk;

  for (genvar i = 0; i < 3; i++) begin : gen_width
    if (WIDTHS[i]) begin : gen_bench
      formatter_bench #(.ACC_WIDTH(ACC_WIDTHS[i]), .SEED(i + 1)) u_bench (
        .clk    (clk),
        .done   (done[i]),
        .failed (failed[i])
      );
    end
    else begin : gen_none
      assign done[i]   = 1'b1;
      assign failed[i] = 1'b0;
    end
  end

  initial begin
    fork
      wait (&done);
      #(2 * LIMIT);
    join_any
    if (!(&done))
      $display("ERROR the run passed %0d cycles", LIMIT);
    if (&done && !(|failed))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
