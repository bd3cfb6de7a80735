--- a/tests/bench/rvu_tb.sv
+++ b/tests/bench/rvu_tb.sv
@@ -35,6 +35,7 @@
   localparam int ARRIVAL_MARGIN = 40;
   localparam int QUIET_READ_WAITS = 40;
   localparam int RESULT_DELAY = 9;
+  localparam int SEGMENT_WRITE_SPACING = 4;
   localparam int MAX_ERRORS = 40;
   localparam real HCLK_PERIOD = 2.0;
 
@@ -88,6 +89,7 @@
     bit          applied;
     int          bubbles_needed;
     int          bubbles_seen;
+    longint      first_bubble_edge;
     logic [31:0] expected_data;
     logic [31:0] expected_mask;
     bit          expected_known;
@@ -134,6 +136,7 @@
       applied = 0;
       bubbles_needed = 1;
       bubbles_seen = 0;
+      first_bubble_edge = 0;
       expected_data = '0;
       expected_mask = '0;
       expected_known = 0;
@@ -551,13 +554,18 @@
         return;
       end
       if (x.bubbles_seen > 0) begin
-        x.bubbles_seen++;
+        // Skip a bubble 2 or 3 cycles after the first of a segment table
+        // write, because the merged row is not ready to be written in it.
+        if (core_edge >= x.first_bubble_edge + SEGMENT_WRITE_SPACING) begin
+          x.bubbles_seen++;
+        end
         if (x.bubbles_seen >= x.bubbles_needed) begin
           retire_head();
         end
       end else if (core_edge >= x.push_edge + ARRIVAL_MARGIN
                    && (x.write || core_edge >= last_entry_edge + ARRIVAL_MARGIN)) begin
         x.bubbles_seen = 1;
+        x.first_bubble_edge = core_edge;
         if (x.bubbles_needed == 1) begin
           retire_head();
         end
@@ -1314,9 +1322,16 @@
     endtask
 
     // Segment table entries
+    // Strict bounds stay clear here, so that every run but strict judges the
+    // translation of the base build.
     task automatic set_segment(int tenant, int lane, int base, int size, bit read_permission, bit write_permission);
-      bus_write(segment_address(tenant, lane), segment_entry(base, size, read_permission, write_permission,
-                                                            11'(random_below(2048))));
+      set_strict_segment(tenant, lane, base, size, read_permission, write_permission, 0);
+    endtask
+
+    task automatic set_strict_segment(int tenant, int lane, int base, int size, bit read_permission,
+                                      bit write_permission, bit strict_bounds);
+      bus_write(segment_address(tenant, lane), strict_segment_entry(base, size, read_permission, write_permission,
+                                                                   strict_bounds, 10'(random_below(1024))));
     endtask
 
     task automatic set_tenant(int tenant, int base, int size, bit read_permission, bit write_permission);
@@ -2342,7 +2357,7 @@
       note("segment entry written under traffic");
       traffic_kind = TRAFFIC_RANDOM;
       cycles(10);
-      x = bus_issue(segment_address(63, 2), 1, segment_entry(129, 31, 1, 1, 11'h5A5));
+      x = bus_issue(segment_address(63, 2), 1, strict_segment_entry(129, 31, 1, 1, 0, 10'h2D2));
       bus_wait(x);
       cycles(ARRIVAL_MARGIN + 2);
       bubble(1);
@@ -2898,6 +2913,380 @@
       end
     endtask
 
+    // Segment table entries with strict bounds on every lane
+    task automatic set_strict_tenant(int tenant, int base, int size, bit read_permission, bit write_permission,
+                                     bit strict_bounds);
+      for (int k = 0; k < LANES; k++) begin
+        set_strict_segment(tenant, k, base, size, read_permission, write_permission, strict_bounds);
+      end
+    endtask
+
+    // Packet with every lane past the size of its segment
+    function automatic packet_t past_size_packet(int tenant);
+      packet_t packet;
+      int      size;
+      packet = empty_packet(tenant, small_operand());
+      for (int k = 0; k < LANES; k++) begin
+        size = int'(model.segment[tenant][k][18:9]);
+        packet.lane[k] = lane_op(1 + random_below(14), random_below(16), size + random_below(1024 - size),
+                                 small_operand());
+      end
+      return packet;
+    endfunction
+
+    // Indices below, at and past the size of five tenants, on every lane
+    task automatic send_size_edges(int first_tenant);
+      packet_t packet;
+      int      size;
+      int      index;
+      for (int t = first_tenant; t < first_tenant + 5; t++) begin
+        for (int pick = 0; pick < 6; pick++) begin
+          packet = empty_packet(t, random64());
+          for (int k = 0; k < LANES; k++) begin
+            size = int'(model.segment[t][k][18:9]);
+            case (pick)
+              0: index = size - 1;
+              1: index = size;
+              2: index = 1023;
+              3: index = 0;
+              4: index = (size < 1023) ? size + 1 : 1023;
+              default: index = random_below(1024);
+            endcase
+
+            // Set field 0 at the size and at 1023, so that a lane executed there changes its word
+            if (pick == 1 || pick == 2) begin
+              packet.lane[k] = lane_op(5, 4 * random_below(4), index, random64());
+            end else begin
+              packet.lane[k] = lane_op(random_below(16), random_below(16), index, small_operand());
+            end
+          end
+          send(packet);
+          if (chance(50)) begin
+            bubble(1);
+          end
+        end
+      end
+      wait_results();
+    endtask
+
+    // Read the last word of each lane's segment of five tenants over AHB
+    task automatic check_last_words(int first_tenant);
+      logic [31:0] entry;
+      logic [63:0] value;
+      for (int t = first_tenant; t < first_tenant + 5; t++) begin
+        for (int k = 0; k < LANES; k++) begin
+          entry = model.segment[t][k];
+          bus_read_field(k, (int'(entry[8:0]) + int'(entry[18:9]) - 1) % WORDS, 0, value);
+        end
+      end
+    endtask
+
+    // Write bit 21 of one entry under traffic of its tenant, with packets between the two bubbles
+    task automatic write_under_traffic(int tenant, int lane, bit strict_bounds, int between);
+      ahb_transfer x;
+      logic [31:0] entry;
+      entry = model.segment[tenant][lane];
+      entry[21] = strict_bounds;
+      traffic_kind = TRAFFIC_RANDOM;
+      cycles(10);
+      x = bus_issue(segment_address(tenant, lane), 1, entry);
+      bus_wait(x);
+      cycles(ARRIVAL_MARGIN + 2);
+      bubble(1);
+      for (int i = 0; i < between; i++) begin
+        send(past_size_packet(tenant));
+      end
+      bubble(1);
+
+      // Follow a bubble that came too early with one more packet and a bubble that serves
+      if (between + 1 < SEGMENT_WRITE_SPACING) begin
+        send(past_size_packet(tenant));
+        bubble(1);
+      end
+      send(past_size_packet(tenant));
+      send(past_size_packet(tenant));
+      cycles(between + 20);
+      if (!x.applied) begin
+        fail($sformatf("segment write of tenant %0d lane %0d did not take its two bubbles", tenant, lane));
+      end
+      traffic_stop();
+      wait_results();
+    endtask
+
+    // Strict bounds: bit 21 of a segment table entry
+    task automatic run_strict();
+      register_unit   sample;
+      packet_t        packet;
+      result_t        result;
+      bit [LANES-1:0] value_known;
+      bit [LANES-1:0] status_known;
+      int             sizes [5];
+      int             size;
+      int             base;
+      int             index;
+      int             lane;
+      int             between;
+      int             tenant;
+      logic [31:0]    data;
+      logic [31:0]    patterns [4];
+      logic [63:0]    value;
+      logic [15:0]    start;
+      int             spacings [4];
+      int             first_error;
+
+      // Model alone: refused past the size with bit 21, clamped without it
+      note("model sanity");
+      sample = new();
+      sample.write32(segment_address(1, 0), strict_segment_entry(10, 4, 1, 1, 1, '0));
+      sample.write32(segment_address(1, 1), strict_segment_entry(10, 4, 1, 1, 0, '0));
+      sample.write32(segment_address(1, 2), strict_segment_entry(10, 0, 1, 1, 1, '0));
+      sample.write32(segment_address(1, 3), strict_segment_entry(10, 4, 1, 0, 1, '0));
+      sample.write32(clamp_address(1, 0), '0);
+      sample.write32(clamp_address(1, 1), '0);
+      for (int k = 0; k < LANES; k++) begin
+        sample.write_field(k, 13, 0, 64'd100);
+      end
+      packet = empty_packet(1, '0);
+      for (int k = 0; k < LANES; k++) begin
+        packet.lane[k] = lane_op(1, 0, 4, 64'd1);
+      end
+      sample.execute(packet, result, value_known, status_known);
+      if (result[0].status != 2'd3 || result[1].status != 2'd1 || result[2].status != 2'd3 || result[3].status != 2'd3
+          || sample.clamp[1][0] != 16'd0 || sample.clamp[1][1] != 16'd1 || sample.clamp[1][2] != 16'd0
+          || sample.clamp[1][3] != 16'd0 || sample.word[0][13][0] != 64'd100 || sample.word[1][13][0] != 64'd101) begin
+        fail("model strict bounds at the size");
+      end
+      packet = empty_packet(1, '0);
+      packet.lane[0] = lane_op(1, 0, 3, 64'd1);
+      sample.execute(packet, result, value_known, status_known);
+      if (result[0].status != 2'd1 || sample.word[0][13][0] != 64'd101) begin
+        fail("model strict bounds below the size");
+      end
+      sample.write32(segment_address(1, 0), strict_segment_entry(10, 4, 1, 1, 0, '1));
+      packet.lane[0] = lane_op(1, 0, 1023, 64'd1);
+      sample.execute(packet, result, value_known, status_known);
+      if (result[0].status != 2'd1 || sample.clamp[1][0] != 16'd1 || sample.word[0][13][0] != 64'd102) begin
+        fail("model strict bounds cleared");
+      end
+
+      // Tenants 80 to 84 with bit 21 and 85 to 89 without, each lane through every size
+      note("segment setup");
+      set_tenant(79, 0, 512, 1, 1);
+      sizes = '{1, 7, 300, 512, 1023};
+      for (int j = 0; j < 5; j++) begin
+        for (int k = 0; k < LANES; k++) begin
+          size = sizes[(j + k) % 5];
+          base = 37 * j + 101 * k;
+          set_strict_segment(80 + j, k, base, size, 1, 1, 1);
+          set_strict_segment(85 + j, k, base, size, 1, 1, 0);
+        end
+      end
+      set_strict_tenant(90, 20, 0, 1, 1, 1);
+      set_strict_tenant(91, 20, 8, 1, 0, 1);
+      for (int t = 92; t <= 95; t++) begin
+        for (int k = 0; k < LANES; k++) begin
+          set_strict_segment(t, k, 200 + 16 * k, 16, 1, 1, k == t - 92);
+        end
+      end
+      set_strict_tenant(98, 400, 8, 1, 1, 1);
+      for (int t = 100; t < 116; t++) begin
+        set_tenant(t, 256 + 16 * (t - 100), 16, 1, 1);
+      end
+      for (int t = 80; t < 116; t++) begin
+        set_clamps(t, 16'(100 * t), 16'(100 * t + 1), 16'(100 * t + 2), 16'(100 * t + 3));
+      end
+      bus_fence();
+      note("filling every word");
+      fill_words(79, 0, 512);
+
+      // Size - 1, size and 1023 with bit 21 set, then clear
+      note("indices at and past the size with bit 21 set");
+      send_size_edges(80);
+      check_last_words(80);
+      for (int t = 80; t <= 84; t++) begin
+        check_clamps(t);
+        for (int k = 0; k < LANES; k++) begin
+          if (model.clamp[t][k] != 16'(100 * t + k)) begin
+            fail($sformatf("model counted a clamp of tenant %0d lane %0d under strict bounds", t, k));
+          end
+        end
+      end
+      note("indices at and past the size with bit 21 clear");
+      send_size_edges(85);
+      check_last_words(85);
+      for (int t = 85; t <= 89; t++) begin
+        check_clamps(t);
+        for (int k = 0; k < LANES; k++) begin
+          if (model.clamp[t][k] < 16'(100 * t + k + 2)) begin
+            fail($sformatf("model missed clamps of tenant %0d lane %0d", t, k));
+          end
+        end
+      end
+
+      // Size 0 and a missing write permission with bit 21 set
+      note("size 0 and read-only segments with bit 21 set");
+      for (int i = 0; i < 8; i++) begin
+        packet = empty_packet(90, random64());
+        for (int k = 0; k < LANES; k++) begin
+          case (i % 4)
+            0: index = 0;
+            1: index = 1;
+            2: index = 1023;
+            default: index = random_below(1024);
+          endcase
+          packet.lane[k] = lane_op(random_below(16), random_below(16), index, small_operand());
+        end
+        send(packet);
+        packet = empty_packet(91, random64());
+        for (int k = 0; k < LANES; k++) begin
+          case (i % 4)
+            0: packet.lane[k] = lane_op(0, 4 * random_below(4), 3, small_operand());
+            1: packet.lane[k] = lane_op(0, 4 * random_below(4), 8 + random_below(1016), small_operand());
+            2: packet.lane[k] = lane_op(1 + random_below(15), random_below(16), 3, small_operand());
+            default: packet.lane[k] = lane_op(1 + random_below(15), random_below(16), 8 + random_below(1016),
+                                              small_operand());
+          endcase
+        end
+        send(packet);
+        if (i >= 4) begin
+          bubble(1);
+        end
+      end
+      wait_results();
+      check_clamps(90);
+      check_clamps(91);
+
+      // Tenant 92 + r has bit 21 on lane r alone; three packets of a tenant in a row
+      note("one lane refused by bit 21 while the others clamp");
+      for (int round = 0; round < 24; round++) begin
+        tenant = 92 + (round / 3) % 4;
+        packet = empty_packet(tenant, random64());
+        for (int k = 0; k < LANES; k++) begin
+          index = (round % 6 == 5 && k == (round / 6) % 4) ? random_below(16) : 16 + random_below(1008);
+          packet.lane[k] = lane_op(1 + random_below(14), random_below(16), index, small_operand());
+        end
+        send(packet);
+        if (round >= 12 && chance(40)) begin
+          bubble(random_below(3));
+        end
+      end
+      wait_results();
+      for (int t = 92; t <= 95; t++) begin
+        check_clamps(t);
+        for (int k = 0; k < LANES; k++) begin
+          start = 16'(100 * t + k);
+          if ((k == t - 92) ? model.clamp[t][k] != start : model.clamp[t][k] < start + 16'd4) begin
+            fail($sformatf("model clamp count of tenant %0d lane %0d is %0d from %0d", t, k, model.clamp[t][k], start));
+          end
+        end
+      end
+
+      // Bit 21 alone, every bit but bit 21, and both with the spare bits
+      note("bit 21 read back over AHB");
+      patterns = '{32'h0020_0000, 32'hFFDF_FFFF, 32'h5A5F_0C31, 32'hFFFF_FFFF};
+      foreach (patterns[i]) begin
+        for (int k = 0; k < LANES; k++) begin
+          bus_write(segment_address(97, k), patterns[i] ^ (32'(k) << 24));
+        end
+        for (int k = 0; k < LANES; k++) begin
+          bus_read(segment_address(97, k), data);
+          if (data !== (patterns[i] ^ (32'(k) << 24))) begin
+            fail($sformatf("segment entry of tenant 97 lane %0d reads %h after writing %h", k, data,
+                           patterns[i] ^ (32'(k) << 24)));
+          end
+        end
+      end
+      for (int i = 0; i < 4; i++) begin
+        packet = empty_packet(97, random64());
+        for (int k = 0; k < LANES; k++) begin
+          packet.lane[k] = lane_op(5, 4 * random_below(4), (i % 2 == 0) ? 1022 : 1023, random64());
+        end
+        send(packet);
+      end
+      wait_results();
+      check_clamps(97);
+
+      // Lane words inside and past a strict segment, written and read over AHB
+      note("AHB access to the array words of a strict segment");
+      for (int k = 0; k < LANES; k++) begin
+        bus_write_field(k, 402, 0, random64());
+        bus_write_field(k, 407, FIELDS - 1, random64());
+        bus_write_field(k, 408, 0, random64());
+        bus_write(array_address(k, 409, 0, 1), 32'(random64()));
+      end
+      for (int k = 0; k < LANES; k++) begin
+        bus_read_field(k, 402, 0, value);
+        bus_read_field(k, 407, FIELDS - 1, value);
+        bus_read_field(k, 408, 0, value);
+        bus_read_field(k, 409, 0, value);
+      end
+      for (int i = 0; i < 3; i++) begin
+        packet = empty_packet(98, random64());
+        for (int k = 0; k < LANES; k++) begin
+          case (i)
+            0: packet.lane[k] = lane_op(0, 0, 2, '0);
+            1: packet.lane[k] = lane_op(5, 4, 8 + k, random64());
+            default: packet.lane[k] = lane_op(15, FIELDS - 1, 7, '0);
+          endcase
+        end
+        send(packet);
+      end
+      wait_results();
+      for (int k = 0; k < LANES; k++) begin
+        bus_read_field(k, 407, 0, value);
+        bus_read_field(k, 408, 0, value);
+        bus_read_field(k, 409, 0, value);
+      end
+      check_clamps(98);
+
+      // Random traffic over every segment of the run
+      note("random traffic over strict and plain segments");
+      traffic_tenants.delete();
+      for (int t = 80; t <= 98; t++) begin
+        if (t != 96) begin
+          traffic_tenants.push_back(t);
+        end
+      end
+      traffic_codes.delete();
+      for (int c = 0; c < 16; c++) begin
+        traffic_codes.push_back(c);
+      end
+      traffic_index_limit = 1024;
+      traffic_small_operands = 1;
+      traffic_lane_percent = 75;
+      traffic_bubble_percent = 10;
+      traffic_kind = TRAFFIC_RANDOM;
+      for (int i = 0; i < 3; i++) begin
+        cycles(1000);
+        note($sformatf("%0d random cycles, %0d results checked", (i + 1) * 1000, results_seen));
+      end
+      traffic_stop();
+      wait_results();
+      foreach (traffic_tenants[i]) begin
+        check_clamps(traffic_tenants[i]);
+      end
+
+      // Bit 21 set and cleared under traffic of its tenant, with packets between the two bubbles
+      // Each round has a tenant, clamp counts and words of its own, so that a
+      // miss in one round does not spread to the next.
+      note("bit 21 written between packets of one tenant");
+      spacings = '{1, 2, 3, 5};
+      for (int round = 0; round < 16; round++) begin
+        tenant = 100 + round;
+        lane = round % 4;
+        between = spacings[round / 4];
+        first_error = errors;
+        traffic_setup(tenant, 1, 32, 0);
+        traffic_lane_percent = 100;
+        traffic_bubble_percent = 0;
+        traffic_small_operands = 1;
+        write_under_traffic(tenant, lane, 1, between);
+        write_under_traffic(tenant, lane, 0, between);
+        check_clamps(tenant);
+        note($sformatf("lane %0d set and cleared, bubbles %0d cycles apart, %0d mismatches", lane, between + 1,
+                       errors - first_error));
+      end
+    endtask
   endclass
 
   bench_procedures bench = new();
@@ -3162,6 +3551,7 @@
       "resets_core": bench.run_resets_core();
       "resets_fabric": bench.run_resets_fabric();
       "resets_both": bench.run_resets_both();
+      "strict": bench.run_strict();
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
     bench.traffic_stop();
