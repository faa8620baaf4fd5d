--- a/rtl/piautos_roc.sv
+++ b/rtl/piautos_roc.sv
@@ -142,7 +142,7 @@
       link_lock_loss_q <= '0;
     end else begin
       link_locked_q <= link_locked;
-      link_locked_filtered_q <= link_locked | link_locked_q;
+      link_locked_filtered_q <= link_locked | link_locked_filtered_q;
       link_sent_q <= link_event_sent;
       link_lost_q <= link_event_lost;
       link_lock_loss_q <= link_event_lock_loss;
