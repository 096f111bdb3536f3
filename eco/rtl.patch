diff -ru a/rtl/tbuf.sv b/rtl/tbuf.sv
--- a/rtl/tbuf.sv
+++ b/rtl/tbuf.sv
@@ -115,6 +115,7 @@
     // Sequencer
     logic [2:0] state;
     logic busy;
+    logic px_pending;
     logic credit_return;
     logic rsv_valid;
     logic rsv_lane;
@@ -138,6 +139,7 @@
         .accepting       (accepting),
         .state           (state),
         .busy            (busy),
+        .px_pending      (px_pending),
         .rsv_valid       (rsv_valid),
         .rsv_lane        (rsv_lane),
         .rsv_init        (rsv_init),
@@ -173,6 +175,7 @@
         .s_axi_rresp   (s_axi_rresp),
         .state         (state),
         .busy          (busy),
+        .px_pending    (px_pending),
         .tile_count    (tile_count),
         .clear_color   (clear_color),
         .depth_tol     (depth_tol)
diff -ru a/rtl/tbuf_regs.sv b/rtl/tbuf_regs.sv
--- a/rtl/tbuf_regs.sv
+++ b/rtl/tbuf_regs.sv
@@ -27,6 +27,7 @@
     output logic [1:0]  s_axi_rresp,
     input  logic [2:0]  state,
     input  logic        busy,
+    input  logic        px_pending,
     input  logic [31:0] tile_count,
     output logic [31:0] clear_color,
     output logic [23:0] depth_tol
@@ -156,7 +157,7 @@
                     read_resp_q <= OKAY;
                 end
                 STATUS_INDEX: begin
-                    read_data_q <= {28'd0, busy, state};
+                    read_data_q <= {27'd0, px_pending, busy, state};
                     read_resp_q <= OKAY;
                 end
                 TILE_COUNT_INDEX: begin
diff -ru a/rtl/tbuf_sequencer.sv b/rtl/tbuf_sequencer.sv
--- a/rtl/tbuf_sequencer.sv
+++ b/rtl/tbuf_sequencer.sv
@@ -12,6 +12,7 @@
     output logic        accepting,
     output logic [2:0]  state,
     output logic        busy,
+    output logic        px_pending,
     output logic        rsv_valid,
     output logic        rsv_lane,
     output logic        rsv_init,
@@ -124,6 +125,14 @@
         end
     end
 
+    // Pixels not yet sent (release 1.1)
+    // credits_q plus a credit on its way back is ten less the beats that have been read from the
+    // banks and not yet handshaken on the pixel link, wherever they are. A tile's beats count from
+    // the edge that enters RESOLVE, before its first read, and the bit falls at the edge that
+    // handshakes the last beat, whose credit is then on its way back.
+    assign px_pending = (state_q == RESOLVE) | ~((credits_q == CREDITS)
+                                                 | ((credits_q == CREDITS - 4'd1) & credit_return));
+
     // Clear and read register
     logic rsv_valid_q;
     logic rsv_init_q;
