--- a/tb/tb_nemours_rbn.sv
+++ b/tb/tb_nemours_rbn.sv
@@ -31,6 +31,12 @@
   // cycles from filling the lanes to the STOP offer in the drain probes
   localparam int DRAIN_STOP_WAIT = 48;
 
+  // ECO priority probes: fillers behind each group, cycles left for the pipeline to empty,
+  // and the cycles of persistent conflict whose handshakes are checked one by one
+  localparam int PROBE_FILLERS = 40;
+  localparam int PROBE_SETTLE = 40;
+  localparam int PAIR_CHECK_CYCLES = 300;
+
   typedef struct {
     event_t ev;
     longint at_edge;
@@ -140,6 +146,8 @@
   // bench state
 
   string  test_name = "workload";
+  string  test_list = "workload";
+  longint test_start_cycle = 0;
   int     seed = 1;
   bit     eco_priority = 1'b0;
   real    period_ns = 8.695;
@@ -258,6 +266,11 @@
   int            lane1_losses = 0;
   int            reject_reasons [2][6];
 
+  // ECO priority probes: the conflicting pair in bank 7, a bin in bank 6, the groups offered
+  event_t      eco_probe_group [2][$];
+  int          eco_pair [2];
+  int          eco_other_bank_bin;
+
   // ------------------------------------------------------------------
   // reporting
 
@@ -286,7 +299,8 @@
   // clock, drive and sample points
 
   initial begin
-    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("test=%s", test_list));
+    test_name = test_list;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("max_errors=%d", max_errors));
@@ -297,7 +311,7 @@
       clk = 1'b1;
       cycle++;
       count_reset_edges();
-      if (cycle > watchdog_limit) begin
+      if (cycle - test_start_cycle > watchdog_limit) begin
         fail("watchdog expired");
         finish_bench();
       end
@@ -2562,6 +2576,244 @@
       readout_check(60, "map after both resets");
     endtask
 
+    // ------------------------------------------------------------------
+    // ECO priority, seen through the handshakes
+
+    // Lane 0 fills from banks 0 to 2 and lane 1 from banks 3 to 5, so only the events of a
+    // probe group, in banks 6 and 7, can meet at the arbiter.
+    static function event_t probe_filler(int lane);
+      return pool_pick(random_bin_in_bank(3 * lane + $urandom_range(0, 2)));
+    endfunction
+
+    static function void group_clear();
+      eco_probe_group[0].delete();
+      eco_probe_group[1].delete();
+    endfunction
+
+    static function void group_add(int lane, int bin, int count);
+      for (int i = 0; i < count; i++) eco_probe_group[lane].push_back(pool_pick(bin));
+    endfunction
+
+    // Offer the group from one edge on both lanes, each lane's events followed by fillers, and
+    // count the cycles each lane stalled. A lane that offers without a gap loses one handshake
+    // for every cycle it stalls, so its last handshake comes that many edges late. A lane with
+    // an empty group stays idle.
+    static task probe_stalls(output int stalls [2]);
+      segment_open();
+      for (int lane = 0; lane < 2; lane++) begin
+        if (eco_probe_group[lane].size() == 0) continue;
+        foreach (eco_probe_group[lane][i]) lane_queue[lane].push_back(eco_probe_group[lane][i]);
+        for (int i = 0; i < PROBE_FILLERS; i++) lane_queue[lane].push_back(probe_filler(lane));
+      end
+      while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || lane_valid[0] || lane_valid[1])
+        wait_cycles(1);
+      wait_cycles(1);
+
+      if (segment_log[0].size() > 0 && segment_log[1].size() > 0 &&
+          segment_log[0][0].at_edge != segment_log[1][0].at_edge)
+        fail("priority probe: the lanes did not take their first events at one edge");
+      for (int lane = 0; lane < 2; lane++) begin
+        int last = segment_log[lane].size() - 1;
+        stalls[lane] = 0;
+        if (last > 0) stalls[lane] = int'(segment_log[lane][last].at_edge - segment_log[lane][0].at_edge) - last;
+      end
+      wait_cycles(PROBE_SETTLE);
+      segment_close();
+    endtask
+
+    static task expect_stalls(input string what, input int expected0, input int expected1);
+      int stalls [2];
+      probe_stalls(stalls);
+      if (stalls[0] != expected0 || stalls[1] != expected1)
+        fail($sformatf("%s: lane 0 stalled %0d and lane 1 %0d cycles, expected %0d and %0d",
+                       what, stalls[0], stalls[1], expected0, expected1));
+      else note($sformatf("%s: lane 0 stalled %0d, lane 1 %0d", what, stalls[0], stalls[1]));
+    endtask
+
+    // One conflict of the pair in bank 7: the loser stalls one cycle.
+    static task expect_winner(input string what, input int winner);
+      group_clear();
+      group_add(0, eco_pair[0], 1);
+      group_add(1, eco_pair[1], 1);
+      expect_stalls($sformatf("%s, lane %0d must win", what, winner), winner, 1 - winner);
+    endtask
+
+    // Cycles that are no conflict, each of which must leave the loss count as it is.
+    static task expect_no_conflicts(input string count);
+      group_clear();
+      group_add(0, eco_pair[0], 1);
+      group_add(1, eco_pair[0], 1);
+      expect_stalls({"merge in bank 7 at count ", count}, 0, 0);
+      group_clear();
+      group_add(1, eco_pair[1], 1);
+      expect_stalls({"lane 1 alone in bank 7 at count ", count}, 0, 0);
+      group_clear();
+      group_add(0, eco_pair[0], 1);
+      expect_stalls({"lane 0 alone in bank 7 at count ", count}, 0, 0);
+      group_clear();
+      eco_probe_group[0].push_back(reject_event());
+      group_add(1, eco_pair[1], 1);
+      expect_stalls({"rejected event on lane 0 against bank 7 at count ", count}, 0, 0);
+      group_clear();
+      group_add(0, eco_pair[0], 1);
+      eco_probe_group[1].push_back(reject_event());
+      expect_stalls({"rejected event on lane 1 against bank 7 at count ", count}, 0, 0);
+      group_clear();
+      group_add(0, eco_pair[0], 1);
+      group_add(1, eco_other_bank_bin, 1);
+      expect_stalls({"banks 7 and 6 at count ", count}, 0, 0);
+    endtask
+
+    // First conflicts of a run, which must find the count at 0.
+    static task expect_fresh_count(input string after);
+      expect_winner({"first conflict ", after}, 0);
+      expect_winner({"second conflict ", after}, 0);
+      expect_winner({"third conflict ", after}, 1);
+    endtask
+
+    // Hold the pair on both lanes and check every handshake. From the first stall lane 1 must
+    // lose two cycles and win the third, so with the ready delay of one cycle lane 1 takes
+    // only at every third edge, and lane 0 at the two others.
+    static task check_persistent_pair();
+      longint first_stall = -1;
+      int     position [2] = '{0, 0};
+      int     bad_edges = 0;
+      longint taken [2] = '{0, 0};
+
+      pair_event[0] = pool_pick(eco_pair[0]);
+      pair_event[1] = pool_pick(eco_pair[1]);
+      run_sources(SOURCE_PAIR, SOURCE_PAIR, 0);
+      while (run_edges[0].size() == 0 || run_edges[1].size() == 0) wait_cycles(1);
+      if (run_edges[0][0] != run_edges[1][0]) fail("persistent pair: the lanes did not start at one edge");
+      wait_cycles(PAIR_CHECK_CYCLES + 80);
+
+      // first edge without a lane 1 handshake
+      for (int i = 1; i < run_edges[1].size(); i++)
+        if (run_edges[1][i] != run_edges[1][i - 1] + 1) begin
+          first_stall = run_edges[1][i - 1] + 1;
+          break;
+        end
+      if (first_stall < 0) begin
+        fail("persistent pair: lane 1 never stalled");
+        return;
+      end
+      note($sformatf("persistent pair: lane 1 first misses a handshake %0d edges after the first one",
+                     first_stall - run_edges[1][0]));
+
+      // every edge from the run's first handshake to the end of the checked cycles
+      for (longint edge_at = run_edges[0][0]; edge_at < first_stall + PAIR_CHECK_CYCLES; edge_at++) begin
+        bit took [2];
+        bit expected [2];
+        for (int lane = 0; lane < 2; lane++) begin
+          while (position[lane] < run_edges[lane].size() && run_edges[lane][position[lane]] < edge_at)
+            position[lane]++;
+          took[lane] = position[lane] < run_edges[lane].size() && run_edges[lane][position[lane]] == edge_at;
+        end
+        if (edge_at < first_stall) begin
+          expected[0] = 1'b1;
+          expected[1] = 1'b1;
+        end else begin
+          expected[1] = ((edge_at - first_stall) % 3 == 2);
+          expected[0] = !expected[1];
+          taken[0] += took[0];
+          taken[1] += took[1];
+        end
+        if (took[0] != expected[0] || took[1] != expected[1]) begin
+          bad_edges++;
+          if (bad_edges <= 4)
+            fail($sformatf("persistent pair: %0d edges after the first stall lane 0 took %0d and lane 1 %0d, expected %0d and %0d",
+                           edge_at - first_stall, took[0], took[1], expected[0], expected[1]));
+        end
+      end
+      if (bad_edges > 4) fail($sformatf("persistent pair: %0d edges differ from two wins of lane 0 and one of lane 1", bad_edges));
+      note($sformatf("persistent pair: lane 0 took %0d and lane 1 %0d events in %0d cycles from the first stall",
+                     taken[0], taken[1], PAIR_CHECK_CYCLES));
+      stop_run();
+    endtask
+
+    static task test_eco_arbitration();
+      watchdog_limit = 60000;
+      if (!eco_priority) begin
+        fail("eco_arbitration checks the rule of the ECO revision and needs +eco");
+        return;
+      end
+      setup_block(1'b0);
+      eco_pair[0] = random_bin_in_bank(7);
+      do eco_pair[1] = random_bin_in_bank(7); while (eco_pair[1] == eco_pair[0]);
+      eco_other_bank_bin = random_bin_in_bank(6);
+      note($sformatf("conflict pair: lane 0 bin 0x%03h, lane 1 bin 0x%03h", eco_pair[0], eco_pair[1]));
+
+      // single conflicts, with cycles between them that are no conflict
+      source[0] = SOURCE_QUEUE;
+      source[1] = SOURCE_QUEUE;
+      start_run();
+      expect_winner("first conflict of a run", 0);
+      expect_no_conflicts("1");
+      expect_winner("conflict after one loss of lane 1", 0);
+      expect_no_conflicts("2");
+      expect_winner("conflict after two losses of lane 1", 1);
+      expect_winner("conflict after a win of lane 1", 0);
+
+      // conflicts in consecutive cycles while lane 1 stalls, each counted on its own
+      group_clear();
+      group_add(0, eco_pair[0], 3);
+      group_add(1, eco_pair[1], 1);
+      expect_stalls("three lane 0 events against one from count 1", 1, 1);
+      group_clear();
+      group_add(0, eco_pair[0], 3);
+      group_add(1, eco_pair[1], 1);
+      expect_stalls("three lane 0 events against one from count 0", 1, 2);
+      group_clear();
+      group_add(0, eco_pair[0], 6);
+      group_add(1, eco_pair[1], 2);
+      expect_stalls("six lane 0 events against two from count 0", 2, 4);
+
+      // START from a count of 2, then from a count of 1
+      expect_winner("conflict before STOP at count 0", 0);
+      expect_winner("conflict before STOP at count 1", 0);
+      stop_run();
+      source[0] = SOURCE_QUEUE;
+      source[1] = SOURCE_QUEUE;
+      start_run();
+      expect_fresh_count("after START from count 2");
+      expect_winner("conflict before STOP at count 0", 0);
+      stop_run();
+      source[0] = SOURCE_QUEUE;
+      source[1] = SOURCE_QUEUE;
+      start_run();
+      expect_fresh_count("after START from count 1");
+      stop_run();
+      readout_check(100, "map before the core resets");
+
+      // core reset in mid-traffic with the count at 1 and at 2
+      for (int count = 1; count <= 2; count++) begin
+        source[0] = SOURCE_QUEUE;
+        source[1] = SOURCE_QUEUE;
+        start_run();
+        for (int i = 0; i < count; i++) expect_winner($sformatf("conflict before a core reset at count %0d", i), 0);
+        segment_open();
+        for (int lane = 0; lane < 2; lane++)
+          for (int i = 0; i < 60; i++) lane_queue[lane].push_back(probe_filler(lane));
+        wait_cycles(30);
+        pulse_reset(1'b1, 1'b0, 4);
+        abandon_run();
+        lane_queue[0].delete();
+        lane_queue[1].delete();
+        wait_cycles(1);
+        while (cycle < rst_rise_edge + 4) wait_cycles(1);
+        clear_map();
+        source[0] = SOURCE_QUEUE;
+        source[1] = SOURCE_QUEUE;
+        start_run();
+        expect_fresh_count($sformatf("after a core reset at count %0d and START", count));
+        stop_run();
+      end
+
+      // persistent conflict from the start of a run
+      check_persistent_pair();
+      readout_check(100, "ECO arbitration map");
+    endtask
+
   endclass
 
   // ------------------------------------------------------------------
@@ -2572,22 +2824,40 @@
     bench::reset_shadow();
     bench::wait_cycles(1);
     note($sformatf("seed %0d, clock period %0.3f ns%s", seed, period_ns, eco_priority ? ", ECO priority" : ""));
-    case (test_name)
-      "workload":      bench::test_workload();
-      "conflicts":     bench::test_conflicts();
-      "same_bin":      bench::test_same_bin();
-      "saturation":    bench::test_saturation();
-      "range":         bench::test_range();
-      "readout":       bench::test_readout();
-      "axi":           bench::test_axi();
-      "reset_core":    bench::test_reset_core();
-      "reset_ctrl":    bench::test_reset_ctrl();
-      "reset_both":    bench::test_reset_both();
-      "latency":       bench::test_latency();
-      "peak_counters": bench::test_peak_counters();
-      default:         fail($sformatf("unknown test %s", test_name));
-    endcase
-    bench::wait_cycles(20);
+
+    // run the listed tests in turn
+    // Sign-off allows twelve runs, so one run may hold several tests, each starting from
+    // its own power-up.
+    while (test_list.len() > 0) begin
+      int comma;
+      comma = test_list.len();
+      for (int i = 0; i < test_list.len(); i++)
+        if (test_list.getc(i) == 8'h2C) begin
+          comma = i;
+          break;
+        end
+      test_name = test_list.substr(0, comma - 1);
+      test_list = (comma < test_list.len()) ? test_list.substr(comma + 1, test_list.len() - 1) : "";
+      test_start_cycle = cycle;
+      note("test starts");
+      case (test_name)
+        "workload":        bench::test_workload();
+        "conflicts":       bench::test_conflicts();
+        "same_bin":        bench::test_same_bin();
+        "saturation":      bench::test_saturation();
+        "range":           bench::test_range();
+        "readout":         bench::test_readout();
+        "axi":             bench::test_axi();
+        "reset_core":      bench::test_reset_core();
+        "reset_ctrl":      bench::test_reset_ctrl();
+        "reset_both":      bench::test_reset_both();
+        "latency":         bench::test_latency();
+        "peak_counters":   bench::test_peak_counters();
+        "eco_arbitration": bench::test_eco_arbitration();
+        default:           fail($sformatf("unknown test %s", test_name));
+      endcase
+      bench::wait_cycles(20);
+    end
     finish_bench();
   end
 
