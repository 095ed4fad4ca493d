diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -325,7 +325,9 @@
             failures.append("%s: %s" % (unit.name, problem))
 
         beats = unit_feed(unit, rng)
-        packet = model.result_packet(unit.unit_id, outcome)
+        # The lane id of a header depends on when the lane forms it, so the
+        # library holds 0 there and the testbench puts in the id of each run.
+        packet = model.result_packet(unit.unit_id, outcome, lane_id=0)
         index_words += [len(feed), len(beats), len(expect), len(packet), unit.config_set, unit.size,
                         outcome["mode"], outcome["best"]["J"]]
         feed += beats
diff -ruN a/model/segura_model.py b/model/segura_model.py
--- a/model/segura_model.py
+++ b/model/segura_model.py
@@ -446,13 +446,14 @@
 
 # Result stream
 
-def result_header(unit_id, mode, size, j_cost):
-    return (unit_id & 0xFFFF) | (mode << 16) | (SIZE_CODES[size] << 18) | ((j_cost & U32_MAX) << 32)
+def result_header(unit_id, mode, size, j_cost, lane_id=0):
+    word = (unit_id & 0xFFFF) | (mode << 16) | (SIZE_CODES[size] << 18) | ((lane_id & 0x7) << 19)
+    return word | ((j_cost & U32_MAX) << 32)
 
 
-def result_packet(unit_id, outcome):
+def result_packet(unit_id, outcome, lane_id=0):
     best = outcome["best"]
-    packet = [result_header(unit_id, outcome["mode"], outcome["size"], best["J"])]
+    packet = [result_header(unit_id, outcome["mode"], outcome["size"], best["J"], lane_id)]
     packet += raster_words(best["levels"])
     packet += raster_words(best["reconstruction"])
     return packet
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -320,6 +320,8 @@
     check(len(packet) == 129, "16x16 packet is %d beats" % len(packet))
     check(packet[0] & 0xFFFF == 0x0042 and (packet[0] >> 16) & 3 == outcome["mode"], "result header")
     check((packet[0] >> 18) & 0x1FFF == 0 and packet[0] >> 32 == outcome["best"]["J"], "result header J and size")
+    header = model.result_header(0x0042, 2, 32, 0x12345678, lane_id=5)
+    check(header == 0x12345678002E0042, "result header with lane id 5: 0x%016x" % header)
     best = outcome["best"]
     check(model.unpack_lanes(packet[1 + 5]) == best["levels"][1][4:8], "level beat 5")
     check(model.unpack_lanes(packet[65 + 63]) == best["reconstruction"][15][12:16], "last recon beat")
diff -ruN a/tb/segura_tq_tb.sv b/tb/segura_tq_tb.sv
--- a/tb/segura_tq_tb.sv
+++ b/tb/segura_tq_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns / 1ps
 
+// The case library is read from this folder, relative to where the run starts.
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases"
+`endif
+
 // Self-checking top-level testbench of the Segura-TQ lane
 module segura_tq_tb;
 
@@ -33,7 +38,7 @@
   localparam logic [11:0] REG_MALFORMED = 12'h048;
   localparam logic [11:0] REG_DROPPED = 12'h04C;
   localparam logic [11:0] REG_CAPS = 12'h050;
-  localparam logic [31:0] ID_VALUE = 32'h5E67_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5E67_0002;
 
   // Unit kinds sent by the feed model
   localparam int GOOD = 0;
@@ -69,6 +74,12 @@
   // Checker limits
   localparam int ERROR_LIMIT = 20;
   localparam int CREDIT_GRACE = 32;
+  localparam int CYCLE_NEVER = 32'h7FFF_FFFF;
+
+  // A formed header waits behind at most four queued beats and the output
+  // register, so the previous packet's sixth beat from the end has been
+  // transferred by then.
+  localparam int HEADER_LEAD_BEATS = 6;
   localparam real SAMPLE_LEAD = 0.05;
 
   // Design ports
@@ -195,6 +206,9 @@
   logic [7:0]  tag_avoid_mask;
   logic [2:0]  lane_tag;
   logic [15:0] next_unit_id;
+  beat_t       second_queue [$];
+  logic [15:0] second_unit_id;
+  int          second_beats_inside;
   int          lane_headers_driven;
   int          open_unit_beats;
   bit          open_unit_accepted;
@@ -240,6 +254,21 @@
   int          header_size [$];
   int          header_sent [$];
 
+  // Lane id model. Each write of CONFIG opens an epoch of its lane id, which
+  // a header may carry from the write's address phase on and must carry once
+  // the write has completed and the next write has not begun.
+  int          epoch_value [$];
+  int          epoch_from [$];
+  int          epoch_by [$];
+  int          epoch_floor;
+  int          header_floor_cycle;
+  int          packet_visible_cycle;
+  int          packet_epoch [int];
+  bit          packet_epoch_sure [int];
+  int          lane_headers_checked;
+  int          lane_headers_sure;
+  int          epoch_generation;
+
   // AHB master
   bit          ahb_data_ours;
   logic [1:0]  ahb_data_trans;
@@ -263,6 +292,8 @@
   int          xfer_waits [XFER_LIMIT];
   realtime     xfer_address_time [XFER_LIMIT];
   realtime     xfer_done_time [XFER_LIMIT];
+  int          xfer_epoch [XFER_LIMIT];
+  int          xfer_generation [XFER_LIMIT];
   realtime     ahb_idle_start;
   bit          credit_watch;
   realtime     first_credit_edge;
@@ -273,6 +304,7 @@
   // Reporting
 
   task automatic finish_run();
+    $display("lane ids: %0d headers checked, %0d of them with one possible id", lane_headers_checked, lane_headers_sure);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -358,15 +390,15 @@
 
   task automatic load_cases();
     for (int i = 0; i < UNIT_LIMIT * 8; i++) unit_table[i] = '1;
-    $readmemh("tests/cases/units.idx", unit_table);
-    $readmemh("tests/cases/feed.hex", feed_mem);
-    $readmemh("tests/cases/expect.hex", expect_mem);
-    $readmemh("tests/cases/config.hex", config_mem);
+    $readmemh({`CASES_DIR, "/units.idx"}, unit_table);
+    $readmemh({`CASES_DIR, "/feed.hex"}, feed_mem);
+    $readmemh({`CASES_DIR, "/expect.hex"}, expect_mem);
+    $readmemh({`CASES_DIR, "/config.hex"}, config_mem);
 
     unit_count = 0;
     while (unit_count < UNIT_LIMIT && unit_table[unit_count * 8] !== '1) unit_count++;
     if (unit_count == 0) begin
-      fail("no units in tests/cases/units.idx");
+      fail({"no units in ", `CASES_DIR, "/units.idx"});
       finish_run();
     end
 
@@ -455,12 +487,23 @@
     return tag;
   endfunction
 
+  // Beats of the second lane's units, when it has some, take the place of
+  // random beats of other lanes.
   function automatic void drive_filler();
+    beat_t beat;
     if (chance(rng_feed, feed_other_pct)) begin
       feed_in_valid = 1'b1;
-      feed_in_tag = other_tag();
-      feed_in_data = random_word(rng_feed);
-      feed_in_last = chance(rng_feed, 12);
+      if (second_queue.size() != 0) begin
+        if (feed_queue.size() != 0 && !feed_queue[0].header) second_beats_inside = second_beats_inside + 1;
+        beat = second_queue.pop_front();
+        feed_in_tag = beat.tag;
+        feed_in_data = beat.data;
+        feed_in_last = beat.last;
+      end else begin
+        feed_in_tag = other_tag();
+        feed_in_data = random_word(rng_feed);
+        feed_in_last = chance(rng_feed, 12);
+      end
     end else begin
       feed_in_valid = 1'b0;
       if (feed_idle_junk) begin
@@ -507,6 +550,7 @@
     if (!core_rst_n) begin
       job_queue.delete();
       feed_queue.delete();
+      second_queue.delete();
       open_unit_accepted = 1'b0;
     end
     take = feed_queue.size() != 0 && !feed_pause;
@@ -557,6 +601,28 @@
     job_queue.push_back(job);
   endfunction
 
+  // A well-formed unit of a second lane, whose beats interleave with this
+  // lane's one by one. Its unit ids differ from this lane's, so a packet made
+  // from it would not match.
+  function automatic void queue_second_unit(input int vector, input logic [2:0] tag);
+    beat_t beat;
+    int offset;
+    int count;
+    if (vector < 0) return;
+    offset = unit_field(vector, FIELD_FEED_OFFSET);
+    count = unit_field(vector, FIELD_FEED_BEATS) - 1;
+    for (int index = 0; index <= count; index++) begin
+      beat = '0;
+      beat.data = feed_mem[offset + index];
+      if (index == 0) beat.data[15:0] = second_unit_id;
+      beat.tag = tag;
+      beat.last = index == count;
+      beat.foreign = 1'b1;
+      second_queue.push_back(beat);
+    end
+    second_unit_id = second_unit_id + 16'h0107;
+  endfunction
+
   function automatic void build_beats(input job_t job);
     beat_t beat;
     logic [63:0] header;
@@ -694,6 +760,74 @@
     packets_done = 0;
     loaded_set = -1;
     tag_avoid_mask = tag_avoid_mask | 8'h01;
+
+    // a core reset returns CONFIG.lane_id to 0
+    epoch_value = '{0};
+    epoch_from = '{0};
+    epoch_by = '{0};
+    epoch_floor = 0;
+    epoch_generation = epoch_generation + 1;
+    header_floor_cycle = 0;
+  endfunction
+
+  // The lane id of a header must be that of an epoch which may be in force
+  // between the earliest and the latest cycle at which the header can have
+  // been formed. Epochs never go back from one packet to the next. Returns
+  // the id to expect, which is the header's own when it is allowed.
+  function automatic logic [2:0] expected_lane_id(input packet_t packet, input logic [2:0] lane_id);
+    int earliest;
+    int latest;
+    int end_limit;
+    int chosen;
+    int values;
+    bit possible [$];
+    string allowed;
+
+    earliest = header_floor_cycle - 1 > int'(packet.sent_cycle) ? header_floor_cycle - 1 : int'(packet.sent_cycle);
+    latest = packet_visible_cycle;
+    possible = '{};
+    for (int k = 0; k < epoch_value.size(); k++) possible.push_back(1'b0);
+    end_limit = CYCLE_NEVER;
+    for (int k = epoch_value.size() - 1; k >= 0; k--) begin
+      int first;
+      int last;
+      first = epoch_from[k] > earliest ? epoch_from[k] : earliest;
+      last = end_limit < latest ? end_limit : latest;
+      possible[k] = epoch_value[k] >= 0 && first <= last;
+      if (epoch_by[k] - 1 < end_limit) end_limit = epoch_by[k] - 1;
+    end
+
+    chosen = -1;
+    values = 0;
+    allowed = "";
+    for (int k = epoch_floor; k < epoch_value.size(); k++) begin
+      if (possible[k]) begin
+        bit seen;
+        seen = 1'b0;
+        for (int j = epoch_floor; j < k; j++) seen = seen || (possible[j] && epoch_value[j] == epoch_value[k]);
+        if (!seen) begin
+          values = values + 1;
+          allowed = {allowed, values > 1 ? " or " : "", $sformatf("%0d", epoch_value[k])};
+        end
+        if (chosen < 0 && epoch_value[k] == int'(lane_id)) chosen = k;
+      end
+    end
+
+    lane_headers_checked = lane_headers_checked + 1;
+    if (chosen < 0) begin
+      fail($sformatf("unit %0d (case %0d, id %04h): header carries lane id %0d, expected %s (formed between cycles %0d and %0d)",
+                     packet.sequence_number, packet.vector, packet.unit_id, lane_id,
+                     values == 0 ? "none" : allowed, earliest, latest));
+      for (int k = epoch_floor; k < epoch_value.size(); k++) begin
+        if (possible[k]) return 3'(epoch_value[k]);
+      end
+      return ~lane_id;
+    end
+    if (values == 1) lane_headers_sure = lane_headers_sure + 1;
+    packet_epoch[int'(packet.sequence_number)] = chosen;
+    packet_epoch_sure[int'(packet.sequence_number)] = values == 1;
+    epoch_floor = chosen;
+    return lane_id;
   endfunction
 
   function automatic void check_credit();
@@ -729,6 +863,7 @@
     expected = expect_mem[offset + packet_beat];
     if (packet_beat == 0) begin
       expected[15:0] = packet.unit_id;
+      expected[21:19] = expected_lane_id(packet, result_data[21:19]);
       header_cycle.push_back(core_cycle);
       header_size.push_back(unit_field(int'(packet.vector), FIELD_SIZE));
       header_sent.push_back(int'(packet.sent_cycle));
@@ -738,9 +873,9 @@
       packet_bad_beats = packet_bad_beats + 1;
       if (packet_bad_beats <= 4) begin
         if (packet_beat == 0) begin
-          $display("MISMATCH unit %0d (case %0d, id %04h) header: expected mode %0d J %0d, got id %04h mode %0d size %0d J %0d (%016h)",
-                   packet.sequence_number, packet.vector, packet.unit_id, expected[17:16], expected[63:32],
-                   result_data[15:0], result_data[17:16], result_data[18], result_data[63:32], result_data);
+          $display("MISMATCH unit %0d (case %0d, id %04h) header: expected mode %0d lane %0d J %0d, got id %04h mode %0d size %0d lane %0d J %0d (%016h)",
+                   packet.sequence_number, packet.vector, packet.unit_id, expected[17:16], expected[21:19], expected[63:32],
+                   result_data[15:0], result_data[17:16], result_data[18], result_data[21:19], result_data[63:32], result_data);
         end else begin
           $display("MISMATCH unit %0d (case %0d, id %04h) beat %0d of %0d: expected %016h, got %016h",
                    packet.sequence_number, packet.vector, packet.unit_id, packet_beat, total, expected, result_data);
@@ -752,6 +887,7 @@
                      packet.sequence_number, packet.vector, result_last, packet_beat, total));
     end
 
+    if (packet_beat == total - HEADER_LEAD_BEATS) header_floor_cycle = core_cycle;
     packet_beat = packet_beat + 1;
     if (packet_beat == total) begin
       if (packet_bad_beats != 0) begin
@@ -785,6 +921,7 @@
       end else begin
         if (!packet_started) begin
           packet_started = 1'b1;
+          packet_visible_cycle = core_cycle;
           if (lane_units > 0) lane_units = lane_units - 1;
         end
         if (result_ready === 1'b1) check_result_beat();
@@ -912,6 +1049,30 @@
     end
   endfunction
 
+  // A write of CONFIG opens an epoch when the slave takes its address phase.
+  // It closes when the write completes, and a write answered ERROR was not
+  // performed. One cut by a fabric reset stays open, since it may or may not
+  // have been performed.
+  function automatic void open_epoch(input int index);
+    xfer_epoch[index] = -1;
+    xfer_generation[index] = epoch_generation;
+    if (xfer_sel[index] && xfer_trans[index][1] && xfer_write[index] && xfer_addr[index][11:2] == REG_CONFIG[11:2]) begin
+      xfer_epoch[index] = epoch_value.size();
+      epoch_value.push_back(int'(xfer_wdata[index][10:8]));
+      epoch_from.push_back(core_cycle);
+      epoch_by.push_back(CYCLE_NEVER);
+    end
+  endfunction
+
+  function automatic void close_epoch(input int index);
+    if (xfer_epoch[index] < 0 || xfer_generation[index] != epoch_generation) return;
+    if (xfer_resp[index] == OKAY) begin
+      epoch_by[xfer_epoch[index]] = core_cycle + 2;
+    end else begin
+      epoch_value[xfer_epoch[index]] = -1;
+    end
+  endfunction
+
   function automatic void ahb_drive_address(input int index);
     ahb_hsel = xfer_sel[index];
     ahb_htrans = xfer_trans[index];
@@ -964,6 +1125,7 @@
     other_waits = 0;
     for (int i = 0; i < xfer_count; i++) begin
       xfer_resp[i] = ABORTED;
+      xfer_epoch[i] = -1;
       xfer_waits[i] = 0;
       xfer_rdata[i] = '0;
     end
@@ -990,6 +1152,7 @@
             if (xfer_resp[data_index] == OKAY) check_wait_states(data_index);
             ahb_idle_start = $realtime;
           end
+          close_epoch(data_index);
         end else begin
           xfer_waits[data_index] = xfer_waits[data_index] + 1;
           if (xfer_waits[data_index] > AHB_WAIT_LIMIT) begin
@@ -1000,7 +1163,10 @@
         end
       end
 
-      if (bus_ready && address_index < xfer_count) xfer_address_time[address_index] = $realtime;
+      if (bus_ready && address_index < xfer_count) begin
+        xfer_address_time[address_index] = $realtime;
+        open_epoch(address_index);
+      end
 
       @(negedge fabric_clk);
       if (bus_ready) begin
@@ -1950,6 +2116,108 @@
     final_checks();
   endtask
 
+  // The header of a unit must carry the id of the given epoch and could
+  // carry no other.
+  function automatic void expect_epoch(input int sequence_number, input int epoch, input string when);
+    if (!packet_epoch.exists(sequence_number)) begin
+      fail($sformatf("unit %0d, %s when CONFIG.lane_id was written, has no accepted lane id", sequence_number, when));
+    end else if (packet_epoch[sequence_number] != epoch || !packet_epoch_sure[sequence_number]) begin
+      fail($sformatf("unit %0d, %s when CONFIG.lane_id was written, carries lane id %0d%s, expected %0d",
+                     sequence_number, when, epoch_value[packet_epoch[sequence_number]],
+                     packet_epoch_sure[sequence_number] ? "" : " where the bench allows either id", epoch_value[epoch]));
+    end
+  endfunction
+
+  task automatic wait_second_idle();
+    while (second_queue.size() != 0) @(posedge core_clk);
+  endtask
+
+  function automatic void check_second_inside(input int lane);
+    $display("lane %0d: %0d beats inside this lane's units", lane, second_beats_inside);
+    if (second_beats_inside == 0) fail($sformatf("no beat of lane %0d came inside a unit of this lane", lane));
+    second_beats_inside = 0;
+  endfunction
+
+  task automatic test_lane_ids();
+    int units [$];
+    int seconds [$];
+    int first;
+    int old_epoch;
+    int new_epoch;
+    int last_epoch;
+
+    feed_other_pct = 40;
+    feed_interleave_pct = 30;
+    feed_idle_junk = 1'b1;
+    select_units(16, 0, -1, 14);
+    units = picked;
+    select_units(-1, 0, -1, 8);
+    seconds = picked;
+    load_config(0);
+
+    // this lane is 2, and lane 6's units come in between, beat by beat
+    set_lane(3'd2, 1'b1);
+    tag_avoid_mask = 8'h44;
+    for (int i = 0; i < 4; i++) begin
+      queue_second_unit(seconds[i], 3'd6);
+      queue_unit(units[i], GOOD, 0, 0, 1'b1);
+    end
+    wait_second_idle();
+    wait_results_done();
+    check_second_inside(6);
+
+    // New id with the first packet held at the port, the second unit stalled
+    // behind it and the third in the freed half. Lane 6's stream has ended,
+    // so no unit of it is cut in two.
+    first = packets_sent;
+    ready_low_cycles = 1 << 30;
+    queue_unit(units[4], GOOD, 0, 0, 1'b1);
+    queue_unit(units[5], GOOD, 0, 0, 1'b1);
+    queue_unit(units[6], GOOD, 0, 0, 1'b1);
+    wait_feed_idle();
+    while (!packet_started) @(posedge core_clk);
+    core_wait(4000);
+    reg_expect(REG_STATUS, 32'h0000_0013, "STATUS with a held packet and both halves busy");
+    old_epoch = epoch_value.size() - 1;
+    set_lane(3'd6, 1'b1);
+    new_epoch = epoch_value.size() - 1;
+    core_wait(100);
+    ready_low_cycles = 0;
+    wait_results_done();
+    expect_epoch(first, old_epoch, "held at the port");
+    expect_epoch(first + 1, new_epoch, "stalled behind the held packet");
+    expect_epoch(first + 2, new_epoch, "in a half");
+
+    // new id while a packet streams and the next unit is busy, then again
+    // while that unit's packet streams
+    ready_stall_pct = 40;
+    first = packets_sent;
+    queue_unit(units[7], GOOD, 0, 0, 1'b1);
+    queue_unit(units[8], GOOD, 0, 0, 1'b1);
+    queue_unit(units[9], GOOD, 0, 0, 1'b1);
+    wait_feed_idle();
+    while (!(packet_started && packet_beat >= 20)) @(posedge core_clk);
+    set_lane(3'd5, 1'b1);
+    last_epoch = epoch_value.size() - 1;
+    while (!(packet_started && expect_queue[0].sequence_number == first + 1 && packet_beat >= 10)) @(posedge core_clk);
+    set_lane(3'd6, 1'b1);
+    wait_results_done();
+    expect_epoch(first, new_epoch, "streaming");
+    expect_epoch(first + 1, last_epoch, "busy, and then streaming");
+    expect_epoch(first + 2, epoch_value.size() - 1, "in a half");
+
+    // now lane 2's units come in between
+    ready_stall_pct = 20;
+    tag_avoid_mask = 8'h44;
+    for (int i = 0; i < 4; i++) begin
+      queue_second_unit(seconds[4 + i], 3'd2);
+      queue_unit(units[10 + i], GOOD, 0, 0, 1'b1);
+    end
+    wait_second_idle();
+    final_checks();
+    check_second_inside(2);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Bring-up and run selection
 
@@ -1970,6 +2238,9 @@
     tag_avoid_mask = 8'h01;
     lane_tag = 3'd0;
     next_unit_id = 16'hC350;
+    second_unit_id = 16'h2710;
+    second_queue.delete();
+    second_beats_inside = 0;
     lane_headers_driven = 0;
     open_unit_beats = 0;
     open_unit_accepted = 1'b0;
@@ -2000,6 +2271,10 @@
     ahb_idle_start = 0.0;
     credit_watch = 1'b0;
     first_credit_edge = -1.0;
+    packet_visible_cycle = 0;
+    lane_headers_checked = 0;
+    lane_headers_sure = 0;
+    epoch_generation = 0;
     clear_lane_model();
 
     core_rst_n = 1'b0;
@@ -2032,6 +2307,7 @@
       "strips": watchdog_cycles = 400_000;
       "backpressure": watchdog_cycles = 150_000;
       "context": watchdog_cycles = 400_000;
+      "lane_ids": watchdog_cycles = 150_000;
       default: watchdog_cycles = 60_000;
     endcase
     load_cases();
@@ -2060,6 +2336,7 @@
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
       "registers": test_registers();
+      "lane_ids": test_lane_ids();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,7 +20,8 @@
                its data beats (tag and valid come from the bench, and last is asserted on
                the final data beat)
 ``expect.hex`` 64-bit result beats of every unit in order: the header, the levels and
-               the reconstruction
+               the reconstruction (headers hold lane id 0, and the bench puts in the
+               unit id and lane id of each run)
 ``config.hex`` eight 32-bit words per configuration set, listed below
 ``units.txt``  a readable listing of every unit with D, R and J of each candidate, its
                ties and clips (the bench does not read it)
