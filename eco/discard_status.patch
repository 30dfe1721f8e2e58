--- a/rtl/tif_mesh_ingress.v
+++ b/rtl/tif_mesh_ingress.v
@@ -319,6 +319,23 @@
     end
 
     // ------------------------------------------------------------------------
+    // Discarded messages
+    // ------------------------------------------------------------------------
+
+    // A message is counted in the cycle it stands in its pin register, where
+    // both ports see the opcode.
+    wire pin_req_listed;
+    wire req_discard;
+    wire ack_discard;
+    wire discard;
+
+    assign pin_req_listed = (pin_req_opcode == OP_FILL) | (pin_req_opcode == OP_TLBI) |
+                            (pin_req_opcode == OP_SYNC) | pin_is_cfg;
+    assign req_discard    = pin_req_valid & ~pin_req_listed;
+    assign ack_discard    = pin_ack_valid & (pin_ack_opcode != OP_INV_ACK);
+    assign discard        = req_discard | ack_discard;
+
+    // ------------------------------------------------------------------------
     // Configuration registers
     // ------------------------------------------------------------------------
 
@@ -410,8 +427,37 @@
         cfg_rsp_value   <= (cfg_write | cfg_error) ? 21'd0 : read_value;
     end
 
+    // ERROR bit 1 leaves with the response of a read of ERROR as it stands in
+    // the cycle that the response is handed to the response port. The bit
+    // is cleared one cycle later, from registers alone: a response that was
+    // valid and no longer is has been handed over, and a discard counted in
+    // the hand-over cycle stays for the next read.
+    reg  discard_flag;
+    reg  discard_last;
+    reg  cfg_rsp_valid_last;
+    reg  cfg_rsp_error_read;
+    wire cfg_rsp_reads_error;
+    wire discard_reported;
+
+    assign cfg_rsp_reads_error = (cfg_rsp_address == ADDR_ERROR) & ~cfg_rsp_status;
+    assign discard_reported    = cfg_rsp_valid_last & ~cfg_rsp_valid & cfg_rsp_error_read;
+
+    always @(posedge clk) begin
+        cfg_rsp_valid_last <= cfg_rsp_valid;
+        cfg_rsp_error_read <= cfg_rsp_reads_error;
+        if (reset) begin
+            discard_flag <= 1'b0;
+            discard_last <= 1'b0;
+        end else begin
+            discard_last <= discard;
+            discard_flag <= discard | (discard_reported ? discard_last : discard_flag);
+        end
+    end
+
     // Register bits above 20 always read as zero
-    assign cfg_rsp_data      = {11'd0, cfg_rsp_value};
+    assign cfg_rsp_data      = {11'd0, cfg_rsp_value[20:2],
+                                cfg_rsp_value[1] | (cfg_rsp_reads_error & discard_flag),
+                                cfg_rsp_value[0]};
 
     assign cfg_filter_enable = filter_enable;
     assign cfg_die_id        = die_id;
