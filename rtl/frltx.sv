// FRL transmit packetizer

module frltx #(
  parameter int ACC_WIDTH = 768
) (
  input  logic         frl_clk,
  input  logic         frl_rst_n,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_clk,
  input  logic [143:0] vid_data,
  input  logic         vid_valid,
  output logic         vid_ready,
  input  logic         vid_sof,
  input  logic         vid_sol,
  input  logic         vid_eol,
  input  logic [63:0]  pkt_tdata,
  input  logic         pkt_tvalid,
  output logic         pkt_tready,
  input  logic         pkt_tlast,
  output logic [47:0]  phy_data,
  output logic [3:0]   phy_lane_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         test_capture_frl,
  input  logic         test_capture_pix
);

  // clock trees and synchronised resets
  logic         frl_tree;
  logic         pix_tree;
  logic         apb_tree;
  logic         frl_reset_n;
  logic         pix_reset_n;
  logic         apb_reset_n;
  logic         pix_reset_apb_n;

  // configuration copies and status
  logic         frl_cfg_valid;
  logic         frl_link_enable;
  logic         frl_lanes3;
  logic [11:0]  frl_pace_rate;
  logic [7:0]   frl_pace_burst;
  logic         frl_pace_enable;
  logic         link_active;
  logic         flush_busy;
  logic         pix_cfg_valid;
  logic [1:0]   pix_format;
  logic [1:0]   pix_depth;
  logic [15:0]  pix_width;
  logic [7:0]   packets_dropped;
  logic [7:0]   short_lines;
  logic [7:0]   long_lines;

  // formatter to line buffer
  logic         lb_wr_valid;
  logic [255:0] lb_wr_data;
  logic         lb_wr_ready;
  logic         desc_valid;
  logic         desc_sof;
  logic [15:0]  desc_len;
  logic         desc_ready;
  logic         pix_flush;
  logic         frl_flush;
  logic         hold_ack;

  // line buffer to unpacker and mapper
  logic         lb_rd_en;
  logic [9:0]   lb_rd_col0;
  logic [9:0]   lb_rd_col1;
  logic [63:0]  lb_rd_data0;
  logic [63:0]  lb_rd_data1;
  logic [8:0]   lb_wr_words;
  logic [8:0]   lb_rd_words;
  logic         rd_desc_valid;
  logic         rd_desc_sof;
  logic [15:0]  rd_desc_len;
  logic         rd_desc_pop;

  // packets
  logic         pb_wr_valid;
  logic [6:0]   pb_wr_addr;
  logic [63:0]  pb_wr_data;
  logic [7:0]   pb_wr_committed;
  logic [7:0]   pb_rd_released;
  logic         pkt_ready;
  logic [63:0]  pkt_chars;

  // mapper requests and characters
  logic         vid_req_valid;
  logic [2:0]   vid_req_count;
  logic [1:0]   vid_req_shift;
  logic         vid_req_line_end;
  logic         pkt_req_valid;
  logic [2:0]   pkt_req_count;
  logic [1:0]   pkt_req_shift;
  logic [15:0]  avail_chars;
  logic [63:0]  vid_chars;

  // quad bus
  logic         quad_valid;
  logic         quad_start;
  logic [63:0]  quad_chars;
  logic [3:0]   quad_control;
  logic [3:0]   quad_absorb;
  logic [3:0]   quad_odd;
  logic [3:0]   quad_first;
  logic [3:0]   quad_last;
  logic [3:0]   quad_parity;
  logic [11:0]  quad_parity_index;
  logic [3:0]   quad_sr;

  // lane bus
  logic         lane_valid;
  logic         lane_start;
  logic [63:0]  lane_chars;
  logic [3:0]   lane_control;
  logic [3:0]   lane_sr;

  // ---------------------------------------------------------------- clocks and resets

  occ u_occ_frl (
    .pll_clk      (frl_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture_frl),
    .clk_out      (frl_tree)
  );

  occ u_occ_pix (
    .pll_clk      (pix_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture_pix),
    .clk_out      (pix_tree)
  );

  clock_mux u_apb_clk_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_tree)
  );

  reset_sync u_rst_frl (
    .clk       (frl_tree),
    .rst_n_in  (frl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (frl_reset_n)
  );

  reset_sync u_rst_pix (
    .clk       (pix_tree),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_n)
  );

  // The pix reset pin on apb_clk, which tells the register file when a pix reset clears the error counts
  reset_sync u_rst_pix_apb (
    .clk       (apb_tree),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_apb_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_tree),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // ---------------------------------------------------------------- registers

  apb_regs u_regs (
    .apb_clk             (apb_tree),
    .apb_rst_n           (apb_reset_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .frl_clk             (frl_tree),
    .frl_rst_n           (frl_reset_n),
    .frl_cfg_valid       (frl_cfg_valid),
    .frl_link_enable     (frl_link_enable),
    .frl_lanes3          (frl_lanes3),
    .frl_pace_rate       (frl_pace_rate),
    .frl_pace_burst      (frl_pace_burst),
    .frl_pace_enable     (frl_pace_enable),
    .frl_link_active     (link_active),
    .frl_flush_busy      (flush_busy),
    .pix_clk             (pix_tree),
    .pix_rst_n           (pix_reset_n),
    .pix_rst_apb_n       (pix_reset_apb_n),
    .pix_cfg_valid       (pix_cfg_valid),
    .pix_format          (pix_format),
    .pix_depth           (pix_depth),
    .pix_width           (pix_width),
    .pix_packets_dropped (packets_dropped),
    .pix_short_lines     (short_lines),
    .pix_long_lines      (long_lines)
  );

  // ---------------------------------------------------------------- pix side

  vid_formatter #(.ACC_WIDTH(ACC_WIDTH)) u_formatter (
    .clk         (pix_tree),
    .rst_n       (pix_reset_n),
    .scan_en     (scan_en),
    .cfg_valid   (pix_cfg_valid),
    .format      (pix_format),
    .depth       (pix_depth),
    .width       (pix_width),
    .flush       (pix_flush),
    .vid_data    (vid_data),
    .vid_valid   (vid_valid),
    .vid_ready   (vid_ready),
    .vid_sof     (vid_sof),
    .vid_sol     (vid_sol),
    .vid_eol     (vid_eol),
    .wr_valid    (lb_wr_valid),
    .wr_data     (lb_wr_data),
    .wr_ready    (lb_wr_ready),
    .desc_valid  (desc_valid),
    .desc_sof    (desc_sof),
    .desc_len    (desc_len),
    .desc_ready  (desc_ready),
    .short_lines (short_lines),
    .long_lines  (long_lines)
  );

  pkt_ingress u_pkt_ingress (
    .clk             (pix_tree),
    .rst_n           (pix_reset_n),
    .cfg_valid       (pix_cfg_valid),
    .flush           (pix_flush),
    .pkt_tdata       (pkt_tdata),
    .pkt_tvalid      (pkt_tvalid),
    .pkt_tready      (pkt_tready),
    .pkt_tlast       (pkt_tlast),
    .wr_valid        (pb_wr_valid),
    .wr_addr         (pb_wr_addr),
    .wr_data         (pb_wr_data),
    .wr_committed    (pb_wr_committed),
    .rd_released     (pb_rd_released),
    .packets_dropped (packets_dropped)
  );

  // ---------------------------------------------------------------- buffers

  line_buffer u_line_buffer (
    .pix_clk       (pix_tree),
    .pix_rst_n     (pix_reset_n),
    .wr_valid      (lb_wr_valid),
    .wr_data       (lb_wr_data),
    .wr_ready      (lb_wr_ready),
    .desc_valid    (desc_valid),
    .desc_sof      (desc_sof),
    .desc_len      (desc_len),
    .desc_ready    (desc_ready),
    .pix_flush     (pix_flush),
    .frl_clk       (frl_tree),
    .frl_rst_n     (frl_reset_n),
    .rd_en         (lb_rd_en),
    .rd_col0       (lb_rd_col0),
    .rd_col1       (lb_rd_col1),
    .rd_data0      (lb_rd_data0),
    .rd_data1      (lb_rd_data1),
    .wr_words      (lb_wr_words),
    .rd_words      (lb_rd_words),
    .rd_desc_valid (rd_desc_valid),
    .rd_desc_sof   (rd_desc_sof),
    .rd_desc_len   (rd_desc_len),
    .rd_desc_pop   (rd_desc_pop),
    .frl_link_off  (!frl_cfg_valid || !frl_link_enable),
    .frl_hold_ack  (hold_ack),
    .frl_flush     (frl_flush),
    .flush_busy    (flush_busy)
  );

  packet_buffer u_packet_buffer (
    .pix_clk      (pix_tree),
    .pix_rst_n    (pix_reset_n),
    .pix_flush    (pix_flush),
    .wr_valid     (pb_wr_valid),
    .wr_addr      (pb_wr_addr),
    .wr_data      (pb_wr_data),
    .wr_committed (pb_wr_committed),
    .rd_released  (pb_rd_released),
    .frl_clk      (frl_tree),
    .frl_rst_n    (frl_reset_n),
    .frl_flush    (frl_flush),
    .pkt_ready    (pkt_ready),
    .rd_valid     (pkt_req_valid),
    .rd_count     (pkt_req_count),
    .rd_shift     (pkt_req_shift),
    .rd_chars     (pkt_chars)
  );

  // ---------------------------------------------------------------- frl side

  lb_unpacker u_unpacker (
    .clk          (frl_tree),
    .rst_n        (frl_reset_n),
    .flush        (frl_flush),
    .req_valid    (vid_req_valid),
    .req_count    (vid_req_count),
    .req_shift    (vid_req_shift),
    .req_line_end (vid_req_line_end),
    .rd_en        (lb_rd_en),
    .rd_col0      (lb_rd_col0),
    .rd_col1      (lb_rd_col1),
    .rd_data0     (lb_rd_data0),
    .rd_data1     (lb_rd_data1),
    .wr_words     (lb_wr_words),
    .rd_words     (lb_rd_words),
    .avail_chars  (avail_chars),
    .vid_chars    (vid_chars)
  );

  cb_mapper u_mapper (
    .clk               (frl_tree),
    .rst_n             (frl_reset_n),
    .cfg_valid         (frl_cfg_valid),
    .link_enable       (frl_link_enable),
    .lanes3            (frl_lanes3),
    .pace_rate         (frl_pace_rate),
    .pace_burst        (frl_pace_burst),
    .pace_enable       (frl_pace_enable),
    .flush             (frl_flush),
    .hold_ack          (hold_ack),
    .link_active       (link_active),
    .desc_valid        (rd_desc_valid),
    .desc_sof          (rd_desc_sof),
    .desc_len          (rd_desc_len),
    .desc_pop          (rd_desc_pop),
    .avail_chars       (avail_chars),
    .pkt_ready         (pkt_ready),
    .vid_req_valid     (vid_req_valid),
    .vid_req_count     (vid_req_count),
    .vid_req_shift     (vid_req_shift),
    .vid_req_line_end  (vid_req_line_end),
    .pkt_req_valid     (pkt_req_valid),
    .pkt_req_count     (pkt_req_count),
    .pkt_req_shift     (pkt_req_shift),
    .vid_chars         (vid_chars),
    .pkt_chars         (pkt_chars),
    .quad_valid        (quad_valid),
    .quad_start        (quad_start),
    .quad_chars        (quad_chars),
    .quad_control      (quad_control),
    .quad_absorb       (quad_absorb),
    .quad_odd          (quad_odd),
    .quad_first        (quad_first),
    .quad_last         (quad_last),
    .quad_parity       (quad_parity),
    .quad_parity_index (quad_parity_index),
    .quad_sr           (quad_sr)
  );

  rs_encoder u_rs (
    .clk               (frl_tree),
    .rst_n             (frl_reset_n),
    .quad_valid        (quad_valid),
    .quad_start        (quad_start),
    .quad_chars        (quad_chars),
    .quad_control      (quad_control),
    .quad_absorb       (quad_absorb),
    .quad_odd          (quad_odd),
    .quad_first        (quad_first),
    .quad_last         (quad_last),
    .quad_parity       (quad_parity),
    .quad_parity_index (quad_parity_index),
    .quad_sr           (quad_sr),
    .lane_valid        (lane_valid),
    .lane_start        (lane_start),
    .lane_chars        (lane_chars),
    .lane_control      (lane_control),
    .lane_sr           (lane_sr)
  );

  // Lane 3 is off in 3-lane mode
  for (genvar n = 0; n < 4; n++) begin : gen_lane
    lane_tail #(.LANE(n)) u_lane (
      .clk         (frl_tree),
      .rst_n       (frl_reset_n),
      .enable      (link_active && (n < 3 || !frl_lanes3)),
      .valid       (lane_valid),
      .start       (lane_start),
      .char_in     (lane_chars[16*n +: 16]),
      .control     (lane_control[n]),
      .sr          (lane_sr[n]),
      .phy_data    (phy_data[12*n +: 12]),
      .phy_lane_en (phy_lane_en[n])
    );
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
