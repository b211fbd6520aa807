// FRL transmit packetizer constants

package frltx_pkg;

  // control characters
  localparam logic [15:0] CHAR_SR    = 16'h5A01;
  localparam logic [15:0] CHAR_SSB   = 16'h5A02;
  localparam logic [15:0] CHAR_BLANK = 16'h5A03;
  localparam logic [15:0] CHAR_GAP   = 16'h5A04;
  localparam logic [15:0] CHAR_SOL   = 16'h5A05;
  localparam logic [15:0] CHAR_SOF   = 16'h5A06;
  localparam logic [15:0] CHAR_EOL   = 16'h5A07;
  localparam logic [15:0] CHAR_DI    = 16'h5A08;

  // 16b/18b headers
  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  // framing
  localparam int BLOCK_CHARS       = 510;
  localparam int BLOCK_DATA_CHARS  = 502;
  localparam int SUPER_BLOCK_QUADS = 511;
  localparam int SUPER_BLOCK_TRIPLETS = 681;
  localparam int SR_PERIOD         = 16;

  // Reed-Solomon generator g(x) = x^4 + 15x^3 + 54x^2 + 120x + 64
  localparam logic [7:0] RS_G3 = 8'd15;
  localparam logic [7:0] RS_G2 = 8'd54;
  localparam logic [7:0] RS_G1 = 8'd120;
  localparam logic [7:0] RS_G0 = 8'd64;

  // video formats
  localparam logic [1:0] FORMAT_444 = 2'd0;
  localparam logic [1:0] FORMAT_422 = 2'd1;
  localparam logic [1:0] FORMAT_420 = 2'd2;
  localparam logic [1:0] FORMAT_DSC = 2'd3;

  localparam logic [1:0] DEPTH_8  = 2'd0;
  localparam logic [1:0] DEPTH_10 = 2'd1;
  localparam logic [1:0] DEPTH_12 = 2'd2;

  // packets
  localparam int PACKET_BEATS = 4;
  localparam int PACKET_CHARS = 16;

  // register map
  localparam logic [9:0] REG_ID     = 10'h000;
  localparam logic [9:0] REG_CTRL   = 10'h001;
  localparam logic [9:0] REG_LINK   = 10'h002;
  localparam logic [9:0] REG_VIDEO  = 10'h003;
  localparam logic [9:0] REG_WIDTH  = 10'h004;
  localparam logic [9:0] REG_PACE   = 10'h005;
  localparam logic [9:0] REG_STATUS = 10'h006;
  localparam logic [9:0] REG_ERRORS = 10'h007;
  localparam logic [31:0] ID_VALUE  = 32'h4652_4C54;

endpackage
