deliberate test bug: PX_PENDING rises at the edge that enters DRAIN, three edges before RESOLVE
diff -ru a/rtl/tbuf_sequencer.sv b/rtl/tbuf_sequencer.sv
--- a/rtl/tbuf_sequencer.sv
+++ b/rtl/tbuf_sequencer.sv
@@ -130,7 +130,7 @@
     // banks and not yet handshaken on the pixel link, wherever they are. A tile's beats count from
     // the edge that enters RESOLVE, before its first read, and the bit falls at the edge that
     // handshakes the last beat, whose credit is then on its way back.
-    assign px_pending = (state_q == RESOLVE) | ~((credits_q == CREDITS)
+    assign px_pending = (state_q == RESOLVE) | (state_q == DRAIN) | ~((credits_q == CREDITS)
                                                  | ((credits_q == CREDITS - 4'd1) & credit_return));
 
     // Clear and read register
