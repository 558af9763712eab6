diff -ruN a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -36,7 +36,7 @@
     input  wire [31:0] host_rdata
 );
 
-localparam [7:0] REVISION = 8'd1;
+localparam [7:0] REVISION = 8'd2;
 localparam [7:0] SLICES = 8'd8;
 
 localparam STATE_IDLE        = 3'd0;
diff -ruN a/rtl/inflight_table.v b/rtl/inflight_table.v
--- a/rtl/inflight_table.v
+++ b/rtl/inflight_table.v
@@ -37,6 +37,9 @@
   input                     t2_wb_victim,
   input                     t2_fill,
   input                     t2_refetch,
+  input                     t2_walk,
+  input                     t2_walk_dirty,
+  input      [22:0]         t2_walk_tag,
 
   input                     response_done,
   input      [5:0]          response_done_index,
@@ -185,6 +188,16 @@
     .index  (leader_index)
   );
 
+  // DECIDED RESULTS
+  // A walk read sends one WRITEBACK of its line through the victim fields.
+  wire        t2_records;
+  wire        t2_victim_writeback;
+  wire [22:0] t2_record_tag;
+
+  assign t2_victim_writeback = (t2_lookup & t2_wb_victim) | (t2_walk & t2_walk_dirty);
+  assign t2_records = (t2_lookup & (t2_wb_retired | t2_fill)) | t2_victim_writeback;
+  assign t2_record_tag = t2_walk ? t2_walk_tag : t2_victim_tag;
+
   // CONTROL
   integer i;
 
@@ -256,9 +269,9 @@
             else begin
               done[i] <= 1'b1;
               response_due[i] <= t2_lookup;
-              records_due[i] <= t2_lookup & (t2_wb_retired | t2_wb_victim | t2_fill);
+              records_due[i] <= t2_records;
               wb_retired[i] <= t2_lookup & t2_wb_retired;
-              wb_victim[i] <= t2_lookup & t2_wb_victim;
+              wb_victim[i] <= t2_victim_writeback;
               fill[i] <= t2_lookup & t2_fill;
             end
           end
@@ -302,11 +315,11 @@
       else if (region_hit[j])
         retired[8*j +: 8] <= retired[8*j +: 8] | reg_mask;
 
-      if (at_t2[j] & t2_lookup) begin
+      if (at_t2[j] & (t2_lookup | t2_walk)) begin
         hit[j] <= t2_hit;
         way[3*j +: 3] <= t2_way;
         status[2*j +: 2] <= t2_status;
-        victim_tag[23*j +: 23] <= t2_victim_tag;
+        victim_tag[23*j +: 23] <= t2_record_tag;
         retired_way[3*j +: 3] <= t2_retired_way;
         refetch[j] <= t2_refetch;
       end
diff -ruN a/rtl/retire_queue.v b/rtl/retire_queue.v
--- a/rtl/retire_queue.v
+++ b/rtl/retire_queue.v
@@ -7,6 +7,10 @@
   input         decide_valid,
   input  [10:0] decide_region,
   input  [7:0]  decide_mask,
+  input         walker_valid,
+  input  [10:0] walker_region,
+  input  [7:0]  walker_mask,
+  output        walker_ack,
   input         cfg_valid,
   input  [10:0] cfg_region,
   input  [7:0]  cfg_mask,
@@ -41,18 +45,19 @@
   reg        redo;                     // merged after its write data was taken
 
   // REGISTRATION
-  // The pipeline's retirement goes first and a register write waits for a
-  // free cycle.
+  // The pipeline's retirement goes first, then the walker's, and a register
+  // write waits for a free cycle.
   wire       request;
   wire [7:0] match;
   wire       merge;
   wire [7:0] free_grant;
   wire       free_any;
 
-  assign request = decide_valid | cfg_valid;
-  assign reg_region = decide_valid ? decide_region : cfg_region;
-  assign reg_mask = decide_valid ? decide_mask : cfg_mask;
-  assign cfg_ack = cfg_valid & ~decide_valid;
+  assign request = decide_valid | walker_valid | cfg_valid;
+  assign reg_region = decide_valid ? decide_region : walker_valid ? walker_region : cfg_region;
+  assign reg_mask = decide_valid ? decide_mask : walker_valid ? walker_mask : cfg_mask;
+  assign walker_ack = walker_valid & ~decide_valid;
+  assign cfg_ack = cfg_valid & ~decide_valid & ~walker_valid;
 
   genvar slot;
   generate
diff -ruN a/rtl/scrub_state.v b/rtl/scrub_state.v
--- a/rtl/scrub_state.v
+++ b/rtl/scrub_state.v
@@ -13,6 +13,7 @@
   output             update_done,
   output     [10:0]  count_region,
   output     [15:0]  count_value,
+  output     [7:0]   count_increment,
 
   input              cfg_read,
   input      [10:0]  cfg_region,
@@ -160,6 +161,7 @@
   assign update_done = pop;
   assign count_region = head[19:9];
   assign count_value = ram_data[16*head[11:9] +: 16];
+  assign count_increment = head[7:0];
   assign cfg_counts = data_blank ? 16'd0 : read_word[16*data_slice +: 16];
 
 endmodule
diff -ruN a/rtl/scrub_walker.v b/rtl/scrub_walker.v
--- a/rtl/scrub_walker.v
+++ b/rtl/scrub_walker.v
@@ -1,4 +1,4 @@
-// Scrub walker: paces background tag reads over every set and files their counts.
+// Scrub walker: paces background tag reads, files their counts and walks retired ways.
 module scrub_walker (
   input             clk,
   input             rst_n,
@@ -8,6 +8,7 @@
 
   output reg        request_valid,
   output     [1:0]  request_kind,
+  output     [19:0] request_set,
   output reg [19:0] scrub_set,
   input             take,
   output reg        pass_done,
@@ -15,6 +16,7 @@
   input             decided,
   input      [19:0] decided_set,
   input      [7:0]  decided_corrected,
+  input             walk_decided,
 
   output            update_valid,
   output     [10:0] update_region,
@@ -25,34 +27,43 @@
   input      [1:0]  retire_threshold,
   input      [10:0] count_region,
   input      [15:0] count_value,
+  input      [7:0]  count_increment,
   output            retire_valid,
   output     [10:0] retire_region,
   output     [7:0]  retire_mask,
-  input             retire_ack
+  input             retire_ack,
+  input             retire_drop,
+
+  output reg [2:0]  walk_way
 );
 
   localparam KIND_SCRUB = 2'd1;
-  localparam LIMIT      = 2'd2;        // scrub reads in flight, sized to the count queue
+  localparam KIND_WALK  = 2'd3;
+  localparam LIMIT      = 2'd2;        // background reads in flight, sized to the count queue
 
   // PACING
   // The interval runs free of the takes, so a read that waits for its turn
   // does not push back the next one. A read still waiting when the next
-  // interval ends is owed once only.
+  // interval ends is owed once only. Walk reads use the same slots.
   reg  [15:0] countdown;
   reg         owed;                    // interval ended, read not yet taken
-  reg  [1:0]  outstanding;
   wire        tick;
   wire [15:0] countdown_next;
   wire        owed_next;
-  wire [1:0]  outstanding_next;
-  wire        finished;
-  wire        needs_update;
-  wire [19:0] following_set;
 
   assign tick = (countdown == 16'd0);
   assign countdown_next = (!enable || tick) ? interval - 16'd1 : countdown - 16'd1;
   assign owed_next = enable & ((owed & ~take) | tick);
 
+  // SCRUB READS
+  reg  [1:0]  outstanding;
+  reg         walking;                 // walk reads of walk_way are being issued
+  wire        scrub_take;
+  wire        finished;
+  wire        needs_update;
+  wire [1:0]  outstanding_next;
+  wire [19:0] scrub_set_next;
+
   // HALVING
   // The read of a region's first set need not be decided first, since the HBM
   // may return out of order and a discarded read is decided only when read
@@ -64,10 +75,80 @@
 
   assign halve = halve_owed & (decided_set[19:9] == scrub_set[19:9]);
 
-  assign following_set = scrub_set + 20'd1;
+  assign scrub_take = take & ~walking;
   assign needs_update = halve | (|decided_corrected);
   assign finished = decided & ~needs_update;
-  assign outstanding_next = outstanding + {1'b0, take} - {1'b0, finished} - {1'b0, update_done};
+  assign outstanding_next = outstanding + {1'b0, scrub_take} - {1'b0, finished} - {1'b0, update_done};
+  assign scrub_set_next = scrub_take ? scrub_set + 20'd1 : scrub_set;
+
+  // CROSSINGS
+  // A way crosses when a scrub correction brings its count to the threshold.
+  // The walker enters a new region only with no scrub read in flight, so
+  // every crossing until the walk ends falls in walk_region.
+  reg  [10:0] walk_region;
+  reg  [7:0]  pending;                 // crossed, retirement not yet registered
+  reg  [7:0]  walk_mask;               // retired, not yet walked
+  wire [7:0]  reached;
+  wire [7:0]  crossed;
+  wire        registered;
+
+  genvar way;
+  generate
+    for (way = 0; way < 8; way = way + 1) begin : g_reached
+      assign reached[way] = (count_value[2*way +: 2] >= retire_threshold);
+    end
+  endgenerate
+
+  assign crossed = (update_done && retire_threshold != 2'd0) ? (count_increment & reached) : 8'd0;
+  assign registered = retire_ack & ~retire_drop;
+
+  assign retire_valid = |pending;
+  assign retire_region = walk_region;
+  assign retire_mask = pending;
+
+  // WALK
+  // A dropped retirement starts no walk, so a walk never empties a way that
+  // a lookup could still allocate.
+  reg  [8:0] walk_index;
+  reg        walk_issued;              // last set of the region taken
+  reg  [1:0] walk_outstanding;
+  wire       walk_take;
+  wire       way_done;
+  wire       start;
+  wire [2:0] first_way;
+  wire [7:0] pending_next;
+  wire [7:0] walk_mask_next;
+  wire       walking_next;
+  wire       walk_issued_next;
+  wire [1:0] walk_outstanding_next;
+  wire       busy_next;
+  wire       scrub_open;
+  wire       walk_open;
+
+  pick_first #(
+    .WIDTH       (8),
+    .INDEX_WIDTH (3)
+  ) u_first (
+    .request (walk_mask),
+    .grant   (),
+    .index   (first_way),
+    .any     ()
+  );
+
+  assign walk_take = take & walking;
+  assign way_done = walking & walk_issued & (walk_outstanding == 2'd0);
+  assign start = ~walking & (|walk_mask) & ~(|pending) & (outstanding == 2'd0);
+
+  assign pending_next = (retire_ack ? 8'd0 : pending) | crossed;
+  assign walk_mask_next = (walk_mask & ~(way_done ? 8'd1 << walk_way : 8'd0)) | (registered ? pending : 8'd0);
+  assign walking_next = start | (walking & ~way_done);
+  assign walk_issued_next = ~start & (walk_issued | (walk_take & (walk_index == 9'd511)));
+  assign walk_outstanding_next = walk_outstanding + {1'b0, walk_take} - {1'b0, walk_decided};
+  assign busy_next = (|pending_next) | (|walk_mask_next);
+
+  // The first set of a region waits until no scrub read is in flight.
+  assign scrub_open = ~busy_next & (outstanding_next < LIMIT) & ((scrub_set_next[8:0] != 9'd0) | (outstanding_next == 2'd0));
+  assign walk_open = walking_next & ~walk_issued_next & (walk_outstanding_next < LIMIT);
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -77,21 +158,44 @@
       request_valid <= 1'b0;
       scrub_set <= 20'd0;
       pass_done <= 1'b0;
+      pending <= 8'd0;
+      walk_mask <= 8'd0;
+      walking <= 1'b0;
+      walk_issued <= 1'b0;
+      walk_outstanding <= 2'd0;
       halve_owed <= 1'b0;
     end
     else begin
       countdown <= countdown_next;
       owed <= owed_next;
       outstanding <= outstanding_next;
-      halve_owed <= (take & (scrub_set[8:0] == 9'd0)) | (halve_owed & ~(decided & halve));
-      request_valid <= owed_next & (outstanding_next < LIMIT);
-      pass_done <= take & (scrub_set == 20'hFFFFF);
-      if (take)
-        scrub_set <= following_set;
+      halve_owed <= (scrub_take & (scrub_set[8:0] == 9'd0)) | (halve_owed & ~(decided & halve));
+      request_valid <= owed_next & (walking_next ? walk_open : scrub_open);
+      scrub_set <= scrub_set_next;
+      pass_done <= scrub_take & (scrub_set == 20'hFFFFF);
+      pending <= pending_next;
+      walk_mask <= walk_mask_next;
+      walking <= walking_next;
+      walk_issued <= walk_issued_next;
+      walk_outstanding <= walk_outstanding_next;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (|crossed)
+      walk_region <= count_region;
+
+    if (start) begin
+      walk_way <= first_way;
+      walk_index <= 9'd0;
+    end
+    else if (walk_take) begin
+      walk_index <= walk_index + 9'd1;
     end
   end
 
-  assign request_kind = KIND_SCRUB;
+  assign request_kind = walking ? KIND_WALK : KIND_SCRUB;
+  assign request_set = walking ? {walk_region, walk_index} : scrub_set;
 
   // COUNTS
   assign update_valid = decided & needs_update;
@@ -99,9 +203,4 @@
   assign update_halve = halve;
   assign update_increment = decided_corrected;
 
-  // The base revision retires nothing on counts.
-  assign retire_valid = 1'b0;
-  assign retire_region = 11'd0;
-  assign retire_mask = 8'd0;
-
 endmodule
diff -ruN a/rtl/slice_cfg.v b/rtl/slice_cfg.v
--- a/rtl/slice_cfg.v
+++ b/rtl/slice_cfg.v
@@ -15,6 +15,7 @@
   output reg [7:0]  clear_address,
   output            scrub_enable,
   output     [15:0] scrub_interval,
+  output     [1:0]  retire_threshold,
   input      [19:0] scrub_set,
 
   output            init_valid,
@@ -53,12 +54,14 @@
   localparam REGION_SELECT     = 4'd9;
   localparam REGION_WAYS       = 4'd10;
   localparam REGION_COUNTS     = 4'd11;
+  localparam RETIRE_THRESHOLD  = 4'd12;
 
   // REGISTERS
   reg        scrub_on;
   reg [19:0] init_first;
   reg [19:0] init_last;
   reg [15:0] interval;
+  reg [1:0]  threshold;
   reg [15:0] corrected_count;
   reg [15:0] uncorrectable_count;
   reg [15:0] drop_count;
@@ -68,6 +71,7 @@
 
   assign scrub_interval = (interval == 16'd0) ? 16'd1 : interval;
   assign scrub_enable = scrub_on & ready;
+  assign retire_threshold = threshold;
 
   // ACCESS
   // An access is held for one cycle before it is decoded. Region reads wait
@@ -143,6 +147,7 @@
       REGION_SELECT:     read_value = {21'd0, region_select};
       REGION_WAYS:       read_value = {24'd0, map_bits};
       REGION_COUNTS:     read_value = {16'd0, counts};
+      RETIRE_THRESHOLD:  read_value = {30'd0, threshold};
       default:           read_value = 32'd0;
     endcase
   end
@@ -172,6 +177,7 @@
       init_first <= 20'd0;
       init_last <= 20'hFFFFF;
       interval <= 16'd64;
+      threshold <= 2'd0;
       region_select <= 11'd0;
     end
     else if (write_now) begin
@@ -181,6 +187,7 @@
         INIT_LAST:      init_last <= access_data[19:0];
         SCRUB_INTERVAL: interval <= access_data[15:0];
         REGION_SELECT:  region_select <= access_data[10:0];
+        RETIRE_THRESHOLD: threshold <= access_data[1:0];
         default:        ;
       endcase
     end
diff -ruN a/rtl/slice_out.v b/rtl/slice_out.v
--- a/rtl/slice_out.v
+++ b/rtl/slice_out.v
@@ -11,6 +11,8 @@
   input                  t2_wb_retired,
   input                  t2_wb_victim,
   input                  t2_fill,
+  input                  t2_walk,
+  input                  t2_walk_dirty,
 
   input  [DEPTH-1:0]     entry_port,
   input  [DEPTH*8-1:0]   entry_id,
@@ -141,7 +143,8 @@
 
   // RECORDS
   // An entry sends the write-back of a line found in a retired way, then the
-  // write-back of its victim, then the fill or refetch.
+  // write-back of its victim, then the fill or refetch. A walk read sends
+  // only the victim write-back, of its walked line.
   wire [5:0]          record_head;
   wire                record_waiting;
   wire                record_load;
@@ -158,7 +161,7 @@
   ) u_record_order (
     .clk        (clk),
     .rst_n      (rst_n),
-    .push       (t2_valid & t2_lookup & (t2_wb_retired | t2_wb_victim | t2_fill)),
+    .push       (t2_valid & ((t2_lookup & (t2_wb_retired | t2_wb_victim | t2_fill)) | (t2_walk & t2_walk_dirty))),
     .push_index (t2_index),
     .pop        (record_pop),
     .head_valid (record_waiting),
diff -ruN a/rtl/tag_decide.v b/rtl/tag_decide.v
--- a/rtl/tag_decide.v
+++ b/rtl/tag_decide.v
@@ -17,12 +17,16 @@
 
   input              reg_valid,
   input      [10:0]  reg_region,
+  input      [2:0]   walk_way,
 
   output reg         t2_valid,
   output reg [5:0]   t2_index,
   output reg         t2_replay,      // return discarded, read again
   output reg         t2_lookup,      // lookup decided, response due
   output reg         t2_scrub,       // scrub read decided
+  output reg         t2_walk,        // walk read decided
+  output reg         t2_walk_dirty,
+  output reg [22:0]  t2_walk_tag,
   output reg [19:0]  t2_set,
   output reg [207:0] t2_data,
   output reg         t2_write_block,
@@ -46,6 +50,7 @@
   localparam KIND_LOOKUP = 2'd0;
   localparam KIND_SCRUB  = 2'd1;
   localparam KIND_INIT   = 2'd2;
+  localparam KIND_WALK   = 2'd3;
 
   // WAY FIELDS
   wire [7:0]   usable;
@@ -71,10 +76,12 @@
   wire lookup;
   wire scrub;
   wire init;
+  wire walk;
 
   assign lookup = (t1_kind == KIND_LOOKUP);
   assign scrub = (t1_kind == KIND_SCRUB);
   assign init = (t1_kind == KIND_INIT);
+  assign walk = (t1_kind == KIND_WALK);
 
   wire [7:0] present;
   wire [7:0] participating;
@@ -176,6 +183,27 @@
     .any     (fail_any)
   );
 
+  // WALKED WAY
+  // A walk read empties its way only when the entry holds the way as
+  // retired, so no lookup can allocate the way again behind the walk.
+  wire [7:0]  walk_grant;
+  wire        walk_line;
+  wire        walk_dirty;
+  wire [22:0] walk_tag;
+
+  assign walk_grant = (walk ? 8'd1 << walk_way : 8'd0) & t1_retired & usable & way_valid;
+  assign walk_line = |walk_grant;
+  assign walk_dirty = |(walk_grant & way_dirty);
+
+  onehot_mux #(
+    .WIDTH (23),
+    .COUNT (8)
+  ) u_walk_tag (
+    .select (walk_grant),
+    .data   (way_tag),
+    .result (walk_tag)
+  );
+
   // STATUS AND RECORDS
   wire        corrected_any;
   wire        hit_dirty;
@@ -204,8 +232,8 @@
                   {1'b0, corrected_any};
 
   // NEW BLOCK
-  // Failing ways and a line found in a retired way are written back empty,
-  // keeping only their tree bit.
+  // Failing ways, a line found in a retired way and a walked line are
+  // written back empty, keeping only their tree bit.
   wire [207:0] new_data;
   wire [7:0]   node_new;
 
@@ -220,7 +248,7 @@
       wire        valid_new;
       wire        dirty_new;
 
-      assign clear = t1_uncorrectable[way] | (found & found_grant[way]);
+      assign clear = t1_uncorrectable[way] | (found & found_grant[way]) | walk_grant[way];
       assign fill_here = allocate & victim_grant[way];
       assign hit_here = hit & hit_grant[way];
       assign tag_new = clear ? 23'd0 : fill_here ? t1_tag : way_tag[23*way +: 23];
@@ -238,6 +266,7 @@
                    (|t1_uncorrectable) |
                    allocate |
                    found |
+                   walk_line |
                    (hit & t1_write & ~hit_dirty) |
                    (node_next != way_node[6:0]) |
                    way_node[7];
@@ -250,7 +279,7 @@
 
   assign overtaken = reg_valid & (t1_set[19:9] == reg_region) & ~init;
   assign replay = t1_replay | overtaken;
-  assign decided = (lookup | scrub) & ~replay;
+  assign decided = ~init & ~replay;
 
   // T2 REGISTER
 
@@ -266,11 +295,14 @@
     t2_replay <= replay;
     t2_lookup <= lookup & ~replay;
     t2_scrub <= scrub & ~replay;
+    t2_walk <= walk & ~replay;
+    t2_walk_dirty <= walk_dirty;
+    t2_walk_tag <= walk_tag;
     t2_set <= t1_set;
     t2_data <= new_data;
     t2_write_block <= changed & ~replay;
     t2_hit <= hit;
-    t2_way <= hit ? hit_way : allocate ? victim_way : 3'd0;
+    t2_way <= hit ? hit_way : allocate ? victim_way : walk ? walk_way : 3'd0;
     t2_status <= status;
     t2_victim_tag <= victim_tag;
     t2_retired_way <= found_way;
diff -ruN a/rtl/tag_issue.v b/rtl/tag_issue.v
--- a/rtl/tag_issue.v
+++ b/rtl/tag_issue.v
@@ -19,11 +19,13 @@
 );
 
   localparam KIND_SCRUB = 2'd1;
+  localparam KIND_WALK  = 2'd3;
 
   // CLASSES
-  // Reads again after a discarded return go first, then scrub reads, then
-  // lookups. A scrub read holds an entry only once per interval, so it costs
-  // lookups one slot, while fresh lookups alone could hold it off for good.
+  // Reads again after a discarded return go first, then scrub and walk
+  // reads, then lookups. A scrub read holds an entry only once per
+  // interval, so it costs lookups one slot, while fresh lookups alone could
+  // hold it off for good.
   wire [DEPTH-1:0] scrub;
   wire [DEPTH-1:0] again;
   wire [DEPTH-1:0] fresh;
@@ -32,7 +34,7 @@
   genvar entry;
   generate
     for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_kind
-      assign scrub[entry] = (entry_kind[2*entry +: 2] == KIND_SCRUB);
+      assign scrub[entry] = (entry_kind[2*entry +: 2] == KIND_SCRUB) | (entry_kind[2*entry +: 2] == KIND_WALK);
     end
   endgenerate
 
diff -ruN a/rtl/tag_slice.v b/rtl/tag_slice.v
--- a/rtl/tag_slice.v
+++ b/rtl/tag_slice.v
@@ -81,6 +81,7 @@
   wire [7:0]  clear_address;
   wire        scrub_enable;
   wire [15:0] scrub_interval;
+  wire [1:0]  retire_threshold;
   wire [19:0] scrub_set;
   wire        init_valid;
   wire [19:0] init_set;
@@ -106,6 +107,9 @@
   wire         t2_replay;
   wire         t2_lookup;
   wire         t2_scrub;
+  wire         t2_walk;
+  wire         t2_walk_dirty;
+  wire [22:0]  t2_walk_tag;
   wire [19:0]  t2_set;
   wire [207:0] t2_data;
   wire         t2_write_block;
@@ -145,6 +149,7 @@
     .clear_address       (clear_address),
     .scrub_enable        (scrub_enable),
     .scrub_interval      (scrub_interval),
+    .retire_threshold    (retire_threshold),
     .scrub_set           (scrub_set),
     .init_valid          (init_valid),
     .init_set            (init_set),
@@ -171,6 +176,7 @@
   // Q0 AND Q1
   wire        scrub_valid;
   wire [1:0]  scrub_kind;
+  wire [19:0] walker_set;
   wire        internal_valid;
   wire [1:0]  internal_kind;
   wire [19:0] internal_set;
@@ -191,7 +197,7 @@
   // Initialization runs only while the slice is not ready, scrub only while it is.
   assign internal_valid = init_valid | scrub_valid;
   assign internal_kind = init_valid ? KIND_INIT : scrub_kind;
-  assign internal_set = init_valid ? init_set : scrub_set;
+  assign internal_set = init_valid ? init_set : walker_set;
   assign init_take = internal_take & init_valid;
 
   slice_req_in u_req (
@@ -288,6 +294,9 @@
     .t2_wb_victim        (t2_wb_victim),
     .t2_fill             (t2_fill),
     .t2_refetch          (t2_refetch),
+    .t2_walk             (t2_walk),
+    .t2_walk_dirty       (t2_walk_dirty),
+    .t2_walk_tag         (t2_walk_tag),
     .response_done       (response_done),
     .response_done_index (response_done_index),
     .record_take         (record_take),
@@ -379,6 +388,8 @@
   );
 
   // T2
+  wire [2:0] walk_way;
+
   tag_decide u_decide (
     .clk              (clk),
     .rst_n            (reset_pin_n),
@@ -395,11 +406,15 @@
     .t1_uncorrectable (t1_uncorrectable),
     .reg_valid        (reg_valid),
     .reg_region       (reg_region),
+    .walk_way         (walk_way),
     .t2_valid         (t2_valid),
     .t2_index         (t2_index),
     .t2_replay        (t2_replay),
     .t2_lookup        (t2_lookup),
     .t2_scrub         (t2_scrub),
+    .t2_walk          (t2_walk),
+    .t2_walk_dirty    (t2_walk_dirty),
+    .t2_walk_tag      (t2_walk_tag),
     .t2_set           (t2_set),
     .t2_data          (t2_data),
     .t2_write_block   (t2_write_block),
@@ -443,6 +458,10 @@
   wire [63:0] map_word;
   wire [10:0] probe_region;
   wire [7:0]  probe_mask;
+  wire        walker_retire_valid;
+  wire [10:0] walker_retire_region;
+  wire [7:0]  walker_retire_mask;
+  wire        walker_retire_ack;
 
   retire_queue u_queue (
     .clk            (clk),
@@ -451,6 +470,10 @@
     .decide_valid   (t2_valid & t2_retire),
     .decide_region  (t2_set[19:9]),
     .decide_mask    (t2_fail),
+    .walker_valid   (walker_retire_valid),
+    .walker_region  (walker_retire_region),
+    .walker_mask    (walker_retire_mask),
+    .walker_ack     (walker_retire_ack),
     .cfg_valid      (cfg_retire_valid),
     .cfg_region     (region_select),
     .cfg_mask       (cfg_retire_mask),
@@ -504,6 +527,7 @@
   wire        update_done;
   wire [10:0] count_region;
   wire [15:0] count_value;
+  wire [7:0]  count_increment;
   wire        pass_done;
 
   scrub_walker u_walker (
@@ -513,24 +537,29 @@
     .interval          (scrub_interval),
     .request_valid     (scrub_valid),
     .request_kind      (scrub_kind),
+    .request_set       (walker_set),
     .scrub_set         (scrub_set),
     .take              (internal_take & ~init_valid),
     .pass_done         (pass_done),
     .decided           (t2_valid & t2_scrub),
     .decided_set       (t2_set),
     .decided_corrected (t2_scrub_count),
+    .walk_decided      (t2_valid & t2_walk),
     .update_valid      (update_valid),
     .update_region     (update_region),
     .update_halve      (update_halve),
     .update_increment  (update_increment),
     .update_done       (update_done),
-    .retire_threshold  (2'd0),
+    .retire_threshold  (retire_threshold),
     .count_region      (count_region),
     .count_value       (count_value),
-    .retire_valid      (),
-    .retire_region     (),
-    .retire_mask       (),
-    .retire_ack        (1'b0)
+    .count_increment   (count_increment),
+    .retire_valid      (walker_retire_valid),
+    .retire_region     (walker_retire_region),
+    .retire_mask       (walker_retire_mask),
+    .retire_ack        (walker_retire_ack),
+    .retire_drop       (reg_drop),
+    .walk_way          (walk_way)
   );
 
   scrub_state u_state (
@@ -545,6 +574,7 @@
     .update_done      (update_done),
     .count_region     (count_region),
     .count_value      (count_value),
+    .count_increment  (count_increment),
     .cfg_read         (cfg_counts_read),
     .cfg_region       (region_select),
     .cfg_read_grant   (cfg_counts_grant),
@@ -564,6 +594,8 @@
     .t2_wb_retired       (t2_wb_retired),
     .t2_wb_victim        (t2_wb_victim),
     .t2_fill             (t2_fill),
+    .t2_walk             (t2_walk),
+    .t2_walk_dirty       (t2_walk_dirty),
     .entry_port          (entry_port),
     .entry_id            (entry_id),
     .entry_hit           (entry_hit),
@@ -607,7 +639,7 @@
                  reg_valid,
                  t2_valid & t2_no_way,
                  reg_drop,
-                 t2_valid & t2_scrub & t2_retire,
+                 t2_valid & (t2_scrub | t2_walk) & t2_retire,
                  t2_valid & t2_lookup & t2_retire}),
     .raise_set (t2_set),
     .raise_way (t2_fail_way),
