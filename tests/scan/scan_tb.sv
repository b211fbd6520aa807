// Scan chain shift and capture test

`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  // clock periods
  localparam real FRL_PERIOD  = 1.0;
  localparam real PIX_PERIOD  = 1.6835;
  localparam real APB_PERIOD  = 5.0;
  localparam real SCAN_PERIOD = 10.0;

  // shift test length beyond the longest chain
  localparam int EXTRA = 64;

  logic frl_clk = 0;
  logic pix_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic test_capture_frl = 0;
  logic test_capture_pix = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [3:0] phy_lane_en;
  logic [47:0] phy_data;
  logic vid_ready;
  logic pkt_tready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  int failures = 0;

  // Hold the functional inputs at fixed non-zero values, with the resets released, so that the
  // capture edges load values that the logic computes.
  frltx dut (
    .frl_clk(frl_clk), .frl_rst_n(1'b1), .pix_clk(pix_clk), .pix_rst_n(1'b1),
    .apb_clk(apb_clk), .apb_rst_n(1'b1), .scan_clk(scan_clk),
    .vid_data({9{16'hC3A5}}), .vid_valid(1'b1), .vid_ready(vid_ready), .vid_sof(1'b0),
    .vid_sol(1'b1), .vid_eol(1'b0),
    .pkt_tdata({4{16'h5E69}}), .pkt_tvalid(1'b1), .pkt_tready(pkt_tready), .pkt_tlast(1'b0),
    .phy_data(phy_data), .phy_lane_en(phy_lane_en),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'h004),
    .apb_pwdata(32'h0000_0F0F),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode),
    .test_capture_frl(test_capture_frl), .test_capture_pix(test_capture_pix));

  // free-running PLL and bus clocks
  always #(FRL_PERIOD / 2) frl_clk = ~frl_clk;
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // probes at the flops of the chains and at the tree roots
  wire probe_clock [FLOPS];
  wire probe_data [FLOPS];
  wire probe_state [FLOPS];
  wire probe_root [TREES];
  `SCAN_PROBES

  // capture edges seen by each flop and each tree
  logic counting = 0;
  logic seen [FLOPS];
  int edges [FLOPS];
  int pulses [TREES];

  // Record the data at each capture edge
  for (genvar i = 0; i < FLOPS; i++) begin : watch
    always @(posedge probe_clock[i]) begin
      if (counting) begin
        seen[i] = probe_data[i];
        edges[i]++;
      end
    end
  end

  for (genvar t = 0; t < TREES; t++) begin : watch_root
    always @(posedge probe_root[t]) begin
      if (counting)
        pulses[t]++;
    end
  end

  // One scan clock cycle
  // Apply scan_in, sample scan_out before the rising edge, then pulse the clock.
  task automatic shift_cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] sample);
    scan_in = data;
    #(SCAN_PERIOD * 0.4);
    sample = scan_out;
    #(SCAN_PERIOD * 0.1);
    scan_clk = 1;
    #(SCAN_PERIOD / 2);
    scan_clk = 0;
  endtask

  // Draw a random word for all chains
  function automatic logic [CHAINS-1:0] random_word();
    return CHAINS'($urandom());
  endfunction

  // Shift a random stream through every chain
  // The bit that leaves scan_out after t shifts went in LENGTH shifts earlier, inverted once for
  // each inversion along the chain.
  task automatic shift_test();
    localparam int CYCLES = LONGEST + EXTRA;
    logic [CHAINS-1:0] sent [CYCLES];
    logic [CHAINS-1:0] received [CYCLES];
    logic [CHAINS-1:0] sample;
    int passed = 0;

    for (int t = 0; t < CYCLES; t++) begin
      sent[t] = random_word();
      shift_cycle(sent[t], sample);
      received[t] = sample;
    end

    for (int c = 0; c < CHAINS; c++) begin
      int errors = 0;
      int checked = 0;
      int ones = 0;
      for (int t = LENGTH[c]; t < CYCLES; t++) begin
        logic expected;
        expected = sent[t - LENGTH[c]][c] ^ INVERTS[c];
        checked++;
        if (received[t][c] === 1'b1)
          ones++;
        if (received[t][c] !== expected) begin
          if (errors == 0)
            $display("FAIL shift chain %0d: after %0d shifts scan_out is %b, expected %b", c, t,
                     received[t][c], expected);
          errors++;
        end
      end
      if (errors != 0 || ones == 0 || ones == checked) begin
        $display("FAIL shift chain %0d: %0d of %0d bits wrong, %0d ones", c, errors, checked, ones);
        failures++;
      end
      else begin
        $display("scan: shift chain %0d, %0d flops, %0d inversions mod 2, %0d bits pass", c,
                 LENGTH[c], INVERTS[c], checked);
        passed++;
      end
    end
    $display("scan: shift passes on %0d of %0d chains, %0d or more bits each past the chain", passed,
             CHAINS, EXTRA);
  endtask

  // Load, capture once, unload
  // The unloaded value of each flop is the data it saw at its last capture edge, or the loaded
  // value if its clock gave it no edge.
  task automatic capture_test(string name, bit at_speed);
    logic [CHAINS-1:0] load [LONGEST];
    logic [CHAINS-1:0] sample;
    logic loaded [FLOPS];
    logic expected [FLOPS];
    int expected_pulses [TREES];
    int errors [CHAINS];
    int changed [TREES];
    int unknown = 0;
    int load_errors = 0;
    int extra_edges = 0;

    // Load a random pattern
    test_capture_frl = at_speed;
    for (int t = 0; t < LONGEST; t++) begin
      load[t] = random_word();
      shift_cycle(load[t], sample);
    end

    // Check the loaded state at the flops
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) begin
        int i;
        i = FIRST[c] + k;
        loaded[i] = load[LONGEST - LENGTH[c] + k][c] ^ IN_INVERTS[i];
        if (probe_state[i] !== ~loaded[i])
          load_errors++;
      end
    end
    if (load_errors != 0) begin
      $display("FAIL %s capture: %0d flops hold a wrong value after the load", name, load_errors);
      failures++;
    end

    // Capture with scan_en low and scan_clk parked
    for (int i = 0; i < FLOPS; i++)
      edges[i] = 0;
    for (int t = 0; t < TREES; t++)
      pulses[t] = 0;
    #(SCAN_PERIOD / 2);
    scan_en = 0;
    counting = 1;
    if (at_speed) begin
      // Wait for the clock controller's synchroniser, count and two pulses
      #(40 * FRL_PERIOD);
    end
    else begin
      #(SCAN_PERIOD / 2);
      scan_clk = 1;
      #(SCAN_PERIOD / 2);
      scan_clk = 0;
      #(SCAN_PERIOD / 2);
    end
    counting = 0;
    scan_en = 1;
    #(SCAN_PERIOD);

    // Check the pulses at the tree roots
    for (int t = 0; t < TREES; t++) begin
      expected_pulses[t] = !at_speed ? 1 : TREE_NAME[t] == "frl_clk" ? 2 : 0;
      if (pulses[t] != expected_pulses[t]) begin
        $display("FAIL %s capture: %0d pulses at the %s tree, expected %0d", name, pulses[t],
                 TREE_NAME[t], expected_pulses[t]);
        failures++;
      end
      else begin
        $display("scan: %s capture, pulses at the %s tree: %0d", name, TREE_NAME[t], pulses[t]);
      end
      changed[t] = 0;
    end

    // Work out each flop's value
    for (int i = 0; i < FLOPS; i++) begin
      if (edges[i] > expected_pulses[TREE[i]])
        extra_edges++;
      expected[i] = edges[i] > 0 ? seen[i] : loaded[i];
      if (expected[i] !== 1'b0 && expected[i] !== 1'b1)
        unknown++;
      else if (expected[i] !== loaded[i])
        changed[TREE[i]]++;
    end

    if (extra_edges != 0) begin
      $display("FAIL %s capture: %0d flops saw more edges than their tree root", name, extra_edges);
      failures++;
    end

    // Unload and compare
    for (int c = 0; c < CHAINS; c++)
      errors[c] = 0;
    for (int t = 0; t < LONGEST; t++) begin
      shift_cycle(random_word(), sample);
      for (int c = 0; c < CHAINS; c++) begin
        int i;
        logic value;
        if (t >= LENGTH[c])
          continue;
        i = FIRST[c] + t;
        value = ~expected[i] ^ OUT_INVERTS[i];
        if (sample[c] !== value) begin
          if (errors[c] == 0)
            $display("FAIL %s capture chain %0d: flop %0d unloads %b, expected %b from its capture",
                     name, c, t, sample[c], value);
          errors[c]++;
        end
      end
    end

    // Report by chain
    for (int c = 0; c < CHAINS; c++) begin
      string trees;
      int last_tree;
      trees = "";
      last_tree = -1;
      for (int k = 0; k < LENGTH[c]; k++) begin
        int i;
        i = FIRST[c] + LENGTH[c] - 1 - k;
        if (TREE[i] != last_tree)
          trees = {trees, last_tree < 0 ? "" : " > ", TREE_NAME[TREE[i]]};
        last_tree = TREE[i];
      end
      if (errors[c] != 0) begin
        $display("FAIL %s capture chain %0d (%s): %0d of %0d flops wrong", name, c, trees, errors[c],
                 LENGTH[c]);
        failures++;
      end
      else begin
        $display("scan: %s capture chain %0d (%s) unloads what it captured", name, c, trees);
      end
    end
    for (int t = 0; t < TREES; t++)
      $display("scan: %s capture changed %0d flops of the %s tree", name, changed[t], TREE_NAME[t]);
    $display("scan: %s capture left %0d flops unknown", name, unknown);

    // Require a capture that changed flops of the pulsed trees
    for (int t = 0; t < TREES; t++) begin
      if (expected_pulses[t] != 0 && changed[t] == 0) begin
        $display("FAIL %s capture: no flop of the %s tree changed", name, TREE_NAME[t]);
        failures++;
      end
    end
  endtask

  initial begin
    // Let the clock controllers see scan_en before the first shift
    repeat (20) @(posedge pix_clk);
    #(SCAN_PERIOD / 2);

    shift_test();
    capture_test("slow", 0);
    capture_test("at-speed", 1);

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL, %0d failures", failures);
    $finish;
  end

endmodule
