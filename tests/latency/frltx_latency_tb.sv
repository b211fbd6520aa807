// Line-buffer read to pin latency test
`timescale 1ns/1fs

module frltx_latency_tb;
  import frltx_model_pkg::*;

  parameter int LIMIT = 14;
  localparam int WIDTH = 1000;
  localparam int FRAMES = 4;
  localparam int LINES = 3;

  // clocks and resets
  logic frl_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic frl_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.5 frl_clk = !frl_clk;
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

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Reads of the line buffer, by character value
  longint cycle = 0;
  bit     read_pending = 1'b0;
  longint read_cycle = 0;
  longint reads = 0;
  longint read_cycles [logic [15:0]][$];

  // Latency candidates, by position in the gearbox pair
  longint histogram [2][64] = '{default: '{default: 0}};
  longint video_chars [2] = '{default: 0};
  longint half_front = 0;
  longint half_back = 0;
  longint islands = 0;

  // link decode
  link_decoder  decoder = new();
  frame_checker framing = new();
  bit           in_line = 1'b0;
  bit           in_island = 1'b0;
  int           island_chars = 0;

  always @(negedge frl_clk) begin
    cycle++;

    // Note each stage-0 read and the eight characters it returns a cycle later
    if (read_pending) begin
      for (int i = 0; i < 4; i++) begin
        note_read(dut.u_line_buffer.rd_data0[16 * i +: 16]);
        note_read(dut.u_line_buffer.rd_data1[16 * i +: 16]);
      end
      read_pending = 1'b0;
    end
    if (frl_rst_n && dut.u_line_buffer.rd_en) begin
      if (dut.u_line_buffer.rd_col1 != dut.u_line_buffer.rd_col0 + 10'd1)
        error($sformatf("read columns %0d and %0d are not consecutive", dut.u_line_buffer.rd_col0,
                        dut.u_line_buffer.rd_col1));
      read_pending = 1'b1;
      read_cycle = cycle;
      reads++;
    end

    // Decode the PHY port
    decoder.step(cycle, 1'b0, phy_lane_en, phy_data);
    while (decoder.errors.size() > 0)
      error(decoder.errors.pop_front());
    while (decoder.units.size() > 0)
      take_unit(decoder.units.pop_front());
  end

  function automatic void note_read(logic [15:0] value);
    if (value == 16'h0)
      return;
    read_cycles[value].push_back(read_cycle);
    if (read_cycles[value].size() > 8)
      void'(read_cycles[value].pop_front());
  endfunction

  // Follow lines and islands, and time each video character
  function automatic void take_unit(link_unit_t unit);
    longint last_bit;
    logic [15:0] value;
    if (unit.kind == UNIT_START) begin
      framing.start(1'b0);
      return;
    end
    if (unit.kind != UNIT_CHARS)
      return;
    framing.check(unit);
    while (framing.errors.size() > 0)
      error(framing.errors.pop_front());
    for (int s = 0; s < framing.slot_count; s++) begin
      value = framing.slot_value[s];
      if (framing.slot_control[s]) begin
        case (value)
          CODE_SOL, CODE_SOF: in_line = 1'b1;
          CODE_EOL: in_line = 1'b0;
          CODE_DI: begin
            in_island = 1'b1;
            island_chars = 0;
            islands++;
          end
          default: ;
        endcase
      end else if (in_island) begin
        island_chars++;
        if (island_chars == PACKET_CHARS)
          in_island = 1'b0;
      end else if (in_line) begin
        // the first character of a pair ends a cycle before the second
        last_bit = unit.stamp + 1 + unit.position;
        video_chars[unit.position]++;
        if (framing.slot_count == 2) begin
          if (framing.slot_lane[0] == 0)
            half_front++;
          else
            half_back++;
        end
        if (read_cycles.exists(value))
          foreach (read_cycles[value][i])
            if (last_bit - read_cycles[value][i] >= 0 && last_bit - read_cycles[value][i] < 64)
              histogram[unit.position][last_bit - read_cycles[value][i]]++;
      end
    end
  endfunction

  // Register write
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready)
      @(negedge apb_clk);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Video of unique characters: at 8-bit 4:2:2 each pixel is one character
  logic [15:0] next_value = 16'h0001;

  task automatic send_line(bit sof);
    for (int beat = 0; beat < WIDTH / 4; beat++) begin
      @(negedge pix_clk);
      for (int pixel = 0; pixel < 4; pixel++) begin
        vid_data[36 * pixel +: 36] = {12'h0, 4'h0, next_value[15:8], 4'h0, next_value[7:0]};
        next_value++;
        if (next_value == 16'h0)
          next_value = 16'h0001;
      end
      vid_valid = 1'b1;
      vid_sof = sof && beat == 0;
      vid_sol = beat == 0;
      vid_eol = beat == WIDTH / 4 - 1;
      @(posedge pix_clk);
      while (!vid_ready)
        @(posedge pix_clk);
      if ($urandom_range(3) == 0) begin
        @(negedge pix_clk);
        vid_valid = 1'b0;
      end
    end
    @(negedge pix_clk);
    vid_valid = 1'b0;
  endtask

  task automatic send_packets(int count);
    repeat (count) begin
      for (int beat = 1; beat <= 4; beat++) begin
        @(negedge pix_clk);
        pkt_tdata = {$urandom, $urandom};
        pkt_tvalid = 1'b1;
        pkt_tlast = beat == 4;
        @(posedge pix_clk);
        while (!pkt_tready)
          @(posedge pix_clk);
      end
      @(negedge pix_clk);
      pkt_tvalid = 1'b0;
    end
  endtask

  initial begin
    int best [2];
    int worst;
    #20;
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    frl_rst_n = 1'b1;
    #100;
    apb_write(ADDR_LINK, 32'h0);
    apb_write(ADDR_VIDEO, {26'h0, 2'(DEPTH_8), 2'b00, 2'(FORMAT_422)});
    apb_write(ADDR_WIDTH, WIDTH);
    apb_write(ADDR_CTRL, 32'h1);
    #200;
    for (int frame = 0; frame < FRAMES; frame++)
      for (int line = 0; line < LINES; line++)
        fork
          send_line(line == 0);
          send_packets(2);
        join
    #3000;

    // Find the one latency that fits every character of a position
    worst = 0;
    for (int position = 0; position < 2; position++) begin
      best[position] = -1;
      for (int latency = 0; latency < 64 && best[position] < 0; latency++)
        if (video_chars[position] > 0 && histogram[position][latency] == video_chars[position])
          best[position] = latency;
      $display("position %0d: %0d video characters, fixed latency %0d cycles", position, video_chars[position],
               best[position]);
      if (best[position] < 0)
        error($sformatf("no one latency fits every video character at position %0d", position));
      if (best[position] > worst)
        worst = best[position];
    end
    $display("%0d reads, %0d islands, video in half units: %0d at lanes 0-1, %0d at lanes 2-3", reads, islands,
             half_front, half_back);
    if (video_chars[0] + video_chars[1] < FRAMES * LINES * WIDTH)
      error($sformatf("only %0d video characters seen", video_chars[0] + video_chars[1]));
    if (half_front == 0 || half_back == 0 || islands == 0)
      error("no video in a half unit of each kind, or no island");
    $display("maximum latency from column read to last bit: %0d cycles (limit %0d)", worst, LIMIT);
    if (worst > LIMIT)
      error($sformatf("latency %0d cycles exceeds %0d", worst, LIMIT));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
