// Packet ingress

module pkt_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        flush,
  input  logic [63:0] pkt_tdata,
  input  logic        pkt_tvalid,
  output logic        pkt_tready,
  input  logic        pkt_tlast,
  output logic        wr_valid,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_committed,
  input  logic [7:0]  rd_released,
  output logic [7:0]  packets_dropped
);

  logic       ready_q;
  logic       accept;
  logic [1:0] beat_q;
  logic       discard_q;
  logic [7:0] tentative_q;
  logic [7:0] base_q;
  logic [7:0] committed_q;
  logic       fourth;
  logic       commit;
  logic       drop;
  logic [7:0] tentative_next;
  logic [7:0] used_next;

  assign accept = pkt_tvalid && ready_q;
  assign fourth = beat_q == 2'd3;

  // Classify the accepted beat
  assign commit = accept && !discard_q && fourth && pkt_tlast;
  assign drop   = accept && !discard_q && (fourth != pkt_tlast);

  // next tentative pointer
  always_comb begin
    if (commit)
      tentative_next = tentative_q + 8'd1;
    else if (drop)
      tentative_next = base_q;
    else if (accept && !discard_q)
      tentative_next = tentative_q + 8'd1;
    else
      tentative_next = tentative_q;
  end

  // Words held in the buffer after this cycle, tentative beats included
  assign used_next = tentative_next - rd_released;

  // beat state and pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ready_q     <= 1'b0;
      beat_q      <= '0;
      discard_q   <= 1'b0;
      tentative_q <= '0;
      base_q      <= '0;
      committed_q <= '0;
      wr_valid    <= 1'b0;
    end
    else begin
      ready_q     <= cfg_valid && used_next != 8'd128;
      tentative_q <= tentative_next;
      wr_valid    <= accept && !discard_q;

      // Publish a packet one cycle after its last beat is written
      if (commit)
        base_q <= tentative_q + 8'd1;
      committed_q <= base_q;

      // A fourth beat without tlast discards up to the next tlast
      if (accept && discard_q)
        discard_q <= !pkt_tlast;
      else if (accept && fourth && !pkt_tlast)
        discard_q <= 1'b1;

      // Count beats of the packet, restarting after any tlast or drop
      if (accept && !discard_q)
        beat_q <= (pkt_tlast || fourth) ? 2'd0 : beat_q + 2'd1;
    end
  end

  // drop counter, cleared by reset only
  always_ff @(posedge clk) begin
    if (!rst_n)
      packets_dropped <= '0;
    else if (drop && !flush)
      packets_dropped <= packets_dropped + 8'd1;
  end

  // beat to the buffer
  always_ff @(posedge clk) begin
    if (accept) begin
      wr_addr <= tentative_q[6:0];
      wr_data <= pkt_tdata;
    end
  end

  assign wr_committed = committed_q;
  assign pkt_tready   = ready_q && rst_n;

endmodule
