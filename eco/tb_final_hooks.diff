--- a/tb/sabugal_tag_tb.sv
+++ b/tb/sabugal_tag_tb.sv
@@ -737,6 +737,8 @@
           secded_decode(written[32 * w +: 32], new_way, new_result);
           if ((t.retired[w] || t.uncertain[w]) && old_result != DECODE_UNCORRECTABLE && old_way[VALID_BIT] && !new_way[VALID_BIT]) begin
             decision_t decision;
+            if (walk_write(slice, set, t.block, written, t.retired | t.uncertain, 1'b1))
+              break;
             decision = decide(t.block, old_way[22:0], 1'b0, t.retired | t.uncertain);
             if (decision.status != 2'(STATUS_NO_WAY) || decision.block != written)
               fail($sformatf("slice %0d set %h: the tag write empties retired way %0d outside a lookup with no way", slice, set, w));
@@ -1096,7 +1098,8 @@
       return 1'b1;
     if (t.allocating)
       return 1'b0;
-    return !t.write || t.written == scrub_block(t.block);
+    return !t.write || t.written == scrub_block(t.block)
+           || walk_write(int'(t.slice), int'(t.set), t.block, t.written, t.retired | t.uncertain, 1'b0);
   endfunction
 
   // Match every response of a set to its own transaction, keeping each
@@ -4456,6 +4459,7 @@
     check_counts(8'hFF);
   endtask
 
+`include "tb_final_cases.svh"
 
   // MAIN SEQUENCE
 
@@ -4475,6 +4479,16 @@
       "corners": test_corners();
       "scrub_pass": test_scrub_pass();
       "scrub_wrap": test_scrub_wrap();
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
       default: begin
         $display("ERROR: unknown test %s", test_name);
         $display("BENCH FAIL");
