Release 1.4 bench: ID 0x5E67_0003, and MALFORMED and DROPPED cleared by a write, with the lane
idle, in traffic, on the edge of an event, at saturation and in a core reset.

diff -ruN a/tb/segura_tq_tb.sv b/tb/segura_tq_tb.sv
--- a/tb/segura_tq_tb.sv
+++ b/tb/segura_tq_tb.sv
@@ -38,7 +38,8 @@
   localparam logic [11:0] REG_MALFORMED = 12'h048;
   localparam logic [11:0] REG_DROPPED = 12'h04C;
   localparam logic [11:0] REG_CAPS = 12'h050;
-  localparam logic [31:0] ID_VALUE = 32'h5E67_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5E67_0003;
+  localparam int COUNTER_FULL = 'hFFFF;
 
   // Unit kinds sent by the feed model
   localparam int GOOD = 0;
@@ -75,6 +76,7 @@
   localparam int ERROR_LIMIT = 20;
   localparam int CREDIT_GRACE = 32;
   localparam int CYCLE_NEVER = 32'h7FFF_FFFF;
+  localparam int SWEEP_CYCLES = 16;
 
   // A formed header waits behind at most four queued beats and the output
   // register, so the previous packet's sixth beat from the end has been
@@ -231,6 +233,10 @@
   bit          core_was_live;
   logic [68:0] feed_in_previous;
   int          feed_errors;
+  int          short_vector;
+  int          passed_headers;
+  bit          passed_watch;
+  realtime     core_rise_time;
 
   // Result model
   typedef struct packed {
@@ -477,6 +483,15 @@
     repeat (cycles) @(posedge core_clk);
   endtask
 
+  always @(posedge core_clk) core_rise_time = $realtime;
+
+  // At the 1 ns core period the two clocks line up again every 5 ns, so an
+  // access started on a falling fabric edge in the first half of a core cycle
+  // meets the core clock at the same phase every time.
+  task automatic align_to_core();
+    do @(negedge fabric_clk); while ($realtime - core_rise_time >= core_period / 2.0);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Feed driver
 
@@ -533,14 +548,14 @@
           expect_queue.push_back(packet);
         end
       end else begin
-        expected_dropped = expected_dropped + 1;
+        if (expected_dropped < COUNTER_FULL) expected_dropped = expected_dropped + 1;
       end
     end else begin
       open_unit_beats = open_unit_beats + 1;
     end
     if (beat.unit_end && open_unit_accepted && !open_unit_good) begin
       lane_units = lane_units - 1;
-      expected_malformed = expected_malformed + 1;
+      if (expected_malformed < COUNTER_FULL) expected_malformed = expected_malformed + 1;
     end
   endfunction
 
@@ -574,6 +589,21 @@
     end
   end
 
+  // Single-beat headers of lane 0 with an unsupported size and last, which a
+  // lane with no credited half counts only as dropped
+  function automatic void queue_stray_headers(input int count);
+    beat_t beat;
+    for (int i = 0; i < count; i++) begin
+      beat = '0;
+      beat.data = random_word(rng_feed);
+      beat.data[41:40] = 2'd2;
+      beat.tag = 3'd0;
+      beat.last = 1'b1;
+      beat.foreign = 1'b1;
+      feed_queue.push_back(beat);
+    end
+  endfunction
+
   // Jobs for the sender. Malformed kinds take data_beats data beats with last
   // on the final one, and field_value as the bad size or QP.
   function automatic void queue_unit(input int vector, input int kind, input int data_beats,
@@ -980,6 +1010,7 @@
                                          feed_in_previous[67:65], feed_in_previous[64], feed_in_previous[63:0])));
       end
     end
+    if (passed_watch && feed_out_valid === 1'b1 && feed_out_tag === 3'd0) passed_headers = passed_headers + 1;
     feed_in_previous = {feed_in_valid, feed_in_tag, feed_in_last, feed_in_data};
     if (core_rst_n) core_was_live = 1'b1;
 
@@ -1419,6 +1450,130 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Counters that a write clears
+
+  function automatic void set_counter(input logic [11:0] address, input int count);
+    if (address == REG_MALFORMED) begin
+      expected_malformed = count;
+    end else begin
+      expected_dropped = count;
+    end
+  endfunction
+
+  function automatic int counter_model(input logic [11:0] address);
+    return address == REG_MALFORMED ? expected_malformed : expected_dropped;
+  endfunction
+
+  // A write of any value, then a read at once
+  task automatic clear_counter(input logic [11:0] address, input string when);
+    reg_write(address, next_random(rng_ahb));
+    set_counter(address, 0);
+    reg_expect(address, 32'h0, $sformatf("%s right after a clear %s", reg_name(address), when));
+  endtask
+
+  // A header and one data beat with last, which ends the unit early. Sent on
+  // a credit it is malformed, and with no credited half it is dropped.
+  function automatic job_t short_unit(input bit wait_credit);
+    job_t job;
+    job = '0;
+    job.vector = 16'(short_vector);
+    job.kind = 4'(EARLY_LAST);
+    job.data_beats = 16'd1;
+    job.wait_credit = wait_credit;
+    job.tag = lane_tag;
+    return job;
+  endfunction
+
+  task automatic short_units(input int count, input bit wait_credit);
+    for (int i = 0; i < count; i++) job_queue.push_back(short_unit(wait_credit));
+    wait_feed_idle();
+    core_wait(24);
+  endtask
+
+  // One clear against one event of the same counter, whose header goes on
+  // the bus offset core cycles after the write starts
+  task automatic clear_against_event(input logic [11:0] address, input bit wait_credit, input int offset,
+                                     output logic [31:0] count);
+    job_t job;
+    job = short_unit(wait_credit);
+    align_to_core();
+    fork
+      reg_write(address, next_random(rng_ahb));
+      begin
+        core_wait(offset);
+        build_beats(job);
+      end
+    join
+    wait_feed_idle();
+    core_wait(24);
+    reg_read(address, count);
+    set_counter(address, int'(count));
+  endtask
+
+  // Clears swept across an event a cycle apart. An event before the clear
+  // leaves 0 and one after it leaves 1. The last offset that leaves 0 puts
+  // the event on the clear's own edge, where the clear must win. Each clear
+  // meets a count of 1 or 2, so an event that wins shows as 2 or more.
+  task automatic sweep_clear(input logic [11:0] address, input bit wait_credit, output int same_edge);
+    logic [31:0] count;
+    int first_one;
+    string outcomes;
+    same_edge = -1;
+    first_one = -1;
+    outcomes = "";
+    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
+      short_units(1, wait_credit);
+      if (wait_credit) begin
+        while (credits_held < 2) @(posedge core_clk);
+      end
+      clear_against_event(address, wait_credit, offset, count);
+      outcomes = {outcomes, $sformatf(" %0d", count)};
+      if (count == 0 && first_one < 0) begin
+        same_edge = offset;
+      end else if (count == 1) begin
+        if (first_one < 0) first_one = offset;
+      end else if (count == 0) begin
+        fail($sformatf("%s reads 0 after a clear with its event %0d cycles after the write, but 1 with the event %0d cycles after",
+                       reg_name(address), offset, first_one));
+      end else begin
+        fail($sformatf("%s reads %0d after a clear with its event %0d cycles after the write, expected 0 or 1",
+                       reg_name(address), count, offset));
+      end
+    end
+    $display("%s after a clear against an event at offsets 0 to %0d:%s", reg_name(address), SWEEP_CYCLES - 1, outcomes);
+    if (same_edge < 0 || first_one < 0) begin
+      fail($sformatf("the clears of %s did not sweep across the event", reg_name(address)));
+    end else begin
+      $display("%s: the event meets the clear on one edge at offset %0d", reg_name(address), same_edge);
+    end
+  endtask
+
+  // Events up to 0xFFFF, one more that must leave it there, a clear on the
+  // edge of another event, and counting again from 0
+  task automatic saturate_and_clear(input logic [11:0] address, input bit wait_credit, input int same_edge);
+    logic [31:0] count;
+    int planned;
+    planned = counter_model(address);
+    while (planned < COUNTER_FULL) begin
+      job_queue.push_back(short_unit(wait_credit));
+      planned = planned + 1;
+      while (job_queue.size() + feed_queue.size() > 256) @(posedge core_clk);
+    end
+    wait_feed_idle();
+    core_wait(24);
+    reg_expect(address, COUNTER_FULL, $sformatf("%s after %0d events", reg_name(address), COUNTER_FULL));
+    short_units(1, wait_credit);
+    reg_expect(address, COUNTER_FULL, $sformatf("%s after one event more than it holds", reg_name(address)));
+    if (wait_credit) begin
+      while (credits_held < 2) @(posedge core_clk);
+    end
+    clear_against_event(address, wait_credit, same_edge, count);
+    if (count != 0) fail($sformatf("%s reads %08h after a clear on the edge of an event at 0xFFFF", reg_name(address), count));
+    short_units(1, wait_credit);
+    reg_expect(address, 32'h1, $sformatf("%s after a clear at 0xFFFF and one event", reg_name(address)));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
 
   task automatic test_workload();
@@ -1511,6 +1666,10 @@
   task automatic test_malformed();
     int units [$];
     int unit32;
+    logic [31:0] done;
+    logic [31:0] data;
+    logic [11:0] address;
+    int same_edge;
 
     feed_other_pct = 30;
     feed_interleave_pct = 20;
@@ -1551,6 +1710,69 @@
     check_malformed_so_far();
     if (expected_malformed != 11) fail($sformatf("malformed run sent %0d malformed units, planned 11", expected_malformed));
     final_checks();
+
+    // Two dropped units: with the lane disabled, the two credits held are
+    // spent on malformed units and two headers then go out with none.
+    short_vector = units[0];
+    set_lane(3'd4, 1'b0);
+    short_units(2, 1'b1);
+    short_units(2, 1'b0);
+    set_lane(3'd4, 1'b1);
+    expect_credits(2);
+    check_counters();
+
+    // Writes to every other word up to 0x07C and to the counters' addresses
+    // with one upper address bit flipped must leave both counts, with the
+    // lane idle. RW registers get the value that they hold.
+    core_wait(200);
+    reg_read(REG_UNITS_DONE, done);
+    if (done == 0) fail("UNITS_DONE reads 0 after the malformed run's good units");
+    reg_write(REG_UNITS_DONE, 32'h0);
+    for (int word = 0; word < 32; word++) begin
+      address = 12'(word * 4);
+      if (writable_bits(address) != 0) begin
+        reg_read(address, data);
+        reg_write(address, data);
+      end else if (address != REG_MALFORMED && address != REG_DROPPED) begin
+        reg_write(address, 32'hFFFF_FFFF);
+      end
+    end
+    for (int bit_index = 7; bit_index < 12; bit_index++) begin
+      reg_write(REG_MALFORMED ^ (12'h1 << bit_index), 32'hFFFF_FFFF);
+      reg_write(REG_DROPPED ^ (12'h1 << bit_index), 32'hFFFF_FFFF);
+    end
+    reg_expect(REG_UNITS_DONE, done, "UNITS_DONE after writes of 0 and of all ones");
+    check_counters();
+
+    // each counter cleared with the lane idle, the other one kept
+    clear_counter(REG_MALFORMED, "with the lane idle");
+    check_counters();
+    short_units(1, 1'b1);
+    core_wait(200);
+    clear_counter(REG_DROPPED, "with the lane idle");
+    check_counters();
+
+    // a clear while units stream, then counting again from 0
+    ready_stall_pct = 30;
+    queue_unit(units[1], EARLY_LAST, 3, 0, 1'b1);
+    queue_unit(units[2], GOOD, 0, 0, 1'b1);
+    queue_unit(units[3], GOOD, 0, 0, 1'b1);
+    queue_unit(units[4], GOOD, 0, 0, 1'b1);
+    wait_feed_idle();
+    while (!(packet_started && packet_beat >= 20)) @(posedge core_clk);
+    clear_counter(REG_MALFORMED, "while units stream");
+    queue_unit(units[0], BAD_QP, 5, 90, 1'b1);
+    queue_unit(units[1], GOOD, 0, 0, 1'b1);
+    queue_unit(units[2], LAST_ON_HEADER, 0, 0, 1'b1);
+    check_malformed_so_far();
+
+    // a clear on the edge of a malformed unit's end, then saturation
+    wait_results_done();
+    ready_stall_pct = 0;
+    feed_interleave_pct = 0;
+    sweep_clear(REG_MALFORMED, 1'b1, same_edge);
+    saturate_and_clear(REG_MALFORMED, 1'b1, same_edge);
+    final_checks();
   endtask
 
   task automatic test_enable();
@@ -1617,6 +1839,7 @@
   task automatic test_backpressure();
     int sizes [5];
     int units [$];
+    int same_edge;
 
     feed_other_pct = 25;
     ready_stall_pct = 40;
@@ -1633,6 +1856,37 @@
     while (!(packet_started && packet_beat >= 100)) @(posedge core_clk);
     ready_low_cycles = 5000;
     final_checks();
+
+    // DROPPED with result_ready held low, one packet waiting at the port and
+    // both halves busy behind it, so every header finds no credited half
+    select_units(16, 0, -1, 5);
+    units = picked;
+    short_vector = units[0];
+    ready_stall_pct = 0;
+    feed_interleave_pct = 0;
+    ready_low_cycles = 1 << 30;
+    queue_unit(units[0], GOOD, 0, 0, 1'b1);
+    queue_unit(units[1], GOOD, 0, 0, 1'b1);
+    queue_unit(units[2], GOOD, 0, 0, 1'b1);
+    wait_feed_idle();
+    while (!packet_started) @(posedge core_clk);
+    core_wait(4000);
+    reg_expect(REG_STATUS, 32'h0000_0013, "STATUS with a held packet and both halves busy");
+    short_units(3, 1'b0);
+    check_counters();
+    sweep_clear(REG_DROPPED, 1'b0, same_edge);
+    saturate_and_clear(REG_DROPPED, 1'b0, same_edge);
+
+    // a clear while the held packets stream
+    short_units(2, 1'b0);
+    check_counters();
+    ready_low_cycles = 0;
+    ready_stall_pct = 30;
+    queue_unit(units[3], GOOD, 0, 0, 1'b1);
+    queue_unit(units[4], GOOD, 0, 0, 1'b1);
+    while (!(packet_started && packet_beat >= 20)) @(posedge core_clk);
+    clear_counter(REG_DROPPED, "while packets stream");
+    final_checks();
   endtask
 
   task automatic test_ties();
@@ -1895,6 +2149,55 @@
     wait_core_ready();
     check_reset_values(12'hFFF);
 
+    // A clear of DROPPED offered in a core reset, and one caught by a short
+    // reset. Headers with no credit stream from the rise of the pin on, so a
+    // clear performed after the reset would leave DROPPED short of the
+    // headers that the lane passed on.
+    for (int caught = 0; caught < 2; caught++) begin
+      if (caught == 0) begin
+        @(negedge core_clk);
+        #(0.2);
+        core_rst_n = 1'b0;
+        core_wait(20);
+      end
+      ahb_acquire();
+      xfer_count = 1;
+      xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_DROPPED, SIZE_WORD, next_random(rng_ahb));
+      fork
+        ahb_call(1'b0);
+        begin
+          wait (ahb_data_ours);
+          @(negedge core_clk);
+          #(0.2);
+          if (caught != 0) begin
+            core_rst_n = 1'b0;
+            core_wait(4);
+            @(negedge core_clk);
+            #(0.2);
+          end
+          core_rst_n = 1'b1;
+          passed_headers = 0;
+          passed_watch = 1'b1;
+          queue_stray_headers(96);
+        end
+      join
+      response = xfer_resp[0];
+      ahb_release();
+      if (caught != 0) begin
+        $display("write of DROPPED caught by a short core reset: %s", response_name(response));
+      end else if (response != ERROR) begin
+        fail($sformatf("write of DROPPED in the core reset answered %s", response_name(response)));
+      end
+      wait_feed_idle();
+      core_wait(2);
+      passed_watch = 1'b0;
+      $display("headers passed on after the core reset: %0d of 96", passed_headers);
+      if (passed_headers == 0 || passed_headers >= 96) fail($sformatf("%0d of 96 headers passed on after the core reset", passed_headers));
+      wait_core_ready();
+      expected_dropped = passed_headers;
+      check_counters();
+    end
+
     // traffic after the reset
     set_lane(3'd5, 1'b1);
     expect_credits(2);
@@ -2034,7 +2337,7 @@
     end
 
     // read-only registers ignore writes
-    read_only = '{REG_ID, REG_STATUS, REG_UNITS_DONE, REG_MALFORMED, REG_DROPPED, REG_CAPS};
+    read_only = '{REG_ID, REG_STATUS, REG_UNITS_DONE, REG_CAPS};
     foreach (read_only[i]) begin
       reg_read(read_only[i], data);
       reg_write(read_only[i], ~data);
@@ -2253,6 +2556,10 @@
     core_was_live = 1'b0;
     feed_in_previous = '0;
     feed_errors = 0;
+    short_vector = 0;
+    passed_headers = 0;
+    passed_watch = 1'b0;
+    core_rise_time = 0.0;
     held_data = '0;
     held_last = 1'b0;
     ready_stall_pct = 0;
@@ -2305,7 +2612,7 @@
     case (test_name)
       "workload", "ties": watchdog_cycles = 250_000;
       "strips": watchdog_cycles = 400_000;
-      "backpressure": watchdog_cycles = 150_000;
+      "backpressure", "malformed": watchdog_cycles = 400_000;
       "context": watchdog_cycles = 400_000;
       "lane_ids": watchdog_cycles = 150_000;
       default: watchdog_cycles = 60_000;
