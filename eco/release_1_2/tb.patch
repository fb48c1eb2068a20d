--- a/tb/nuc_tb.sv
+++ b/tb/nuc_tb.sv
@@ -48,6 +48,10 @@
   localparam bit [7:0] ADDRESS_BIST_STATUS = 8'h12;
   localparam bit [7:0] ADDRESS_FRAME_COUNT = 8'h13;
 
+  // VERSION AND RESET RATE
+  localparam bit [7:0] MAP_VERSION = 8'h02;
+  localparam bit [7:0] RESET_UPDATE_RATE = 8'h08;
+
   // STATUS CODES
   localparam bit [7:0] CODE_NONE = 8'h00;
   localparam bit [7:0] CODE_OK = 8'h01;
@@ -237,7 +241,7 @@
 
   function automatic void staged_reset();
     staged[2] = 8'h00;
-    staged[3] = 8'h10;
+    staged[3] = RESET_UPDATE_RATE;
     staged[4] = 8'h00;
     staged[5] = 8'h00;
     staged[6] = 8'h00;
@@ -924,14 +928,15 @@
     endtask
 
     // CONFIGURATION ACCESS
-    task automatic program_config(model_config_t value);
+    // Without write_rate, UPDATE_RATE keeps the value that it holds
+    task automatic program_config(model_config_t value, bit write_rate = 1);
       expect_write(ADDRESS_T_REF_L, value.t_ref[7:0]);
       expect_write(ADDRESS_T_REF_H, value.t_ref[15:8]);
       expect_write(ADDRESS_EDGE_L, value.edge_threshold[7:0]);
       expect_write(ADDRESS_EDGE_H, value.edge_threshold[15:8]);
       expect_write(ADDRESS_MOTION_L, value.motion_threshold[7:0]);
       expect_write(ADDRESS_MOTION_H, value.motion_threshold[15:8]);
-      expect_write(ADDRESS_UPDATE_RATE, {2'b00, value.update_rate});
+      if (write_rate) expect_write(ADDRESS_UPDATE_RATE, {2'b00, value.update_rate});
       expect_write(ADDRESS_CONTROL, {6'b000000, value.motion_bypass, value.update_en});
     endtask
 
@@ -961,6 +966,24 @@
       end
     endtask
 
+    // Reads of UPDATE_RATE and VERSION, sent at once
+    task automatic check_first_reads(string when);
+      int rate_tag;
+      int version_tag;
+      bit [7:0] data;
+      bit [7:0] code;
+      rate_tag = ring_post(1'b0, NODE_ID, ADDRESS_UPDATE_RATE, 8'h00);
+      version_tag = ring_post(1'b0, NODE_ID, ADDRESS_VERSION, 8'h00);
+      ring_collect(rate_tag, data, code);
+      if (code != CODE_OK || data != RESET_UPDATE_RATE)
+        fail($sformatf("UPDATE_RATE reads %h code %h in the first packet %s, expected %h", data, code, when,
+                       RESET_UPDATE_RATE));
+      ring_collect(version_tag, data, code);
+      if (code != CODE_OK || data != MAP_VERSION)
+        fail($sformatf("VERSION reads %h code %h in the second packet %s, expected %h", data, code, when,
+                       MAP_VERSION));
+    endtask
+
     task automatic check_status(bit [7:0] expected, bit [7:0] mask = 8'hFF);
       bit [7:0] value;
       read_status(value);
@@ -1177,8 +1200,9 @@
     endtask
 
     // Asserted just after a clk edge, the release exactly length_ns later. With next_frame, that
-    // frame's header waits at the input from the assertion on.
-    task automatic core_reset_pulse(real length_ns = RESET_NS, int next_frame = -1);
+    // frame's header waits at the input from the assertion on. With read_first, the ring is idle at the
+    // release and reads of UPDATE_RATE and VERSION start in the next ring_clk cycle.
+    task automatic core_reset_pulse(real length_ns = RESET_NS, int next_frame = -1, bit read_first = 0);
       @(posedge clk);
       #(2.0);
       rst_n = 1'b0;
@@ -1190,12 +1214,17 @@
       #(length_ns - 0.5);
       rst_n = 1'b1;
       transferred_config = staged_config();
+      if (read_first) begin
+        if (ring_position != 0 || ring_queue.size() > 0) fail("bench: the ring is busy at the release of rst_n");
+        check_first_reads("after rst_n");
+      end
     endtask
 
     // Asserted just after a ring_clk edge. With send_first, a write of CONTROL starts in the first
     // ring_clk cycle after the release; the node ignores the ring until its third edge, so that
-    // packet must be lost.
-    task automatic ring_reset_pulse(bit send_first, real length_ns = RESET_NS);
+    // packet must be lost. With read_first instead, reads of UPDATE_RATE and VERSION start at that
+    // third edge, the first at which the node serves a packet.
+    task automatic ring_reset_pulse(bit send_first, real length_ns = RESET_NS, bit read_first = 0);
       ring_packet_t packet;
       @(posedge ring_clk);
       #(3.0);
@@ -1210,6 +1239,19 @@
       #(length_ns);
       ring_rst_n = 1'b1;
       transferred_config = RESET_CONFIG;
+
+      // The driver puts a byte out 2 ns after an edge, so the first byte driven after the second edge
+      // is sampled at the third
+      if (read_first) begin
+        repeat (2) @(posedge ring_clk);
+        #(1.0);
+        ring_mark_lost();
+        ring_relaxed = 0;
+        ring_hold = 0;
+        check_first_reads("after ring_rst_n");
+        return;
+      end
+
       if (send_first) begin
         packet.bytes = {8'h00, 8'h03, ADDRESS_CONTROL, 1'b1, NODE_ID};
         packet.length = 4;
@@ -1459,12 +1501,15 @@
       check_idle_status();
     endtask
 
+    // UPDATE_RATE is never written, so the second frame's update runs at the reset rate and the third
+    // frame's output shows it
     task automatic test_partial();
       start_up();
-      program_config(make_config(0, 1, 32, 20000, 600, 64));
+      program_config(make_config(0, 1, RESET_UPDATE_RATE, 20000, 600, 64), 0);
       table_fill_value(-16'sd100);
       table_write_word(37, 77, 16'sd3000);
       settle_config();
+      check_config_readback();
 
       queue_frame(SCENE_TEXTURE, 1);
       queue_frame(SCENE_TEXTURE, 2);
@@ -1472,11 +1517,15 @@
       wait_headers(1);
       wait_cycles(2000);
       expect_write(ADDRESS_CONTROL, 8'h03);
+      if (transferred_config.update_rate != RESET_UPDATE_RATE[5:0])
+        fail("bench: the update of the partial run does not take the reset rate");
       wait_headers(2);
       wait_cycles(2000);
       expect_write(ADDRESS_CONTROL, 8'h00);
       wait_frames_done();
       drain_timeline(20000);
+      if (writes_by_frame[1] != LINES * BEATS)
+        fail($sformatf("bench: the second frame of the partial run writes back %0d words", writes_by_frame[1]));
       check_idle_status();
     endtask
 
@@ -1616,6 +1665,7 @@
       bit [7:0] code;
       int tag;
       int headers_before;
+      int first_frame;
 
       start_up();
       program_config(make_config(0, 0, 16, 20000, 600, 64));
@@ -1738,6 +1788,54 @@
       check_status(8'h00, 8'hFF);
       expect_read(ADDRESS_FRAME_COUNT, 8'h00);
       drain_timeline(20000);
+
+      // update on and UPDATE_RATE at its reset value through rst_n alone, ring_rst_n alone and both
+      // together. Each frame's output shows the write-back of the frame before it, and the table
+      // reads show that of the last one. Each reset waits for the write-back of the last lines,
+      // which it would cut short.
+      expect_write(ADDRESS_CONTROL, 8'h03);
+      settle_config();
+      first_frame = frames_started;
+      queue_frame(SCENE_TEXTURE, 6);
+      wait_frames_done();
+      check_idle_status();
+
+      core_reset_pulse(RESET_NS, 7, 1);
+      wait_frames_done();
+      check_idle_status();
+      settle_config();
+      check_config_readback();
+
+      ring_reset_pulse(0, RESET_NS, 1);
+      settle_config();
+      check_config_readback();
+      expect_write(ADDRESS_CONTROL, 8'h03);
+      settle_config();
+      queue_frame(SCENE_TEXTURE, 8);
+      wait_frames_done();
+      check_idle_status();
+
+      fork
+        core_reset_pulse();
+        ring_reset_pulse(0, RESET_NS, 1);
+      join
+      staged_reset();
+      transferred_config = RESET_CONFIG;
+      settle_config();
+      check_config_readback();
+      expect_write(ADDRESS_CONTROL, 8'h03);
+      settle_config();
+      queue_frame(SCENE_TEXTURE, 9);
+      wait_frames_done();
+      for (int position = 0; position < 16; position++) begin
+        shortint read_value;
+        table_read_word(position * 12 + 5, position * 16 + 3, read_value);
+      end
+      drain_timeline(20000);
+      for (int index = first_frame; index < first_frame + 4; index++) begin
+        if (!writes_by_frame.exists(index) || writes_by_frame[index] != LINES * BEATS)
+          fail($sformatf("bench: frame %0d does not write back every word at the reset rate", index));
+      end
     endtask
 
     task automatic test_ring();
@@ -1750,7 +1848,7 @@
       settle_config();
 
       // every register at full ring rate, against its reset value
-      reset_values = '{8'h4E, 8'h01, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h01, 8'h40, 8'h00,
+      reset_values = '{8'h4E, MAP_VERSION, 8'h00, RESET_UPDATE_RATE, 8'h00, 8'h00, 8'h00, 8'h01, 8'h40, 8'h00,
                        8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
       for (int address = 0; address < 20; address++) tags.push_back(ring_post(1'b0, NODE_ID, 8'(address), 8'h00));
       for (int address = 0; address < 20; address++) begin
@@ -1774,7 +1872,7 @@
           expect_write(8'(address), 8'hA5, CODE_BAD_ADDRESS);
       end
       expect_read(ADDRESS_ID, 8'h4E);
-      expect_read(ADDRESS_VERSION, 8'h01);
+      expect_read(ADDRESS_VERSION, MAP_VERSION);
       expect_read(ADDRESS_BIST_STATUS, 8'h00);
       expect_write(ADDRESS_TABLE_ADDR_H, 8'd192, CODE_BAD_ADDRESS);
       expect_write(ADDRESS_TABLE_ADDR_H, 8'd255, CODE_BAD_ADDRESS);
@@ -1804,7 +1902,7 @@
       expect_read(ADDRESS_T_REF_L, 8'h9A);
       expect_write(ADDRESS_UPDATE_RATE, 8'hFF);
       expect_read(ADDRESS_UPDATE_RATE, 8'h3F);
-      expect_write(ADDRESS_UPDATE_RATE, 8'h10);
+      expect_write(ADDRESS_UPDATE_RATE, RESET_UPDATE_RATE);
 
       // commits in consecutive packets at full ring rate, several rounds in a row (review R9)
       for (int round = 0; round < 6; round++) begin
@@ -2165,6 +2263,7 @@
     test_scan_in = 8'h00;
     test_bist_en = 1'b0;
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    if (staged_config() != RESET_CONFIG) fail("bench: the register reset values differ from the model's");
     sequences = new();
 
     case (test_name)
