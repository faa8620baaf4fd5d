--- a/rtl/piautos_roc.sv
+++ b/rtl/piautos_roc.sv
@@ -119,13 +119,16 @@
 
   // SLICE RETURN REGISTERS
   // Lock and counter pulses come from the south edge of each slice, so they
-  // are registered once before any decision uses them.
+  // are registered once before any decision uses them. The allocator sees a
+  // lock as high while either of its last two samples is, so that a single
+  // low sample, such as a serializer's phase adjustment, leaves the link live.
   logic [LINKS*QUEUE_COUNT_BITS-1:0] queue_words;
   logic [LINKS-1:0]                  link_locked;
   logic [LINKS-1:0]                  link_event_sent;
   logic [LINKS-1:0]                  link_event_lost;
   logic [LINKS-1:0]                  link_event_lock_loss;
   logic [LINKS-1:0]                  link_locked_q;
+  logic [LINKS-1:0]                  link_locked_filtered_q;   // low after two low samples
   logic [LINKS-1:0]                  link_sent_q;
   logic [LINKS-1:0]                  link_lost_q;
   logic [LINKS-1:0]                  link_lock_loss_q;
@@ -133,11 +136,13 @@
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       link_locked_q <= '0;
+      link_locked_filtered_q <= '0;
       link_sent_q <= '0;
       link_lost_q <= '0;
       link_lock_loss_q <= '0;
     end else begin
       link_locked_q <= link_locked;
+      link_locked_filtered_q <= link_locked | link_locked_q;
       link_sent_q <= link_event_sent;
       link_lost_q <= link_event_lost;
       link_lock_loss_q <= link_event_lock_loss;
@@ -182,7 +187,7 @@
     .rst_n(core_reset_n),
     .settings_valid(settings_valid),
     .link_mask(link_mask),
-    .link_locked(link_locked_q),
+    .link_locked(link_locked_filtered_q),
     .frame_sent(link_sent_q),
     .request_start(request_start),
     .below_pointer(below_pointer),
