--- a/tests/model/rvu_model.sv
+++ b/tests/model/rvu_model.sv
@@ -139,6 +139,11 @@
     return {spare, write_permission, read_permission, 10'(size), 9'(base)};
   endfunction
 
+  function automatic logic [31:0] strict_segment_entry(int base, int size, bit read_permission, bit write_permission,
+                                                       bit strict_bounds, logic [9:0] spare);
+    return {spare, strict_bounds, write_permission, read_permission, 10'(size), 9'(base)};
+  endfunction
+
   // Untimed state of the tables and arrays
   class register_unit;
     logic [31:0] segment [TENANTS][LANES];
@@ -201,6 +206,13 @@
       return (entry[18:9] == 10'd0) || !permission;
     endfunction
 
+    // Whether strict bounds refuse an index that would otherwise be clamped
+    function bit strict_refused(int tenant, int lane, int index);
+      logic [31:0] entry;
+      entry = segment[tenant][lane];
+      return entry[21] && index >= int'(entry[18:9]);
+    endfunction
+
     // Execute one lane operation on its physical word
     function void execute_lane(int lane, int w, lane_request_t request, logic [63:0] packet_operand,
                                output lane_result_t result, output bit value_known, output bit status_known);
@@ -326,7 +338,8 @@
           continue;
         end
 
-        if (refused(tenant, k, int'(packet.lane[k].function_code))) begin
+        if (refused(tenant, k, int'(packet.lane[k].function_code))
+            || strict_refused(tenant, k, int'(packet.lane[k].index))) begin
           result[k].status = 2'd3;
           continue;
         end
