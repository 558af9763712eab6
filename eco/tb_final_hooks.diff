--- a/tb/sabugal_tag_tb.sv
+++ b/tb/sabugal_tag_tb.sv
@@ -195,6 +195,7 @@
   int          trace_key = -1;         // set key printed in detail
   int unsigned edge_count = 0;         // clk edges so far
   logic [63:0] random_state = 64'h9E3779B97F4A7C15;
+  real         test_origin_ns = 0.0;   // time 0 of the test that runs
 
   function automatic void fail(string message);
     error_count++;
@@ -737,6 +738,8 @@
           secded_decode(written[32 * w +: 32], new_way, new_result);
           if ((t.retired[w] || t.uncertain[w]) && old_result != DECODE_UNCORRECTABLE && old_way[VALID_BIT] && !new_way[VALID_BIT]) begin
             decision_t decision;
+            if (walk_write(slice, set, t.block, written, t.retired | t.uncertain, 1'b1))
+              break;
             decision = decide(t.block, old_way[22:0], 1'b0, t.retired | t.uncertain);
             if (decision.status != 2'(STATUS_NO_WAY) || decision.block != written)
               fail($sformatf("slice %0d set %h: the tag write empties retired way %0d outside a lookup with no way", slice, set, w));
@@ -1096,7 +1099,8 @@
       return 1'b1;
     if (t.allocating)
       return 1'b0;
-    return !t.write || t.written == scrub_block(t.block);
+    return !t.write || t.written == scrub_block(t.block)
+           || walk_write(int'(t.slice), int'(t.set), t.block, t.written, t.retired | t.uncertain, 1'b0);
   endfunction
 
   // Match every response of a set to its own transaction, keeping each
@@ -1919,7 +1923,7 @@
   bit report_figures = 1'b0;
   real lowest_rate = 0.0;
 
-  task automatic finish_run();
+  task automatic test_checks();
     wait_idle(3000);
     wait_cycles(20);
     match_all(1'b0);
@@ -1939,6 +1943,11 @@
              transactions.size());
     if (scan_changes > 0)
       $display("scan_en changed %0d times, each checked against the next clk and hclk edges", scan_changes);
+  endtask
+
+  task automatic finish_run();
+    test_checks();
+    report_tests();
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -3010,7 +3019,7 @@
   endfunction
 
   function automatic real clk_edge_time(int edge_index);
-    return (real'(edge_index) - 0.5) * period_ns;
+    return test_origin_ns + (real'(edge_index) - 0.5) * period_ns;
   endfunction
 
   always @(posedge hclk)
@@ -3388,7 +3397,7 @@
       int  hold;
       clear_edge = hclk_edge_now() + 130;
       clear_time = 2.0 * clear_edge - 0.7;
-      hold = int'($ceil((clear_time - latency_ns + real'(point - 8) * period_ns) / period_ns + 0.5));
+      hold = int'($ceil((clear_time - test_origin_ns - latency_ns + real'(point - 8) * period_ns) / period_ns + 0.5));
       failing_hit(point % 2, hold, set);
       ahb_write_at(clear_edge, REG_CAUSE, 32'h1);
       wait_hclk(40);
@@ -4456,12 +4465,258 @@
     check_counts(8'hFF);
   endtask
 
+`include "tb_final_cases.svh"
+
+  // RESTART
+  // Ahead of each test after the first of a list, the design is held in
+  // reset while the bench takes its values of time 0 again. The test then
+  // starts 0.1 ns after a time at which clk and hclk have their phases of
+  // time 0. hclk is held low up to then, since at 0.1 ns it has not yet risen.
+  // Registers without a reset keep what the test before left in them.
+
+  function automatic void restore_bench();
+    // run control
+    timeout_cycles = 60000;
+    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
+    edge_count = 0;
+    random_state = mix64(64'(seed) + 64'h1234567);
+    if (random_state == 0)
+      random_state = 64'h1;
+    clk_skipped = 0;
+
+    // drives
+    tag_rd_ready = '0;
+    tag_rsp_valid = '0;
+    tag_rsp_id = '0;
+    tag_rsp_data = '0;
+    ha_req_valid = '0;
+    ha_req_write = '0;
+    ha_rsp_ready = '0;
+    bm_req_ready = 1'b0;
+    for (int p = 0; p < 2; p++) begin
+      ha_req_addr[p] = '0;
+      ha_req_id[p] = '0;
+    end
+    ahb_hsel = 1'b0;
+    ahb_haddr = '0;
+    ahb_htrans = '0;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = 3'd2;
+    ahb_hburst = '0;
+    ahb_hprot = 4'b0011;
+    ahb_hwdata = '0;
+
+    // scan rule
+    scan_enable_before = 1'b0;
+    scan_change_ns = 0.0;
+    scan_launch_ns = 0.0;
+    clk_rise_ns = -1.0e9;
+    scan_clk_due = 1'b0;
+    scan_hclk_due = 1'b0;
+    scan_changes = 0;
+    scan_round_due = 1'b0;
+
+    // HBM tag model
+    for (int s = 0; s < 8; s++) begin
+      for (int id = 0; id < 64; id++)
+        tag_reads[s][id] = '0;
+      owed[s].delete();
+      reads_outstanding[s] = 0;
+      last_read_set[s] = 0;
+      reads_accepted[s] = 0;
+      reads_ended[s] = 0;
+      releases_seen[s] = 0;
+      last_write_edge[s] = 0;
+      rd_ready_percent[s] = 100;
+      latency_low[s] = 60;
+      latency_high[s] = 60;
+      single_flip_permille[s] = 0;
+      double_flip_permille[s] = 0;
+    end
+    outstanding_set.delete();
+    hbm_memory.delete();
+    garbage_seed = 7;
+    blank_memory = 1'b0;
+    hold_until.delete();
+    inject_once.delete();
+    fault_ways.delete();
+
+    // scoreboard
+    transactions.delete();
+    set_transactions.delete();
+    retired_ways.delete();
+    uncertain_ways.delete();
+    line_held.delete();
+    line_fill_cycle.delete();
+    tracked_set.delete();
+    keep_releases = 1'b1;
+    slice_ready = '0;
+    init_active = '0;
+    init_written.delete();
+    track_events = 1'b0;
+    scrub_slice = '0;
+    retirements_uncertain = 1'b0;
+    event_log.delete();
+    for (int s = 0; s < 8; s++) begin
+      expected_records[s].delete();
+      init_first[s] = 0;
+      init_last[s] = 0;
+      init_count[s] = 0;
+      corrected_blocks[s] = 0;
+      uncorrectable_reported[s] = 0;
+      no_way_lookups[s] = 0;
+      dirty_victims[s] = 0;
+      victims[s] = 0;
+      hits[s] = 0;
+      misses[s] = 0;
+      accepted_lookups[s] = 0;
+    end
+
+    // home-agent ports
+    for (int p = 0; p < 2; p++) begin
+      request_queue[p].delete();
+      next_id[p] = 0;
+      rsp_ready_percent[p] = 100;
+      rsp_stall_until[p] = 0;
+      responses[p] = 0;
+      response_wait_start[p] = -1;
+      held_response[p] = '0;
+      offered_cycles[p] = 0;
+      for (int id = 0; id < 256; id++) begin
+        lookups[p][id] = '0;
+        outcomes[p][id] = '0;
+        id_busy[p][id] = 1'b0;
+      end
+    end
+    set_pending.delete();
+    latency_max = 0;
+    latency_samples = 0;
+    response_log.delete();
+    set_responses.delete();
+
+    // backing memory
+    bm_ready_percent = 100;
+    bm_stall_from = 0;
+    bm_stall_to = 0;
+    bm_accepted = 0;
+    bm_wait_start = -1;
+    bm_held = '0;
+    bm_accept_slice.delete();
+    bm_accept_edge.delete();
+    bm_turn_check = 1'b0;
+    bm_turn_rounds = 0;
+    bm_turn_longest = 0;
+    for (int s = 0; s < 8; s++) begin
+      bm_turn_others[s] = 0;
+      bm_turn_open[s] = 1'b0;
+    end
+
+    // core-side monitor
+    core_reset_edges = 0;
+    core_release_edges = 0;
+    checks_on = 1'b0;
+    read_waiting = '0;
+    for (int s = 0; s < 8; s++)
+      read_held[s] = '0;
+
+    // registers, figures and cause checks
+    revision = 1;
+    ahb_last_end_ns = 0.0;
+    ahb_last_waits = 0;
+    report_figures = 1'b0;
+    lowest_rate = 0.0;
+    count_offered = 1'b0;
+    window_cycles_seen = 0;
+    trace_irq = 1'b0;
+    irq_at.delete();
+    for (int k = 0; k < 7; k++)
+      cause_clears[k].delete();
+    log_clears.delete();
+    cause_mask = '0;
+    storm_certain = 0;
+    storm_unknown = 0;
+    ras_region = 100;
+
+    // final revision
+    walk_ways.delete();
+    writebacks_seen.delete();
+    walk_dirty.delete();
+    watched_slice = -1;
+    watched_sets.delete();
+    watched_cycles.delete();
+    watched_records.delete();
+  endfunction
+
+  task automatic restart_run();
+    longint half_ps;
+    longint step_ps;
+    longint now_ps;
+    longint origin_ps;
+    real    now_ns;
+    longint a;
+    longint b;
+
+    clk_stopped = 1'b0;
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    hclk_stopped = 1'b1;
+    scan_enable = 1'b0;
+
+    // A traffic task still running would send lookups into the next test.
+    // It stops at its own end, the design being held in reset meanwhile.
+    if (traffic_running > 0) begin
+      fail($sformatf("test %s left %0d traffic tasks running", test_name, traffic_running));
+      while (traffic_running > 0)
+        @(posedge clk);
+    end
+
+    // clk ticks every half period from time 0, rounded to the ps
+    half_ps = longint'($floor(period_ns * 500.0 + 0.5));
+    a = 2000;
+    b = 2 * half_ps;
+    while (b != 0) begin
+      longint rest;
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    step_ps = 2000 / a * 2 * half_ps;
+    // A product with $realtime comes out in whole ns under Verilator 5.046,
+    // so the time is copied first.
+    now_ns = $realtime;
+    now_ps = longint'($floor(now_ns * 1000.0 + 0.5));
+    origin_ps = (now_ps / step_ps + 2) * step_ps;
+    #(real'(origin_ps + 100 - now_ps) / 1000.0);
+
+    restore_bench();
+    test_origin_ns = real'(origin_ps) / 1000.0;
+    hclk_stopped = 1'b0;
+    rst_n = 1'b1;
+    hresetn = 1'b1;
+  endtask
 
   // MAIN SEQUENCE
+  // +test names a test or a comma-separated list of tests, which run in
+  // order in one simulation. The run passes only if every test passes.
 
-  initial begin
-    #0.1;
-    case (test_name)
+  string test_list [$];
+  int    errors_before [$];            // error_count as each test starts
+
+  function automatic bit known_test(string name);
+    case (name)
+      "workload", "stress", "backpressure", "plru", "vectors", "errors", "review", "ras", "resets", "registers",
+      "corners", "scrub_pass", "scrub_wrap", "final", "final_resets", "final_decay", "final_workload", "final_meet",
+      "final_threshold", "final_control", "final_lastway", "final_queue", "final_uncorrectable":
+        return 1'b1;
+      default:
+        return 1'b0;
+    endcase
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "stress": test_stress();
       "backpressure": test_backpressure();
@@ -4475,13 +4730,66 @@
       "corners": test_corners();
       "scrub_pass": test_scrub_pass();
       "scrub_wrap": test_scrub_wrap();
-      default: begin
-        $display("ERROR: unknown test %s", test_name);
-        $display("BENCH FAIL");
-        $finish;
-      end
+      "final": test_final();
+      "final_resets": test_final_resets();
+      "final_decay": test_final_decay();
+      "final_workload": test_final_workload();
+      "final_meet": test_final_meet();
+      "final_threshold": test_final_threshold();
+      "final_control": test_final_control();
+      "final_lastway": test_final_lastway();
+      "final_queue": test_final_queue();
+      "final_uncorrectable": test_final_uncorrectable();
+      default: ;
     endcase
-    finish_run();
+  endtask
+
+  function automatic void report_tests();
+    if (test_list.size() < 2)
+      return;
+    foreach (test_list[i]) begin
+      int errors;
+      errors = ((i + 1 < test_list.size()) ? errors_before[i + 1] : error_count) - errors_before[i];
+      if (errors == 0)
+        $display("test %s: passed", test_list[i]);
+      else
+        $display("test %s: %0d errors", test_list[i], errors);
+    end
+  endfunction
+
+  initial begin
+    bit unknown;
+    int first;
+    #0.1;
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        test_list.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    unknown = 1'b0;
+    foreach (test_list[i])
+      if (!known_test(test_list[i])) begin
+        $display("ERROR: unknown test %s", test_list[i]);
+        unknown = 1'b1;
+      end
+    if (unknown) begin
+      $display("BENCH FAIL");
+      $finish;
+    end else begin
+      foreach (test_list[i]) begin
+        if (i > 0) begin
+          test_checks();
+          restart_run();
+        end
+        test_name = test_list[i];
+        errors_before.push_back(error_count);
+        if (test_list.size() > 1)
+          $display("test %0d of %0d: %s", i + 1, test_list.size(), test_name);
+        run_test(test_name);
+      end
+      finish_run();
+    end
   end
 
 endmodule
