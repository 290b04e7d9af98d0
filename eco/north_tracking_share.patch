--- a/constraints/quail_acq.sdc
+++ b/constraints/quail_acq.sdc
@@ -82,7 +82,7 @@
 if {$sdc_mode eq "shift"} {
     set tracking_share 0.45
 } else {
-    set tracking_share 0.55
+    set tracking_share 0.65
 }
 set register_share 0.45
 set test_share 0.45
