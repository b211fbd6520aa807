ECO 2 of release 2.0: the packet buffer reads its macros only on a request or while no packet is
ready. make applies this patch to a copy of rtl/ for release 2.1; rtl/ stays release 2.0's RTL.

--- a/rtl/packet_buffer.sv
+++ b/rtl/packet_buffer.sv
@@ -135,11 +135,13 @@
   // Word w lies in macro w[0] at row w[6:1], and the next word in the other macro.
   assign word = pointer_next[8:2];
 
+  // Read only on a request or while no packet is ready, since the rows and their contents can change
+  // only then. Otherwise both macros hold their last read.
   always_ff @(posedge frl_clk) begin
     if (!frl_rst_n) begin
       read_enable <= 1'b0;
     end else begin
-      read_enable <= {committed_packets, 2'd0} != pointer_next[9:2];
+      read_enable <= ({committed_packets, 2'd0} != pointer_next[9:2]) && (rd_valid || !pkt_ready);
     end
   end
 
