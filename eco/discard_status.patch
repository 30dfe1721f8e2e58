--- a/rtl/tif_mesh_ingress.v
+++ b/rtl/tif_mesh_ingress.v
@@ -319,6 +319,20 @@
     end
 
     // ------------------------------------------------------------------------
+    // Discarded messages
+    // ------------------------------------------------------------------------
+
+    // Counted in the pin registers, where both ports see the opcode
+    wire pin_req_listed;
+    wire req_discard;
+    wire ack_discard;
+
+    assign pin_req_listed = (pin_req_opcode == OP_FILL) | (pin_req_opcode == OP_TLBI) |
+                            (pin_req_opcode == OP_SYNC) | pin_is_cfg;
+    assign req_discard    = pin_req_valid & ~pin_req_listed;
+    assign ack_discard    = pin_ack_valid & (pin_ack_opcode != OP_INV_ACK);
+
+    // ------------------------------------------------------------------------
     // Configuration registers
     // ------------------------------------------------------------------------
 
@@ -326,6 +340,7 @@
     reg [1:0]  die_id;
     reg [3:0]  present;
     reg        error_flag;
+    reg        discard_flag;
 
     wire        cfg_execute;
     wire        cfg_write;
@@ -349,7 +364,7 @@
             ADDR_DIE_ID:  read_value = {19'd0, die_id};
             ADDR_PRESENT: read_value = {17'd0, present};
             ADDR_STATUS:  read_value = {inflight_used, tracker_used, peer_up, 3'd0, walk_done};
-            ADDR_ERROR:   read_value = {20'd0, error_flag};
+            ADDR_ERROR:   read_value = {19'd0, discard_flag, error_flag};
             default:      read_value = 21'd0;
         endcase
     end
@@ -374,12 +389,17 @@
     end
 
     // An error that arrives with the read is kept for the next one
+    wire error_read;
+
+    assign error_read = cfg_execute & ~cfg_write & (out_address == ADDR_ERROR);
+
     always @(posedge clk) begin
         if (reset) begin
-            error_flag <= 1'b0;
+            error_flag   <= 1'b0;
+            discard_flag <= 1'b0;
         end else begin
-            error_flag <= error_event | (error_flag &
-                          ~(cfg_execute & ~cfg_write & (out_address == ADDR_ERROR)));
+            error_flag   <= error_event | (error_flag & ~error_read);
+            discard_flag <= req_discard | ack_discard | (discard_flag & ~error_read);
         end
     end
 
