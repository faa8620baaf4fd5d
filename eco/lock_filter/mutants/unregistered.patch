--- a/rtl/piautos_roc.sv
+++ b/rtl/piautos_roc.sv
@@ -187,7 +187,7 @@
     .rst_n(core_reset_n),
     .settings_valid(settings_valid),
     .link_mask(link_mask),
-    .link_locked(link_locked_filtered_q),
+    .link_locked(link_locked | link_locked_q),
     .frame_sent(link_sent_q),
     .request_start(request_start),
     .below_pointer(below_pointer),
