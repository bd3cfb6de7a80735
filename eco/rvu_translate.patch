--- a/rtl/rvu_translate.sv
+++ b/rtl/rvu_translate.sv
@@ -185,6 +185,7 @@
     logic                      permitted;
     logic                      open;
     logic                      beyond;
+    logic                      strict_refusal;
 
     // T2 lane fields
     rvu_clock_gate u_t2_lane_gate (
@@ -235,8 +236,9 @@
     assign base = entry[8:0];
     assign size = entry[18:9];
     assign permitted = (function_code == OP_READ) ? entry[19] : entry[20];
-    assign open = size != 10'd0 && permitted;
     assign beyond = index >= size;
+    assign strict_refusal = entry[21] && beyond;
+    assign open = size != 10'd0 && permitted && !strict_refusal;
 
     assign lane_execute[lane] = t3_lane_active[lane] && open;
     assign lane_refused[lane] = t3_lane_active[lane] && !open;
