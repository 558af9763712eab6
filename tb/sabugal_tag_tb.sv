`timescale 1ns / 1ps

module sabugal_tag_tb;
  import tag_ref_pkg::*;

  // CLOCKS AND RESETS

  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // A stopped clock stays low. Rising edges come only at odd half-period
  // ticks, so a clock that was stopped keeps its phase.
  bit clk_stopped = 1'b0;
  bit hclk_stopped = 1'b0;
  int clk_skipped = 0;                 // rising edges left out while stopped

  initial begin
    int tick;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    tick = 0;
    forever begin
      #(period_ns / 2.0);
      tick++;
      if (tick % 2 == 0)
        clk = 1'b0;
      else if (clk_stopped)
        clk_skipped++;
      else
        clk = 1'b1;
    end
  end

  // The fabric clock runs at 2.0 ns with an offset, so that no edge of hclk
  // meets an edge of clk.
  initial begin
    int tick;
    tick = 0;
    #0.3;
    forever begin
      #1.0;
      tick++;
      if (tick % 2 == 0)
        hclk = 1'b0;
      else if (!hclk_stopped)
        hclk = 1'b1;
    end
  end

  // DUT

  logic [7:0]    tag_rd_valid;
  logic [7:0]    tag_rd_ready = '0;
  logic [159:0]  tag_rd_set;
  logic [47:0]   tag_rd_id;
  logic [7:0]    tag_wr_valid;
  logic [159:0]  tag_wr_set;
  logic [2047:0] tag_wr_data;
  logic [7:0]    tag_wr_release;
  logic [7:0]    tag_rsp_valid = '0;
  logic [47:0]   tag_rsp_id = '0;
  logic [2047:0] tag_rsp_data = '0;

  logic [1:0]    ha_req_valid = '0;
  logic [1:0]    ha_req_ready;
  logic [1:0]    ha_req_write = '0;
  logic [45:0]   ha_req_addr [2];
  logic [7:0]    ha_req_id [2];
  logic [1:0]    ha_rsp_valid;
  logic [1:0]    ha_rsp_ready = '0;
  logic [7:0]    ha_rsp_id [2];
  logic [1:0]    ha_rsp_hit;
  logic [2:0]    ha_rsp_way [2];
  logic [1:0]    ha_rsp_status [2];

  logic          bm_req_valid;
  logic          bm_req_ready = 1'b0;
  logic [1:0]    bm_req_op;
  logic [45:0]   bm_req_addr;
  logic [2:0]    bm_req_way;

  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;

  // The AHB-Lite tasks drive at hclk edges. The pins follow 0.1 ns later so
  // that the design samples them at the next edge, whatever order the
  // simulator runs the edge's processes in.
  logic          ahb_hsel_pin;
  logic [11:0]   ahb_haddr_pin;
  logic [1:0]    ahb_htrans_pin;
  logic          ahb_hwrite_pin;
  logic [2:0]    ahb_hsize_pin;
  logic [2:0]    ahb_hburst_pin;
  logic [3:0]    ahb_hprot_pin;
  logic [31:0]   ahb_hwdata_pin;

  assign #0.1 ahb_hsel_pin = ahb_hsel;
  assign #0.1 ahb_haddr_pin = ahb_haddr;
  assign #0.1 ahb_htrans_pin = ahb_htrans;
  assign #0.1 ahb_hwrite_pin = ahb_hwrite;
  assign #0.1 ahb_hsize_pin = ahb_hsize;
  assign #0.1 ahb_hburst_pin = ahb_hburst;
  assign #0.1 ahb_hprot_pin = ahb_hprot;
  assign #0.1 ahb_hwdata_pin = ahb_hwdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          ras_irq;
  logic          scan_enable = 1'b0;
  logic [35:0]   scan_out;

  initial begin
    ha_req_addr[0] = '0;
    ha_req_addr[1] = '0;
    ha_req_id[0] = '0;
    ha_req_id[1] = '0;
  end

  sabugal_tag dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .scan_en        (scan_enable),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .tag_rd_valid   (tag_rd_valid),
    .tag_rd_ready   (tag_rd_ready),
    .tag_rd_set     (tag_rd_set),
    .tag_rd_id      (tag_rd_id),
    .tag_wr_valid   (tag_wr_valid),
    .tag_wr_set     (tag_wr_set),
    .tag_wr_data    (tag_wr_data),
    .tag_wr_release (tag_wr_release),
    .tag_rsp_valid  (tag_rsp_valid),
    .tag_rsp_id     (tag_rsp_id),
    .tag_rsp_data   (tag_rsp_data),
    .ha0_req_valid  (ha_req_valid[0]),
    .ha0_req_ready  (ha_req_ready[0]),
    .ha0_req_write  (ha_req_write[0]),
    .ha0_req_addr   (ha_req_addr[0]),
    .ha0_req_id     (ha_req_id[0]),
    .ha0_rsp_valid  (ha_rsp_valid[0]),
    .ha0_rsp_ready  (ha_rsp_ready[0]),
    .ha0_rsp_id     (ha_rsp_id[0]),
    .ha0_rsp_hit    (ha_rsp_hit[0]),
    .ha0_rsp_way    (ha_rsp_way[0]),
    .ha0_rsp_status (ha_rsp_status[0]),
    .ha1_req_valid  (ha_req_valid[1]),
    .ha1_req_ready  (ha_req_ready[1]),
    .ha1_req_write  (ha_req_write[1]),
    .ha1_req_addr   (ha_req_addr[1]),
    .ha1_req_id     (ha_req_id[1]),
    .ha1_rsp_valid  (ha_rsp_valid[1]),
    .ha1_rsp_ready  (ha_rsp_ready[1]),
    .ha1_rsp_id     (ha_rsp_id[1]),
    .ha1_rsp_hit    (ha_rsp_hit[1]),
    .ha1_rsp_way    (ha_rsp_way[1]),
    .ha1_rsp_status (ha_rsp_status[1]),
    .bm_req_valid   (bm_req_valid),
    .bm_req_ready   (bm_req_ready),
    .bm_req_op      (bm_req_op),
    .bm_req_addr    (bm_req_addr),
    .bm_req_way     (bm_req_way),
    .ahb_hsel       (ahb_hsel_pin),
    .ahb_haddr      (ahb_haddr_pin),
    .ahb_htrans     (ahb_htrans_pin),
    .ahb_hwrite     (ahb_hwrite_pin),
    .ahb_hsize      (ahb_hsize_pin),
    .ahb_hburst     (ahb_hburst_pin),
    .ahb_hprot      (ahb_hprot_pin),
    .ahb_hwdata     (ahb_hwdata_pin),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ras_irq        (ras_irq)
  );

  // RUN CONTROL

  string       test_name = "workload";
  int          seed = 1;
  int          error_count = 0;
  int          timeout_cycles = 60000;
  int          trace_key = -1;         // set key printed in detail
  int unsigned edge_count = 0;         // clk edges so far
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0d (cycle %0d): %s", error_count, edge_count, message);
    if (error_count >= 12) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % int'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int set_key(int slice, int set);
    return slice * 1048576 + set;
  endfunction

  function automatic int region_key(int slice, int region);
    return slice * 2048 + region;
  endfunction

  function automatic logic [45:0] line_address(int slice, int set, logic [22:0] tag);
    return {tag, 20'(set), 3'(slice)};
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    begin
      int trace_slice;
      int trace_set;
      if ($value$plusargs("trace_slice=%d", trace_slice) && $value$plusargs("trace_set=%h", trace_set))
        trace_key = trace_slice * 1048576 + trace_set;
    end
    random_state = mix64(64'(seed) + 64'h1234567);
    if (random_state == 0)
      random_state = 64'h1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (edge_count > timeout_cycles) begin
      $display("ERROR: watchdog expired after %0d cycles in test %s", edge_count, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // SCAN ENABLE RULE
  // The first rising edge of clk or hclk after a change of scan_en must come
  // ten core cycles (10 ns) or more after the clk edge that launches the
  // change. A change made away from an edge counts as launched one input
  // budget (100 ps) before it.
  localparam real SCAN_SETTLE_NS = 10.0;
  localparam real SCAN_BUDGET_NS = 0.1;

  real  scan_settle_ns = 12.0;         // the bench's own wait, +scan_settle_ns
  logic scan_enable_before = 1'b0;
  real  scan_change_ns = 0.0;
  real  scan_launch_ns = 0.0;
  real  clk_rise_ns = -1.0e9;
  bit   scan_clk_due = 1'b0;
  bit   scan_hclk_due = 1'b0;
  int   scan_changes = 0;

  initial
    void'($value$plusargs("scan_settle_ns=%f", scan_settle_ns));

  always @(scan_enable)
    if (scan_enable !== scan_enable_before) begin
      scan_enable_before = scan_enable;
      scan_change_ns = $realtime;
      scan_launch_ns = ($realtime - clk_rise_ns <= SCAN_BUDGET_NS) ? clk_rise_ns : $realtime - SCAN_BUDGET_NS;
      scan_clk_due = 1'b1;
      scan_hclk_due = 1'b1;
      scan_changes++;
    end

  function automatic void check_scan_settle(string clock);
    if ($realtime - scan_launch_ns < SCAN_SETTLE_NS - 0.001)
      fail($sformatf("scan_en changed to %0d at %0.2f ns (launched at %0.2f ns) and %s rose %0.2f ns after the launch, less than %0.1f ns",
                     scan_enable, scan_change_ns, scan_launch_ns, clock, $realtime - scan_launch_ns, SCAN_SETTLE_NS));
  endfunction

  always @(posedge clk) begin
    if (scan_clk_due && $realtime != scan_change_ns) begin
      check_scan_settle("clk");
      scan_clk_due = 1'b0;
    end
    clk_rise_ns = $realtime;
  end

  always @(posedge hclk)
    if (scan_hclk_due && $realtime != scan_change_ns) begin
      check_scan_settle("hclk");
      scan_hclk_due = 1'b0;
    end

  // HBM TAG MODEL

  typedef struct packed {
    logic         valid;        // accepted, data not returned
    logic [19:0]  set;
    logic [31:0]  accept_cycle;
    logic [31:0]  due_cycle;
    logic [31:0]  return_cycle;
    logic [255:0] data;         // as returned, with injected flips
  } tag_read_t;

  tag_read_t    tag_reads [8][64];
  int           reads_outstanding [8];
  int           last_read_set [8];
  int           owed [8][$];            // returned ids awaiting their write or release
  int           reads_accepted [8];
  int           reads_ended [8];
  int           releases_seen [8];
  int           last_write_edge [8];
  int           outstanding_set [int];  // set key to id of its read in flight
  logic [255:0] hbm_memory [int];
  int           garbage_seed = 7;
  bit           blank_memory = 1'b0;   // sets never written read as zeros

  // Knobs
  int           rd_ready_percent [8];
  int           latency_low [8];
  int           latency_high [8];
  int           single_flip_permille [8];
  int           double_flip_permille [8];
  int           hold_until [int];       // set key: earliest return cycle
  int           return_delay [int];     // set key: cycles added to the next read's latency
  logic [255:0] inject_once [int];      // set key: flips for the next return
  logic [7:0]   fault_ways [int];       // region key: double error on every read

  initial begin
    for (int s = 0; s < 8; s++) begin
      rd_ready_percent[s] = 100;
      latency_low[s] = 60;
      latency_high[s] = 60;
      single_flip_permille[s] = 0;
      double_flip_permille[s] = 0;
      reads_outstanding[s] = 0;
      reads_accepted[s] = 0;
      reads_ended[s] = 0;
      releases_seen[s] = 0;
      for (int id = 0; id < 64; id++)
        tag_reads[s][id] = '0;
    end
  end

  function automatic logic [255:0] hbm_block(int slice, int set);
    int key;
    key = set_key(slice, set);
    if (hbm_memory.exists(key))
      return hbm_memory[key];
    if (blank_memory)
      return '0;
    return garbage_block(slice, set, garbage_seed);
  endfunction

  function automatic logic [255:0] single_flip(int way);
    logic [255:0] flips;
    flips = '0;
    flips[32 * way + random_below(32)] = 1'b1;
    return flips;
  endfunction

  function automatic logic [255:0] double_flip(int way);
    logic [255:0] flips;
    int           first;
    int           second;
    first = random_below(32);
    second = (first + 1 + random_below(31)) % 32;
    flips = '0;
    flips[32 * way + first] = 1'b1;
    flips[32 * way + second] = 1'b1;
    return flips;
  endfunction

  function automatic logic [255:0] return_flips(int slice, int set);
    logic [255:0] flips;
    int           key;
    int           rkey;
    flips = '0;
    key = set_key(slice, set);
    rkey = region_key(slice, set >> 9);
    if (inject_once.exists(key)) begin
      flips = inject_once[key];
      inject_once.delete(key);
    end
    if (fault_ways.exists(rkey))
      for (int w = 0; w < 8; w++)
        if (fault_ways[rkey][w])
          flips[32 * w +: 32] = 32'h0000_0101;
    // At most one random error a return, in a way without another: three
    // flips in one way can decode as a wrong but correctable line.
    if (flips == '0) begin
      if (double_flip_permille[slice] > 0 && random_below(1000) < double_flip_permille[slice])
        flips = double_flip(random_below(8));
      else if (single_flip_permille[slice] > 0 && random_below(1000) < single_flip_permille[slice])
        flips = single_flip(random_below(8));
    end
    return flips;
  endfunction

  // Drop every read and reservation: the tag interface is reset at both ends.
  function automatic void hbm_reset();
    for (int s = 0; s < 8; s++) begin
      for (int id = 0; id < 64; id++)
        tag_reads[s][id] = '0;
      owed[s].delete();
      reads_outstanding[s] = 0;
      reads_accepted[s] = 0;
      reads_ended[s] = 0;
    end
    outstanding_set.delete();
    hold_until.delete();
  endfunction

  // SCOREBOARD

  typedef struct packed {
    logic [2:0]   slice;
    logic [19:0]  set;
    logic [255:0] block;         // returned block
    logic         write;
    logic [255:0] written;
    logic [31:0]  read_cycle;
    logic [7:0]   retired;       // retired ways known at the decision
    logic [7:0]   uncertain;     // ways whose retirement may or may not apply
    logic [31:0]  return_cycle;
    logic [31:0]  end_cycle;
    logic         init;
    logic         allocating;
    logic         consumed;
  } transaction_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [22:0] tag;
    logic [19:0] set;
    logic [2:0]  way;
  } record_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  slice;
    logic [19:0] set;
    logic [2:0]  way;
    logic [31:0] cycle;
  } event_t;

  transaction_t transactions [$];
  int           set_transactions [int][$];
  record_t      expected_records [8][$];
  logic [7:0]   retired_ways [int];      // region key
  logic [7:0]   uncertain_ways [int];    // region key
  logic [23:0]  line_held [int];         // {valid, tag} by (slice, set, way)
  int           line_fill_cycle [int];
  bit           tracked_set [int];
  bit           keep_releases = 1'b1;  // releases are kept for matching

  // Initialization state
  logic [7:0]   slice_ready = '0;
  logic [7:0]   init_active = '0;
  int           init_first [8];
  int           init_last [8];
  int           init_count [8];
  bit           init_written [int];

  // Counters for the register checks
  int           corrected_blocks [8];
  int           uncorrectable_reported [8];
  int           no_way_lookups [8];
  int           dirty_victims [8];
  int           victims [8];
  int           hits [8];
  int           misses [8];

  // Event tracking for the cause register checks
  bit           track_events = 1'b0;
  logic [7:0]   scrub_slice = '0;
  bit           retirements_uncertain = 1'b0;
  event_t       event_log [$];

  initial begin
    for (int s = 0; s < 8; s++) begin
      init_count[s] = 0;
      corrected_blocks[s] = 0;
      uncorrectable_reported[s] = 0;
      no_way_lookups[s] = 0;
      dirty_victims[s] = 0;
      victims[s] = 0;
      hits[s] = 0;
      misses[s] = 0;
    end
  end

  function automatic int line_key(int slice, int set, int way);
    return set_key(slice, set) * 8 + way;
  endfunction

  function automatic logic [7:0] retired_of(int slice, int region);
    int key;
    key = region_key(slice, region);
    return retired_ways.exists(key) ? retired_ways[key] : 8'h00;
  endfunction

  function automatic logic [7:0] uncertain_of(int slice, int region);
    int key;
    key = region_key(slice, region);
    return uncertain_ways.exists(key) ? uncertain_ways[key] : 8'h00;
  endfunction

  function automatic void note_event(int kind, int slice, int set, int way);
    event_t entry;
    if (!track_events)
      return;
    entry.kind = 3'(kind);
    entry.slice = 3'(slice);
    entry.set = 20'(set);
    entry.way = 3'(way);
    entry.cycle = edge_count;
    event_log.push_back(entry);
  endfunction

  function automatic void retire(int slice, int region, logic [7:0] ways, bit uncertain);
    int         key;
    logic [7:0] fresh;
    key = region_key(slice, region);
    fresh = ways & ~retired_of(slice, region) & ~uncertain_of(slice, region);
    if (fresh == 0)
      return;
    if (uncertain)
      uncertain_ways[key] = uncertain_of(slice, region) | fresh;
    else
      retired_ways[key] = retired_of(slice, region) | fresh;
    note_event(EVENT_WAY_RETIRED, slice, 0, 0);
  endfunction

  function automatic void resolve_retirement(int slice, int region, logic [7:0] map_bits);
    int key;
    key = region_key(slice, region);
    retired_ways[key] = map_bits;
    uncertain_ways[key] = 8'h00;
  endfunction

  function automatic void preload(int slice, int set, logic [255:0] block);
    int key;
    key = set_key(slice, set);
    hbm_memory[key] = block;
    tracked_set[key] = 1'b1;
    for (int w = 0; w < 8; w++) begin
      logic [25:0] data;
      int          result;
      secded_decode(block[32 * w +: 32], data, result);
      if (result != DECODE_UNCORRECTABLE && data[VALID_BIT]) begin
        line_held[line_key(slice, set, w)] = {1'b1, data[22:0]};
        line_fill_cycle[line_key(slice, set, w)] = 0;
      end else begin
        line_held[line_key(slice, set, w)] = '0;
      end
    end
  endfunction

  function automatic void untrack_all();
    tracked_set.delete();
    line_held.delete();
    line_fill_cycle.delete();
  endfunction

  function automatic string record_text(record_t record);
    string op;
    case (record.op)
      2'd0: op = "FILL";
      2'd1: op = "REFETCH";
      2'd2: op = "WRITEBACK";
      default: op = "BAD-OP";
    endcase
    return $sformatf("%s tag %h set %h way %0d", op, record.tag, record.set, record.way);
  endfunction

  function automatic void push_records(int slice, int set, logic [22:0] tag, decision_t decision);
    record_t record;
    record.set = 20'(set);
    if (decision.retired_writeback) begin
      record.op = 2'(OP_WRITEBACK);
      record.tag = tag;
      record.way = decision.retired_way;
      expected_records[slice].push_back(record);
    end
    if (decision.victim_writeback) begin
      record.op = 2'(OP_WRITEBACK);
      record.tag = decision.victim_tag;
      record.way = decision.way;
      expected_records[slice].push_back(record);
      dirty_victims[slice]++;
    end
    if (decision.allocate) begin
      record.op = decision.fill_op;
      record.tag = tag;
      record.way = decision.way;
      expected_records[slice].push_back(record);
      victims[slice]++;
    end
  endfunction

  function automatic bit decision_matches(decision_t decision, transaction_t t);
    if (decision.write != t.write)
      return 1'b0;
    if (t.write && decision.block != t.written)
      return 1'b0;
    return 1'b1;
  endfunction

  // A returned read has ended in a tag write or a release.
  function automatic void record_transaction(int slice, int id, bit write, logic [255:0] written);
    transaction_t t;
    int           key;
    int           set;
    int           region;
    int           index;
    set = int'(tag_reads[slice][id].set);
    region = set >> 9;
    key = set_key(slice, set);
    t = '0;
    t.slice = 3'(slice);
    t.set = 20'(set);
    t.block = tag_reads[slice][id].data;
    t.write = write;
    t.written = write ? written : '0;
    t.retired = retired_of(slice, region);
    t.uncertain = uncertain_of(slice, region);
    t.return_cycle = tag_reads[slice][id].return_cycle;
    t.read_cycle = tag_reads[slice][id].accept_cycle;
    t.end_cycle = edge_count;

    if (write)
      for (int w = 0; w < 8; w++) begin
        logic [25:0] data;
        int          result;
        secded_decode(written[32 * w +: 32], data, result);
        if (result != DECODE_CLEAN)
          fail($sformatf("slice %0d set %h: way %0d of the written block %h is not a clean codeword", slice, set, w, written));
        if (w == 7 && data[PLRU_BIT])
          fail($sformatf("slice %0d set %h: way 7 written with its tree bit set", slice, set));
      end

    if (init_active[slice]) begin
      if (write && written == '0 && in_init_range(slice, set) && !init_written.exists(key)) begin
        t.init = 1'b1;
        t.consumed = 1'b1;
        init_written[key] = 1'b1;
        init_count[slice]++;
        if (init_count[slice] == init_size(slice))
          finish_initialization(slice);
      end else begin
        fail($sformatf("slice %0d set %h: tag %s during initialization that is not one initialization write",
                       slice, set, write ? "write" : "release"));
      end
    end else if (write) begin
      int         allocated;
      int         victim;
      logic [22:0] new_tag;
      logic        new_dirty;
      logic [7:0]  failing;
      bit          corrected;
      allocated = 0;
      victim = 0;
      new_tag = '0;
      new_dirty = 1'b0;
      failing = '0;
      corrected = 1'b0;
      for (int w = 0; w < 8; w++) begin
        logic [25:0] old_way;
        logic [25:0] new_way;
        int          old_result;
        int          new_result;
        secded_decode(t.block[32 * w +: 32], old_way, old_result);
        secded_decode(written[32 * w +: 32], new_way, new_result);
        if (old_result == DECODE_UNCORRECTABLE)
          failing[w] = 1'b1;
        if (old_result == DECODE_CORRECTED)
          corrected = 1'b1;
        if (new_way[VALID_BIT] && !(old_result != DECODE_UNCORRECTABLE && old_way[VALID_BIT] && old_way[22:0] == new_way[22:0])) begin
          allocated++;
          victim = w;
          new_tag = new_way[22:0];
          new_dirty = new_way[DIRTY_BIT];
        end
      end
      if (allocated > 1)
        fail($sformatf("slice %0d set %h: the tag write places a new line in %0d ways", slice, set, allocated));
      if (allocated == 1) begin
        bit        matched;
        decision_t decision;
        matched = 1'b0;
        for (int mask = 0; mask <= int'(t.uncertain) && !matched; mask++) begin
          if ((8'(mask) & ~t.uncertain) != 0)
            continue;
          decision = decide(t.block, new_tag, new_dirty, t.retired | 8'(mask));
          if (decision.allocate && decision.way == 3'(victim) && decision.write && decision.block == written)
            matched = 1'b1;
        end
        if (!matched) begin
          decision = decide(t.block, new_tag, new_dirty, t.retired);
          fail($sformatf("slice %0d set %h: miss of tag %h (write %0d, retired %b) wrote the line into way %0d, expected way %0d (hit %0d, status %0d)\n  returned %h\n  written  %h\n  expected %h",
                         slice, set, new_tag, new_dirty, t.retired, victim, decision.way, decision.hit, decision.status,
                         t.block, written, decision.block));
        end else begin
          t.allocating = 1'b1;
          push_records(slice, set, new_tag, decision);
        end
      end
      // A lookup with no way still writes back a dirty copy of its line
      // found in a retired way, and empties that way.
      if (allocated == 0)
        for (int w = 0; w < 8 && !t.allocating; w++) begin
          logic [25:0] old_way;
          logic [25:0] new_way;
          int          old_result;
          int          new_result;
          secded_decode(t.block[32 * w +: 32], old_way, old_result);
          secded_decode(written[32 * w +: 32], new_way, new_result);
          if ((t.retired[w] || t.uncertain[w]) && old_result != DECODE_UNCORRECTABLE && old_way[VALID_BIT] && !new_way[VALID_BIT]) begin
            decision_t decision;
            decision = decide(t.block, old_way[22:0], 1'b0, t.retired | t.uncertain);
            if (decision.status != 2'(STATUS_NO_WAY) || decision.block != written)
              fail($sformatf("slice %0d set %h: the tag write empties retired way %0d outside a lookup with no way", slice, set, w));
            t.allocating = 1'b1;
            push_records(slice, set, old_way[22:0], decision);
          end
        end
      if (corrected) begin
        corrected_blocks[slice]++;
        note_event(EVENT_WAY_CORRECTED, slice, set, 0);
      end
      failing &= ~t.retired & ~t.uncertain;
      for (int w = 0; w < 8; w++)
        if (failing[w]) begin
          uncorrectable_reported[slice]++;
          note_event(scrub_slice[slice] ? EVENT_SCRUB_UNCORRECTABLE : EVENT_LOOKUP_UNCORRECTABLE, slice, set, w);
        end
      retire(slice, region, failing, retirements_uncertain);
    end

    if (!write && !keep_releases)
      return;
    index = transactions.size();
    transactions.push_back(t);
    set_transactions[key].push_back(index);
  endfunction

  function automatic bit in_init_range(int slice, int set);
    if (init_first[slice] <= init_last[slice])
      return set >= init_first[slice] && set <= init_last[slice];
    return set >= init_first[slice] || set <= init_last[slice];
  endfunction

  // A range whose first set is above its last wraps past 0xFFFFF.
  function automatic int init_size(int slice);
    if (init_first[slice] <= init_last[slice])
      return init_last[slice] - init_first[slice] + 1;
    return 1048576 - init_first[slice] + init_last[slice] + 1;
  endfunction

  function automatic void finish_initialization(int slice);
    init_active[slice] = 1'b0;
    slice_ready[slice] = 1'b1;
    for (int index = 0; index < init_size(slice); index++) begin
      int key;
      int set;
      set = (init_first[slice] + index) % 1048576;
      key = set_key(slice, set);
      hbm_memory[key] = '0;
      tracked_set[key] = 1'b1;
      for (int w = 0; w < 8; w++)
        line_held[line_key(slice, set, w)] = '0;
    end
  endfunction

  // A record accepted on bm_req.
  function automatic void check_record(logic [1:0] op, logic [45:0] address, logic [2:0] way);
    record_t got;
    record_t want;
    int      slice;
    int      set;
    int      key;
    int      lkey;
    slice = int'(address[2:0]);
    set = int'(address[22:3]);
    got.op = op;
    got.tag = address[45:23];
    got.set = address[22:3];
    got.way = way;
    if (op == 2'd3)
      fail($sformatf("bm_req carries the unused op 3 (slice %0d)", slice));
    if (expected_records[slice].size() == 0) begin
      fail($sformatf("slice %0d sent %s, which no decision asked for", slice, record_text(got)));
      return;
    end
    want = expected_records[slice].pop_front();
    if (got != want)
      fail($sformatf("slice %0d sent %s, expected %s", slice, record_text(got), record_text(want)));

    // line data
    key = set_key(slice, set);
    if (!tracked_set.exists(key))
      return;
    lkey = line_key(slice, set, int'(way));
    if (op == 2'(OP_WRITEBACK)) begin
      if (!line_held.exists(lkey) || line_held[lkey] != {1'b1, got.tag})
        fail($sformatf("slice %0d WRITEBACK of tag %h set %h way %0d names a line that the way does not hold", slice, got.tag, set, way));
      line_held[lkey] = '0;
    end else begin
      for (int w = 0; w < 8; w++)
        if (line_held.exists(line_key(slice, set, w)) && line_held[line_key(slice, set, w)] == {1'b1, got.tag})
          line_held[line_key(slice, set, w)] = '0;
      line_held[lkey] = {1'b1, got.tag};
      line_fill_cycle[lkey] = edge_count;
    end
  endfunction

  // HOME-AGENT PORTS

  typedef struct packed {
    logic [45:0] address;
    logic        write;
    logic [7:0]  id;
    logic        expect_valid;
    logic        expect_hit;
    logic [2:0]  expect_way;
    logic [1:0]  expect_status;
    logic        measure_latency;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  slice;
    logic [19:0] set;
    logic [22:0] tag;
    logic        write;
    logic [31:0] accept_cycle;
    logic        expect_valid;
    logic        expect_hit;
    logic [2:0]  expect_way;
    logic [1:0]  expect_status;
    logic        measure_latency;
  } lookup_t;

  typedef struct packed {
    logic        done;
    logic        hit;
    logic [2:0]  way;
    logic [1:0]  status;
    logic [31:0] response_cycle;
  } outcome_t;

  localparam int ENTRIES = 40;          // in-flight table of a slice

  request_t request_queue [2][$];
  lookup_t  lookups [2][256];
  outcome_t outcomes [2][256];
  bit       id_busy [2][256];
  int       next_id [2];
  int       set_pending [int];          // set key: lookups queued or in flight
  int       rsp_ready_percent [2];
  int       rsp_stall_until [2];
  int       accepted_lookups [8];
  int       responses [2];
  int       latency_max = 0;
  int       latency_samples = 0;
  int       response_wait_start [2];
  logic [15:0] held_response [2];

  initial begin
    for (int p = 0; p < 2; p++) begin
      next_id[p] = 0;
      rsp_ready_percent[p] = 100;
      rsp_stall_until[p] = 0;
      responses[p] = 0;
      response_wait_start[p] = -1;
      for (int id = 0; id < 256; id++) begin
        lookups[p][id] = '0;
        outcomes[p][id] = '0;
        id_busy[p][id] = 1'b0;
      end
    end
    for (int s = 0; s < 8; s++)
      accepted_lookups[s] = 0;
  end

  function automatic int pending_on(int slice, int set);
    int key;
    key = set_key(slice, set);
    return set_pending.exists(key) ? set_pending[key] : 0;
  endfunction

  function automatic int free_id(int port);
    for (int tries = 0; tries < 256; tries++) begin
      int id;
      id = (next_id[port] + tries) % 256;
      if (!id_busy[port][id]) begin
        next_id[port] = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  // Queue a lookup; returns its id, or -1 when every id is in use.
  function automatic int send_lookup(int port, int slice, int set, logic [22:0] tag, bit write);
    request_t request;
    int       id;
    int       key;
    id = free_id(port);
    if (id < 0)
      return -1;
    id_busy[port][id] = 1'b1;
    outcomes[port][id] = '0;
    request = '0;
    request.address = line_address(slice, set, tag);
    request.write = write;
    request.id = 8'(id);
    request_queue[port].push_back(request);
    key = set_key(slice, set);
    set_pending[key] = pending_on(slice, set) + 1;
    return id;
  endfunction

  function automatic void expect_outcome(int port, int id, bit hit, int way, int status);
    for (int i = 0; i < request_queue[port].size(); i++)
      if (request_queue[port][i].id == 8'(id)) begin
        request_queue[port][i].expect_valid = 1'b1;
        request_queue[port][i].expect_hit = hit;
        request_queue[port][i].expect_way = 3'(way);
        request_queue[port][i].expect_status = 2'(status);
      end
  endfunction

  function automatic void measure_latency_of(int port, int id);
    for (int i = 0; i < request_queue[port].size(); i++)
      if (request_queue[port][i].id == 8'(id))
        request_queue[port][i].measure_latency = 1'b1;
  endfunction

  function automatic void lookup_accepted(int port, request_t request);
    lookup_t lookup;
    lookup.valid = 1'b1;
    lookup.slice = request.address[2:0];
    lookup.set = request.address[22:3];
    lookup.tag = request.address[45:23];
    lookup.write = request.write;
    lookup.accept_cycle = edge_count;
    lookup.expect_valid = request.expect_valid;
    lookup.expect_hit = request.expect_hit;
    lookup.expect_way = request.expect_way;
    lookup.expect_status = request.expect_status;
    lookup.measure_latency = request.measure_latency;
    if (lookups[port][request.id].valid)
      fail($sformatf("port %0d reused id %0d", port, request.id));
    lookups[port][request.id] = lookup;
    if (set_key(int'(lookup.slice), int'(lookup.set)) == trace_key)
      $display("TRACE %0d: lookup port %0d id %0d tag %h write %0d", edge_count, port, request.id, lookup.tag, lookup.write);
    accepted_lookups[lookup.slice]++;
  endfunction

  function automatic void release_lookup(int port, int id);
    int key;
    key = set_key(int'(lookups[port][id].slice), int'(lookups[port][id].set));
    if (set_pending.exists(key)) begin
      set_pending[key]--;
      if (set_pending[key] <= 0)
        set_pending.delete(key);
    end
    lookups[port][id].valid = 1'b0;
    id_busy[port][id] = 1'b0;
  endfunction

  typedef struct packed {
    logic        port;
    logic [7:0]  id;
    logic [2:0]  slice;
    logic [19:0] set;
    logic [22:0] tag;
    logic        write;
    logic [31:0] accept_cycle;
    logic [31:0] first_valid;
    logic        hit;
    logic [2:0]  way;
    logic [1:0]  status;
    logic        measure_latency;
    logic        matched;
    logic [31:0] transaction;
  } response_t;

  response_t response_log [$];
  int        set_responses [int][$];

  // A response at a home-agent port. Its decision is matched to a tag
  // transaction of the set later, once the set is quiet.
  function automatic void check_response(int port, int id, logic hit, logic [2:0] way, logic [1:0] status, int first_valid);
    lookup_t   lookup;
    response_t entry;
    int        key;
    int        lkey;
    lookup = lookups[port][id];
    responses[port]++;
    if (!lookup.valid) begin
      fail($sformatf("port %0d response with id %0d, which has no lookup in flight", port, id));
      return;
    end
    key = set_key(int'(lookup.slice), int'(lookup.set));
    if (key == trace_key)
      $display("TRACE %0d: response port %0d id %0d hit %0d way %0d status %0d", edge_count, port, id, hit, way, status);
    entry = '0;
    entry.port = 1'(port);
    entry.id = 8'(id);
    entry.slice = lookup.slice;
    entry.set = lookup.set;
    entry.tag = lookup.tag;
    entry.write = lookup.write;
    entry.accept_cycle = lookup.accept_cycle;
    entry.first_valid = 32'(first_valid);
    entry.hit = hit;
    entry.way = way;
    entry.status = status;
    entry.measure_latency = lookup.measure_latency;
    set_responses[key].push_back(response_log.size());
    response_log.push_back(entry);

    if (hit)
      hits[lookup.slice]++;
    else
      misses[lookup.slice]++;
    if (status == 2'(STATUS_NO_WAY)) begin
      no_way_lookups[lookup.slice]++;
      note_event(EVENT_NO_WAY, int'(lookup.slice), int'(lookup.set), 0);
    end

    // the line's FILL was accepted before the hit left
    lkey = line_key(int'(lookup.slice), int'(lookup.set), int'(way));
    if (hit && tracked_set.exists(key)) begin
      if (!line_held.exists(lkey) || line_held[lkey] != {1'b1, lookup.tag})
        fail($sformatf("port %0d id %0d: hit on slice %0d set %h way %0d for tag %h, but no FILL of that line into the way was accepted",
                       port, id, lookup.slice, lookup.set, way, lookup.tag));
      else if (line_fill_cycle[lkey] >= first_valid)
        fail($sformatf("port %0d id %0d: hit sent at cycle %0d before its FILL was accepted at cycle %0d",
                       port, id, first_valid, line_fill_cycle[lkey]));
    end

    if (lookup.expect_valid)
      if (hit != lookup.expect_hit || status != lookup.expect_status || (status != 2'(STATUS_NO_WAY) && way != lookup.expect_way))
        fail($sformatf("port %0d id %0d: slice %0d set %h tag %h got hit %0d way %0d status %0d, the case expects hit %0d way %0d status %0d",
                       port, id, lookup.slice, lookup.set, lookup.tag, hit, way, status,
                       lookup.expect_hit, lookup.expect_way, lookup.expect_status));
    outcomes[port][id].done = 1'b1;
    outcomes[port][id].hit = hit;
    outcomes[port][id].way = way;
    outcomes[port][id].status = status;
    outcomes[port][id].response_cycle = 32'(first_valid);
    release_lookup(port, id);
  endfunction

  // RESPONSE ORDER
  // A slice decides its lookups at T2 in the order their tag data returns.
  // While a case keeps scrub reads and retirements away, the return of a
  // set's read belongs to the oldest lookup of that set not yet decided, and
  // each slice's responses must leave in the order of those returns, across
  // both ports. Two responses of one slice may leave in the same cycle.

  bit order_watch = 1'b0;
  int decision_order [8][$];            // port * 256 + id, oldest first
  bit order_decided [2][256];
  int order_checked = 0;                // responses checked against the order

  function automatic void order_start();
    for (int s = 0; s < 8; s++)
      decision_order[s].delete();
    for (int p = 0; p < 2; p++)
      for (int id = 0; id < 256; id++)
        order_decided[p][id] = 1'b0;
    order_checked = 0;
    order_watch = 1'b1;
  endfunction

  // The ports queue lookups ahead of the slices, so the order in which a
  // slice takes two lookups of one set is not known here. The cases keep at
  // most one lookup of a set in flight.
  function automatic void order_return(int slice, int set, int read_cycle);
    int port;
    int id;
    int found;
    port = -1;
    id = -1;
    found = 0;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 256; i++)
        if (lookups[p][i].valid && !order_decided[p][i] && int'(lookups[p][i].slice) == slice
            && int'(lookups[p][i].set) == set && int'(lookups[p][i].accept_cycle) < read_cycle) begin
          port = p;
          id = i;
          found++;
        end
    if (found > 1)
      fail($sformatf("response order: %0d lookups of slice %0d set %h in flight at once", found, slice, set));
    if (port < 0)
      return;
    order_decided[port][id] = 1'b1;
    decision_order[slice].push_back(256 * port + id);
  endfunction

  function automatic void order_take();
    int taken [2];
    for (int p = 0; p < 2; p++) begin
      taken[p] = -1;
      if (ha_rsp_valid[p] && ha_rsp_ready[p] && lookups[p][ha_rsp_id[p]].valid && order_decided[p][ha_rsp_id[p]])
        taken[p] = 256 * p + int'(ha_rsp_id[p]);
    end
    for (int p = 0; p < 2; p++) begin
      int slice;
      int position;
      if (taken[p] < 0)
        continue;
      slice = int'(lookups[p][taken[p] % 256].slice);
      position = -1;
      foreach (decision_order[slice][i])
        if (position < 0 && decision_order[slice][i] == taken[p])
          position = i;
      for (int i = 0; i < position; i++)
        if (decision_order[slice][i] != taken[1 - p])
          fail($sformatf("slice %0d: the response of port %0d id %0d left ahead of port %0d id %0d, which was decided before it",
                         slice, p, taken[p] % 256, decision_order[slice][i] / 256, decision_order[slice][i] % 256));
      order_checked++;
    end
    for (int p = 0; p < 2; p++)
      if (taken[p] >= 0) begin
        int slice;
        slice = int'(lookups[p][taken[p] % 256].slice);
        foreach (decision_order[slice][i])
          if (decision_order[slice][i] == taken[p]) begin
            decision_order[slice].delete(i);
            break;
          end
        order_decided[p][taken[p] % 256] = 1'b0;
      end
  endfunction

  // Every decided lookup has been answered, and some were checked.
  function automatic void order_stop(string name);
    order_watch = 1'b0;
    for (int s = 0; s < 8; s++)
      if (decision_order[s].size() > 0)
        fail($sformatf("%s: slice %0d has %0d decided lookups without a response", name, s, decision_order[s].size()));
    if (order_checked == 0)
      fail($sformatf("%s: no response was checked against the decision order", name));
    else
      $display("%s: %0d responses checked against the decision order", name, order_checked);
  endfunction

  // MATCHING OF DECISIONS

  function automatic bit explains(response_t response, transaction_t t);
    decision_t decision;
    if (t.init || t.read_cycle <= response.accept_cycle || t.end_cycle >= response.first_valid)
      return 1'b0;
    for (int mask = 0; mask <= int'(t.uncertain); mask++) begin
      if ((8'(mask) & ~t.uncertain) != 0)
        continue;
      decision = decide(t.block, response.tag, response.write, t.retired | 8'(mask));
      if (decision.hit == response.hit && decision.status == response.status
          && (response.status == 2'(STATUS_NO_WAY) || decision.way == response.way) && decision_matches(decision, t))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A transaction that no lookup claims must be a scrub read or a replay.
  function automatic bit unclaimed_ok(transaction_t t);
    if (t.init)
      return 1'b1;
    if (t.allocating)
      return 1'b0;
    return !t.write || t.written == scrub_block(t.block);
  endfunction

  // Match every response of a set to its own transaction, keeping each
  // port's order, so that what is left over is scrub reads and replays.
  function automatic void match_set(int key, bit lenient);
    int  lookup_index [$];
    int  transaction_index [$];
    int  candidate_first [];
    int  candidate_count [];
    int  candidates [$];
    int  choice [];
    bit  used [];
    int  depth;
    int  steps;
    bit  solved;
    int  count;
    int  total;

    if (set_responses.exists(key))
      foreach (set_responses[key][i])
        if (!response_log[set_responses[key][i]].matched)
          lookup_index.push_back(set_responses[key][i]);
    if (set_transactions.exists(key))
      foreach (set_transactions[key][i])
        if (!transactions[set_transactions[key][i]].consumed)
          transaction_index.push_back(set_transactions[key][i]);
    count = lookup_index.size();
    total = transaction_index.size();

    candidate_first = new[count];
    candidate_count = new[count];
    choice = new[count];
    used = new[total];
    for (int i = 0; i < count; i++) begin
      candidate_first[i] = candidates.size();
      for (int j = 0; j < total; j++)
        if (explains(response_log[lookup_index[i]], transactions[transaction_index[j]]))
          candidates.push_back(j);
      candidate_count[i] = candidates.size() - candidate_first[i];
      choice[i] = -1;
    end
    for (int j = 0; j < total; j++)
      used[j] = 1'b0;

    depth = 0;
    steps = 0;
    solved = 1'b0;
    while (!solved && depth >= 0 && steps < 20000) begin
      steps++;
      if (depth == count) begin
        solved = 1'b1;
        if (!lenient)
          for (int j = 0; j < total; j++)
            if (!used[j] && !unclaimed_ok(transactions[transaction_index[j]]))
              solved = 1'b0;
        if (!solved)
          depth--;
        continue;
      end
      if (choice[depth] >= 0)
        used[candidates[candidate_first[depth] + choice[depth]]] = 1'b0;
      choice[depth]++;
      while (choice[depth] < candidate_count[depth]) begin
        int  j;
        bit  ordered;
        j = candidates[candidate_first[depth] + choice[depth]];
        ordered = !used[j];
        for (int k = 0; k < depth && ordered; k++)
          if (response_log[lookup_index[k]].port == response_log[lookup_index[depth]].port
              && candidates[candidate_first[k] + choice[k]] > j)
            ordered = 1'b0;
        if (ordered)
          break;
        choice[depth]++;
      end
      if (choice[depth] < candidate_count[depth]) begin
        used[candidates[candidate_first[depth] + choice[depth]]] = 1'b1;
        depth++;
        if (depth < count)
          choice[depth] = -1;
      end else begin
        choice[depth] = -1;
        depth--;
      end
    end

    if (solved) begin
      for (int i = 0; i < count; i++) begin
        int index;
        index = transaction_index[candidates[candidate_first[i] + choice[i]]];
        transactions[index].consumed = 1'b1;
        response_log[lookup_index[i]].matched = 1'b1;
        response_log[lookup_index[i]].transaction = 32'(index);
        if (response_log[lookup_index[i]].measure_latency) begin
          int latency;
          latency = int'(response_log[lookup_index[i]].first_valid) - int'(transactions[index].return_cycle);
          latency_samples++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
      return;
    end

    // report the first response without a transaction of its own, or the
    // transaction that nothing explains
    for (int i = 0; i < count; i++)
      if (candidate_count[i] == 0) begin
        response_t response;
        string     text;
        response = response_log[lookup_index[i]];
        text = "";
        for (int j = 0; j < total; j++) begin
          transaction_t t;
          decision_t    decision;
          t = transactions[transaction_index[j]];
          if (t.init || t.read_cycle <= response.accept_cycle || t.end_cycle >= response.first_valid)
            continue;
          decision = decide(t.block, response.tag, response.write, t.retired);
          text = {text, $sformatf("\n  read at %0d returned %h (retired %b)\n    expected hit %0d way %0d status %0d and %s, the slice %s",
                                  t.read_cycle, t.block, t.retired, decision.hit, decision.way, decision.status,
                                  decision.write ? $sformatf("write %h", decision.block) : "a release",
                                  t.write ? $sformatf("wrote %h", t.written) : "released it")};
        end
        fail($sformatf("port %0d id %0d: slice %0d set %h tag %h write %0d got hit %0d way %0d status %0d, which no read of the set explains%s",
                       response.port, response.id, response.slice, response.set, response.tag, response.write,
                       response.hit, response.way, response.status,
                       text == "" ? "\n  (no read of the set between the lookup and its response)" : text));
        return;
      end
    for (int j = 0; j < total; j++) begin
      transaction_t t;
      t = transactions[transaction_index[j]];
      if (!unclaimed_ok(t)) begin
        string text;
        text = "";
        for (int i = 0; i < count; i++)
          text = {text, $sformatf("\n  lookup port %0d id %0d tag %h write %0d accepted at %0d: hit %0d way %0d status %0d",
                                  response_log[lookup_index[i]].port, response_log[lookup_index[i]].id,
                                  response_log[lookup_index[i]].tag, response_log[lookup_index[i]].write,
                                  response_log[lookup_index[i]].accept_cycle, response_log[lookup_index[i]].hit,
                                  response_log[lookup_index[i]].way, response_log[lookup_index[i]].status)};
        fail($sformatf("slice %0d set %h: the tag write at cycle %0d (read at %0d, retired %b) matches no lookup and no scrub repair\n  returned %h\n  written  %h%s",
                       t.slice, t.set, t.end_cycle, t.read_cycle, t.retired, t.block, t.written, text));
        return;
      end
    end
    fail($sformatf("slice %0d set %h: the responses and tag transactions of the set cannot be matched one to one", key / 1048576, key % 1048576));
  endfunction

  function automatic void match_all(bit lenient);
    foreach (set_responses[key])
      match_set(key, lenient);
    foreach (set_transactions[key])
      if (!set_responses.exists(key))
        match_set(key, lenient);
    set_responses.delete();
  endfunction

  // BACKING MEMORY

  int bm_ready_percent = 100;
  int bm_stall_from = 0;
  int bm_stall_to = 0;
  int bm_ready_period = 0;             // ready only at every such edge, 0 for every edge
  int bm_accepted = 0;
  int bm_wait_start = -1;
  logic [50:0] bm_held;

  // Records accepted, for the directed latency and turn checks
  int bm_accept_slice [$];
  int bm_accept_edge [$];

  // Turns at bm_req. A slice that has another record decided when one is
  // accepted has the next at the arbiter at most six cycles later, and the
  // arbiter then takes at most one record of each other slice before it, so
  // no more than 16 records of other slices may come before its next.
  localparam int BM_TURN_LIMIT = 16;

  bit bm_turn_check = 1'b0;
  int bm_turn_rounds = 0;
  int bm_turn_longest = 0;
  int bm_turn_others [8];              // records of other slices since the last of s
  bit bm_turn_open [8];                // s had another record decided at its last

  function automatic void bm_turn_edge(int slice);
    if (!bm_turn_check) begin
      for (int s = 0; s < 8; s++)
        bm_turn_open[s] = 1'b0;
      return;
    end
    for (int s = 0; s < 8; s++)
      if (bm_turn_open[s] && s != slice) begin
        bm_turn_others[s]++;
        if (bm_turn_others[s] == BM_TURN_LIMIT + 1)
          fail($sformatf("bm_req: %0d records of other slices and none of slice %0d, which had one waiting",
                         BM_TURN_LIMIT + 1, s));
      end
    if (bm_turn_open[slice]) begin
      bm_turn_rounds++;
      if (bm_turn_others[slice] > bm_turn_longest)
        bm_turn_longest = bm_turn_others[slice];
    end
    bm_turn_others[slice] = 0;
    bm_turn_open[slice] = expected_records[slice].size() >= 2;
  endfunction

  // CORE-SIDE MONITOR AND DRIVERS

  int          core_reset_edges = 0;
  int          core_release_edges = 0;
  bit          checks_on = 1'b0;
  logic [7:0]  read_waiting = '0;       // a tag read waits for ready
  logic [25:0] read_held [8];

  // Replays at the tag read port. A case marks the reads whose return it
  // expects to be discarded. The release that ends such a return makes the
  // replay owed, and from the next edge on no other read may be put on tag_rd
  // until the set is read again. A read that appears at the edge of the
  // release was chosen before the replay was queued.
  bit          replay_watch [int];      // set key: the read in flight will be discarded
  int          replay_owed [8][int];    // set: edge at which its release was seen
  int          replays_seen = 0;
  int          replays_owed_most = 0;
  logic [63:0] replay_entries [8];      // tag read ids that owed a replay

  function automatic void tag_port_edge(int slice);
    int          id;
    int          set;
    int          key;
    logic [255:0] data;

    // returns that the slice samples at this edge
    if (tag_rsp_valid[slice]) begin
      id = int'(tag_rsp_id[6 * slice +: 6]);
      if (tag_reads[slice][id].valid) begin
        tag_reads[slice][id].valid = 1'b0;
        tag_reads[slice][id].return_cycle = edge_count;
        tag_reads[slice][id].data = tag_rsp_data[256 * slice +: 256];
        owed[slice].push_back(id);
        if (set_key(slice, int'(tag_reads[slice][id].set)) == trace_key)
          $display("TRACE %0d: return id %0d data %h", edge_count, id, tag_rsp_data[256 * slice +: 256]);
        reads_outstanding[slice]--;
        outstanding_set.delete(set_key(slice, int'(tag_reads[slice][id].set)));
        if (order_watch)
          order_return(slice, int'(tag_reads[slice][id].set), int'(tag_reads[slice][id].accept_cycle));
      end
    end

    // writes and releases
    if (tag_wr_valid[slice]) begin
      int position;
      set = int'(tag_wr_set[20 * slice +: 20]);
      data = tag_wr_data[256 * slice +: 256];
      key = set_key(slice, set);
      position = -1;
      foreach (owed[slice][i])
        if (position < 0 && tag_reads[slice][owed[slice][i]].set == 20'(set))
          position = i;
      last_write_edge[slice] = int'(edge_count);
      if (position < 0) begin
        fail($sformatf("slice %0d tag write of set %h without a returned read of that set", slice, set));
      end else begin
        id = owed[slice][position];
        owed[slice].delete(position);
        reads_ended[slice]++;
        if (replay_watch.exists(key)) begin
          fail($sformatf("slice %0d set %h: a read that the retirement should discard ended in a tag write", slice, set));
          replay_watch.delete(key);
        end
        if (outstanding_set.exists(key) && tag_reads[slice][outstanding_set[key]].accept_cycle < edge_count)
          fail($sformatf("slice %0d read set %h again before the tag write that ended its previous read", slice, set));
        hbm_memory[key] = data;
        if (key == trace_key)
          $display("TRACE %0d: write %h (retired %b)", edge_count, data, retired_of(slice, set >> 9));
        record_transaction(slice, id, 1'b1, data);
      end
    end
    if (tag_wr_release[slice]) begin
      releases_seen[slice]++;
      if (owed[slice].size() == 0) begin
        fail($sformatf("slice %0d release pulse with no returned read awaiting it", slice));
      end else begin
        id = owed[slice].pop_front();
        key = set_key(slice, int'(tag_reads[slice][id].set));
        if (key == trace_key)
          $display("TRACE %0d: release", edge_count);
        if (replay_watch.exists(key)) begin
          replay_watch.delete(key);
          replay_owed[slice][int'(tag_reads[slice][id].set)] = int'(edge_count);
          replay_entries[slice][id] = 1'b1;
          if (replay_owed[slice].size() > replays_owed_most)
            replays_owed_most = replay_owed[slice].size();
        end
        reads_ended[slice]++;
        record_transaction(slice, id, 1'b0, '0);
      end
    end

    // a new read on tag_rd while replays are owed must be one of them
    if (tag_rd_valid[slice] && !read_waiting[slice]) begin
      set = int'(tag_rd_set[20 * slice +: 20]);
      if (replay_owed[slice].exists(set)) begin
        replay_owed[slice].delete(set);
        replays_seen++;
      end else begin
        foreach (replay_owed[slice][owed_set])
          if (replay_owed[slice][owed_set] < int'(edge_count)) begin
            fail($sformatf("slice %0d put set %h on tag_rd while the replay of set %h, owed since cycle %0d, was still waiting",
                           slice, set, owed_set, replay_owed[slice][owed_set]));
            break;
          end
      end
    end

    // a read waiting for ready holds its set and id
    if (read_waiting[slice] && (!tag_rd_valid[slice] || read_held[slice] != {tag_rd_set[20 * slice +: 20], tag_rd_id[6 * slice +: 6]}))
      fail($sformatf("slice %0d dropped or changed a tag read while tag_rd_ready was low", slice));
    read_waiting[slice] = tag_rd_valid[slice] && !tag_rd_ready[slice];
    read_held[slice] = {tag_rd_set[20 * slice +: 20], tag_rd_id[6 * slice +: 6]};

    // reads accepted at this edge
    if (tag_rd_valid[slice] && tag_rd_ready[slice]) begin
      id = int'(tag_rd_id[6 * slice +: 6]);
      set = int'(tag_rd_set[20 * slice +: 20]);
      key = set_key(slice, set);
      if (tag_reads[slice][id].valid)
        fail($sformatf("slice %0d reused tag read id %0d before its data returned", slice, id));
      if (outstanding_set.exists(key))
        fail($sformatf("slice %0d has two reads of set %h outstanding", slice, set));
      if (!slice_ready[slice] && !init_active[slice])
        fail($sformatf("slice %0d read set %h before its tags were initialized", slice, set));
      if (init_active[slice] && !in_init_range(slice, set))
        fail($sformatf("slice %0d read set %h outside the range being initialized", slice, set));
      if (key == trace_key)
        $display("TRACE %0d: read id %0d", edge_count, id);
      tag_reads[slice][id].valid = 1'b1;
      tag_reads[slice][id].set = 20'(set);
      tag_reads[slice][id].accept_cycle = edge_count;
      tag_reads[slice][id].due_cycle = edge_count + random_range(latency_low[slice], latency_high[slice]);
      if (hold_until.exists(key) && hold_until[key] > int'(tag_reads[slice][id].due_cycle))
        tag_reads[slice][id].due_cycle = hold_until[key];
      if (return_delay.exists(key)) begin
        tag_reads[slice][id].due_cycle += 32'(return_delay[key]);
        return_delay.delete(key);
      end
      outstanding_set[key] = id;
      last_read_set[slice] = set;
      reads_outstanding[slice]++;
      reads_accepted[slice]++;
    end
  endfunction

  // Choose what the slice samples at the next edge.
  function automatic void tag_port_drive(int slice);
    int best;
    best = -1;
    if (reads_outstanding[slice] > 0)
      for (int id = 0; id < 64; id++)
        if (tag_reads[slice][id].valid && tag_reads[slice][id].due_cycle <= edge_count + 1)
          if (best < 0 || tag_reads[slice][id].due_cycle < tag_reads[slice][best].due_cycle)
            best = id;
    if (best >= 0) begin
      int           set;
      logic [255:0] data;
      set = int'(tag_reads[slice][best].set);
      data = hbm_block(slice, set) ^ return_flips(slice, set);
      tag_rsp_valid[slice] <= 1'b1;
      tag_rsp_id[6 * slice +: 6] <= 6'(best);
      tag_rsp_data[256 * slice +: 256] <= data;
    end else begin
      tag_rsp_valid[slice] <= 1'b0;
    end
    tag_rd_ready[slice] <= chance(rd_ready_percent[slice]);
  endfunction

  // SCRUB TURN AT Q1
  // Two scrub reads of a slice never leave tag_rd in consecutive cycles while
  // a lookup waits at Q1, since a read owed right after a take goes ahead of
  // it two cycles after the take at the earliest. The watch judges only while
  // reads reach tag_rd in the order Q1 took them: an idle slice when armed,
  // tag_rd_ready high, clean returns and lookups from port 0 to sets of their
  // own. A lookup taken at the pins in cycle c is at Q0 by c+2 unless Q0 holds
  // another, and a lookup popped at Q1 in cycle q is on tag_rd in q+2, so more
  // lookups taken by cycle r-5 than read by r-1 put one at Q0 when Q1 took the
  // read of cycle r.
  localparam int SCRUB_WATCH_LAG = 5;

  int    scrub_watch_slice = -1;
  int    scrub_watch_next;                   // set the walker reads next
  bit    scrub_watch_valid;
  bit    scrub_watch_drained;                // tag_rd seen empty since arming
  string scrub_watch_lost;
  int    scrub_watch_taken [16];             // lookups taken at the pins, by edge
  int    scrub_watch_total;
  int    scrub_watch_lookup_reads;
  int    scrub_watch_last_scrub;             // edge of the previous scrub read
  int    scrub_watch_scrubs;
  int    scrub_watch_behind [int];           // gap to the previous scrub read: count, lookup waiting
  bit    scrub_watch_sets [int];             // lookup sets, 1 once read

  function automatic void scrub_watch_arm(int slice, int first_scrub_set);
    scrub_watch_slice = slice;
    scrub_watch_next = first_scrub_set;
    scrub_watch_valid = 1'b1;
    scrub_watch_drained = 1'b0;
    scrub_watch_lost = "";
    foreach (scrub_watch_taken[i])
      scrub_watch_taken[i] = 0;
    scrub_watch_total = 0;
    scrub_watch_lookup_reads = 0;
    scrub_watch_last_scrub = -1;
    scrub_watch_scrubs = 0;
    scrub_watch_behind.delete();
    scrub_watch_sets.delete();
  endfunction

  function automatic void scrub_watch_stop(string reason);
    if (scrub_watch_valid)
      scrub_watch_lost = $sformatf("%s at cycle %0d", reason, edge_count);
    scrub_watch_valid = 1'b0;
  endfunction

  function automatic void scrub_watch_edge();
    int           slice;
    int           set;
    int           waiting;
    int           gap;
    logic [25:0]  data;
    int           result;
    logic [255:0] block;

    slice = scrub_watch_slice;
    if (slice < 0)
      return;

    // lookups taken at the pins
    for (int p = 0; p < 2; p++)
      if (ha_req_valid[p] && ha_req_ready[p] && int'(ha_req_addr[p][2:0]) == slice) begin
        set = int'(ha_req_addr[p][22:3]);
        if (p != 0)
          scrub_watch_stop("a lookup on port 1");
        else if (scrub_watch_sets.exists(set) || set == scrub_watch_next)
          scrub_watch_stop($sformatf("a second lookup or scrub read of set %h", set));
        scrub_watch_sets[set] = 1'b0;
        scrub_watch_total++;
      end else if (ha_req_valid[p] && ha_req_ready[p]) begin
        scrub_watch_stop($sformatf("a lookup of slice %0d", int'(ha_req_addr[p][2:0])));
      end
    scrub_watch_taken[edge_count % 16] = scrub_watch_total;

    // returns that could retire a way
    if (tag_rsp_valid[slice]) begin
      block = tag_rsp_data[256 * slice +: 256];
      for (int w = 0; w < 8; w++) begin
        secded_decode(block[32 * w +: 32], data, result);
        if (result != DECODE_CLEAN)
          scrub_watch_stop("a return with a failing way");
      end
    end

    // reads on tag_rd
    if (!tag_rd_ready[slice]) begin
      scrub_watch_stop("tag_rd_ready low");
    end else if (!tag_rd_valid[slice]) begin
      scrub_watch_drained = 1'b1;
    end else begin
      set = int'(tag_rd_set[20 * slice +: 20]);
      if (scrub_watch_sets.exists(set)) begin
        if (scrub_watch_sets[set])
          scrub_watch_stop($sformatf("a second read of set %h", set));
        scrub_watch_sets[set] = 1'b1;
        scrub_watch_lookup_reads++;
      end else if (set == scrub_watch_next) begin
        scrub_watch_next = (set + 1) % 1048576;
        scrub_watch_scrubs++;
        waiting = scrub_watch_taken[(edge_count - SCRUB_WATCH_LAG) % 16] - scrub_watch_lookup_reads;
        gap = int'(edge_count) - scrub_watch_last_scrub;
        if (scrub_watch_valid && scrub_watch_drained && scrub_watch_last_scrub >= 0
            && edge_count >= SCRUB_WATCH_LAG && waiting > 0) begin
          scrub_watch_behind[gap] = scrub_watch_behind.exists(gap) ? scrub_watch_behind[gap] + 1 : 1;
          if (gap == 1)
            fail($sformatf("slice %0d put the scrub read of set %h on tag_rd at cycle %0d, the cycle after the previous scrub read, while a lookup waited at Q1",
                           slice, set, edge_count));
        end
        scrub_watch_last_scrub = int'(edge_count);
      end else begin
        scrub_watch_stop($sformatf("a read of set %h, neither a lookup nor the next scrub set %h", set, scrub_watch_next));
      end
    end
  endfunction

  // Outputs that a reset must hold at 0.
  function automatic void check_reset_outputs();
    if (ha_req_ready != 0)
      fail("hax_req_ready is 1 while rst_n is asserted");
    if (ha_rsp_valid != 0)
      fail("hax_rsp_valid is 1 while rst_n is asserted");
    if (bm_req_valid)
      fail("bm_req_valid is 1 while rst_n is asserted");
    if (tag_rd_valid != 0 || tag_wr_valid != 0 || tag_wr_release != 0)
      fail("a tag port strobe is 1 while rst_n is asserted");
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;

    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      // Shifting bypasses the synchronous reset, which acts again from the
      // first capture edge.
      if (scan_enable)
        core_reset_edges = 0;
      read_waiting = '0;
      if (scrub_watch_slice >= 0)
        scrub_watch_stop("rst_n");
      // Outputs fall at the first edge of a reset, so the values sampled at
      // the second edge must already be 0.
      if (checks_on && core_reset_edges >= 2)
        check_reset_outputs();
      tag_rsp_valid <= '0;
      tag_rd_ready <= '0;
      ha_rsp_ready <= '0;
      bm_req_ready <= 1'b0;
      response_wait_start[0] = -1;
      response_wait_start[1] = -1;
      bm_wait_start = -1;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;

      // the core side leaves reset at the third edge after rst_n rises
      if (checks_on && core_release_edges <= 3 && ha_req_ready != 0)
        fail($sformatf("hax_req_ready is 1 at edge %0d after rst_n was released", core_release_edges));

      // tag ports
      for (int s = 0; s < 8; s++)
        tag_port_edge(s);
      scrub_watch_edge();

      // backing memory
      if (bm_req_valid) begin
        if (bm_wait_start >= 0 && bm_held != {bm_req_op, bm_req_addr, bm_req_way})
          fail("bm_req payload changed while waiting for ready");
        if (bm_req_ready) begin
          bm_accepted++;
          bm_accept_slice.push_back(int'(bm_req_addr[2:0]));
          bm_accept_edge.push_back(int'(edge_count));
          bm_turn_edge(int'(bm_req_addr[2:0]));
          check_record(bm_req_op, bm_req_addr, bm_req_way);
          bm_wait_start = -1;
        end else if (bm_wait_start < 0) begin
          bm_wait_start = edge_count;
          bm_held = {bm_req_op, bm_req_addr, bm_req_way};
        end
      end else if (bm_wait_start >= 0) begin
        fail("bm_req_valid dropped before the request was accepted");
        bm_wait_start = -1;
      end

      // responses
      if (order_watch)
        order_take();
      for (int p = 0; p < 2; p++) begin
        if (ha_rsp_valid[p]) begin
          logic [15:0] payload;
          payload = {ha_rsp_id[p], ha_rsp_hit[p], ha_rsp_way[p], ha_rsp_status[p], 2'b00};
          if (response_wait_start[p] < 0) begin
            response_wait_start[p] = edge_count;
            held_response[p] = payload;
          end else if (held_response[p] != payload) begin
            fail($sformatf("port %0d response payload changed while waiting for ready", p));
            held_response[p] = payload;
          end
          if (ha_rsp_ready[p]) begin
            check_response(p, int'(ha_rsp_id[p]), ha_rsp_hit[p], ha_rsp_way[p], ha_rsp_status[p], response_wait_start[p]);
            response_wait_start[p] = -1;
          end
        end else if (response_wait_start[p] >= 0) begin
          fail($sformatf("port %0d hax_rsp_valid dropped before the response was accepted", p));
          response_wait_start[p] = -1;
        end
      end

      // requests
      for (int p = 0; p < 2; p++)
        if (ha_req_valid[p] && ha_req_ready[p]) begin
          lookup_accepted(p, request_queue[p].pop_front());
        end

      // drive the next cycle
      for (int s = 0; s < 8; s++)
        tag_port_drive(s);
      for (int p = 0; p < 2; p++) begin
        if (request_queue[p].size() > 0) begin
          ha_req_valid[p] <= 1'b1;
          ha_req_addr[p] <= request_queue[p][0].address;
          ha_req_write[p] <= request_queue[p][0].write;
          ha_req_id[p] <= request_queue[p][0].id;
        end else begin
          ha_req_valid[p] <= 1'b0;
        end
        ha_rsp_ready[p] <= (int'(edge_count) >= rsp_stall_until[p]) && chance(rsp_ready_percent[p]);
      end
      bm_req_ready <= !(int'(edge_count) >= bm_stall_from && int'(edge_count) < bm_stall_to) && chance(bm_ready_percent)
                      && (bm_ready_period == 0 || int'(edge_count) % bm_ready_period == 0);
    end
  end

  // AHB-LITE MASTER

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CAUSE      = 12'h004;
  localparam logic [11:0] REG_CAUSE_MASK = 12'h008;
  localparam logic [11:0] REG_CAUSE_TOP  = 12'h00C;
  localparam logic [11:0] REG_ERRLOG     = 12'h010;
  localparam logic [11:0] REG_ERRLOG_SET = 12'h014;
  localparam logic [11:0] REG_STATUS     = 12'h018;

  localparam int CTRL              = 0;
  localparam int STATUS            = 1;
  localparam int INIT_FIRST        = 2;
  localparam int INIT_LAST         = 3;
  localparam int SCRUB_INTERVAL    = 4;
  localparam int SCRUB_SET         = 5;
  localparam int CORRECTED_COUNT   = 6;
  localparam int UNCORR_COUNT      = 7;
  localparam int RETIRE_DROP_COUNT = 8;
  localparam int REGION_SELECT     = 9;
  localparam int REGION_WAYS       = 10;
  localparam int REGION_COUNTS     = 11;
  localparam int RETIRE_THRESHOLD  = 12;

  int  revision = 1;
  real ahb_last_end_ns = 0.0;
  int  ahb_last_waits = 0;

  function automatic logic [11:0] slice_address(int slice, int register);
    return 12'(12'h400 + 12'h40 * slice + 4 * register);
  endfunction

  // One transfer, address phase in the next hclk cycle. Returns at the edge
  // that ends the data phase.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waits;
    bit first_error_cycle;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 3'd0;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    waits = 0;
    first_error_cycle = 1'b0;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      if (ahb_hresp)
        first_error_cycle = 1'b1;
      waits++;
      if (waits > 62) begin
        fail($sformatf("AHB transfer to %h held ahb_hreadyout low for more than 62 hclk cycles", address));
        rdata = '0;
        error = 1'b1;
        return;
      end
      @(posedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    ahb_last_end_ns = $realtime;
    ahb_last_waits = waits;
    if (error && !first_error_cycle)
      fail($sformatf("AHB ERROR response to %h without its first cycle (hresp high, hreadyout low)", address));
    if (!error && address < 12'h400 && waits != 0)
      fail($sformatf("top register %h answered with %0d wait states", address, waits));
    if (!error && address >= 12'h400 && (waits < 7 || waits > 12))
      fail($sformatf("slice register %h answered with %0d wait states, expected 7 to 12", address, waits));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
    if (error)
      fail($sformatf("AHB read of %h completed with ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit          error;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
    if (error)
      fail($sformatf("AHB write of %h to %h completed with ERROR", data, address));
  endtask

  task automatic expect_ahb_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    bit          error;
    logic [31:0] data;
    ahb_transfer(write, address, 32'h0, size, data, error);
    if (!error)
      fail($sformatf("AHB %s of %h with size %0d completed OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
  endtask

  task automatic slice_read(input int slice, input int register, output logic [31:0] data);
    reg_read(slice_address(slice, register), data);
  endtask

  task automatic slice_write(input int slice, input int register, input logic [31:0] data);
    reg_write(slice_address(slice, register), data);
  endtask

  task automatic expect_slice_register(input int slice, input int register, input logic [31:0] mask, input logic [31:0] value);
    expect_register(slice_address(slice, register), mask, value, $sformatf("slice %0d register %0d", slice, register));
  endtask

  // RESETS

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    start_core_reset();
    repeat (cycles)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // rst_n falls, and what was in flight is forgotten.
  task automatic start_core_reset();
    rst_n = 1'b0;
    match_all(1'b1);
    hbm_reset();
    for (int p = 0; p < 2; p++)
      for (int id = 0; id < 256; id++)
        if (lookups[p][id].valid)
          release_lookup(p, id);
    for (int s = 0; s < 8; s++) begin
      expected_records[s].delete();
      slice_ready[s] = 1'b0;
      init_active[s] = 1'b0;
    end
    retired_ways.delete();
    uncertain_ways.delete();
    set_transactions.delete();
    untrack_all();
    replay_watch.delete();
    for (int s = 0; s < 8; s++)
      replay_owed[s].delete();
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #0.6;
    hresetn = 1'b0;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(posedge hclk);
      if (edge_index >= 3 && !ahb_hreadyout)
        fail("ahb_hreadyout is 0 while hresetn is asserted");
      if (edge_index >= 3 && ras_irq)
        fail("ras_irq is 1 while hresetn is asserted");
    end
    #0.6;
    hresetn = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  function automatic bit core_idle();
    for (int p = 0; p < 2; p++)
      if (request_queue[p].size() != 0)
        return 1'b0;
    foreach (set_pending[key])
      return 1'b0;
    for (int s = 0; s < 8; s++)
      if (expected_records[s].size() != 0 || reads_outstanding[s] != 0 || owed[s].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!core_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        for (int p = 0; p < 2; p++)
          for (int id = 0; id < 256; id++)
            if (lookups[p][id].valid)
              $display("  port %0d id %0d slice %0d set %h tag %h accepted at %0d has no response", p, id,
                       lookups[p][id].slice, lookups[p][id].set, lookups[p][id].tag, lookups[p][id].accept_cycle);
        for (int s = 0; s < 8; s++)
          if (expected_records[s].size() != 0 || reads_outstanding[s] != 0 || owed[s].size() != 0)
            $display("  slice %0d: %0d records outstanding, %0d reads in flight, %0d reads awaiting a write or release",
                     s, expected_records[s].size(), reads_outstanding[s], owed[s].size());
        return;
      end
    end
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] data;
    data = '0;
    for (int tries = 0; tries < 50 && !data[0]; tries++)
      reg_read(REG_STATUS, data);
    if (!data[0])
      fail("STATUS[0] never reports the core side out of reset");
  endtask

  // INITIALIZATION AND RETIREMENT

  task automatic initialize(input logic [7:0] slices, input int first, input int last, input logic [7:0] scrub);
    logic [31:0] data;
    int          waited;
    for (int s = 0; s < 8; s++) begin
      if (!slices[s])
        continue;
      data = 32'h4;
      for (int tries = 0; tries < 40 && data[2]; tries++)
        slice_read(s, STATUS, data);
      if (data[2])
        fail($sformatf("slice %0d SRAM clear never ends", s));
      init_first[s] = first;
      init_last[s] = last;
      init_count[s] = 0;
      for (int index = 0; index < init_size(s); index++)
        init_written.delete(set_key(s, (first + index) % 1048576));
      slice_write(s, INIT_FIRST, 32'(first));
      slice_write(s, INIT_LAST, 32'(last));
      init_active[s] = 1'b1;
      slice_ready[s] = 1'b0;
      slice_write(s, CTRL, {30'd0, 1'b1, scrub[s]});
      scrub_slice[s] = scrub[s];
    end
    waited = 0;
    while ((init_active & slices) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * ((first <= last) ? last - first + 1 : 1048576 - first + last + 1) + 3000) begin
        fail($sformatf("initialization of sets %h to %h did not finish", first, last));
        break;
      end
    end
    for (int s = 0; s < 8; s++)
      if (slices[s]) begin
        slice_read(s, STATUS, data);
        if (data[1:0] != 2'b01)
          fail($sformatf("slice %0d STATUS %h after initialization, expected ready and not running", s, data));
      end
  endtask

  // Retire ways of a region through REGION_WAYS. The ways count as retired
  // once the write has completed.
  task automatic retire_region(input int slice, input int region, input logic [7:0] ways);
    retire(slice, region, ways, 1'b1);
    slice_write(slice, REGION_SELECT, 32'(region));
    slice_write(slice, REGION_WAYS, {24'd0, ways});
    resolve_retirement(slice, region, retired_of(slice, region) | uncertain_of(slice, region) | ways);
  endtask

  task automatic expect_region_ways(input int slice, input int region, input logic [7:0] ways);
    slice_write(slice, REGION_SELECT, 32'(region));
    expect_slice_register(slice, REGION_WAYS, 32'hFF, {24'd0, ways});
  endtask

  // BLOCKS

  function automatic logic [255:0] make_block(logic [183:0] tags, logic [7:0] valid, logic [7:0] dirty, logic [6:0] tree);
    logic [255:0] block;
    for (int w = 0; w < 8; w++)
      block[32 * w +: 32] = secded_encode(way_data(tags[23 * w +: 23], valid[w], dirty[w], (w < 7) ? tree[w] : 1'b0));
    return block;
  endfunction

  function automatic logic [183:0] distinct_tags();
    logic [183:0] tags;
    for (int w = 0; w < 8; w++)
      tags[23 * w +: 23] = 23'((random32() & 32'h7F_FFF8) | w);
    return tags;
  endfunction

  function automatic logic [22:0] tag_of(logic [255:0] block, int way);
    return block[32 * way +: 23];
  endfunction

  function automatic logic [255:0] full_block(int dirty_percent);
    logic [7:0] dirty;
    for (int w = 0; w < 8; w++)
      dirty[w] = chance(dirty_percent);
    return make_block(distinct_tags(), 8'hFF, dirty, 7'(random32()));
  endfunction

  // TRAFFIC

  int traffic_running = 0;

  // A tag for a lookup of the set: a line the set holds for a hit, else a new one.
  function automatic logic [22:0] choose_tag(int slice, int set, int hit_percent);
    logic [255:0] block;
    logic [22:0]  held [$];
    logic [7:0]   retired;
    logic [22:0]  tag;
    bit           fresh;
    block = hbm_block(slice, set);
    retired = retired_of(slice, set >> 9) | uncertain_of(slice, set >> 9);
    for (int w = 0; w < 8; w++) begin
      logic [25:0] data;
      int          result;
      secded_decode(block[32 * w +: 32], data, result);
      if (result != DECODE_UNCORRECTABLE && data[VALID_BIT] && !retired[w])
        held.push_back(data[22:0]);
    end
    if (held.size() > 0 && chance(hit_percent))
      return held[random_below(held.size())];
    do begin
      tag = 23'(random32());
      fresh = 1'b1;
      foreach (held[i])
        if (held[i] == tag)
          fresh = 1'b0;
    end while (!fresh);
    return tag;
  endfunction

  task automatic traffic(input int port, input logic [7:0] slices, input int first_set, input int set_count,
                         input int cycles, input int hit_percent, input int write_percent, input int depth,
                         input bit avoid_pending);
    int stop;
    traffic_running++;
    stop = int'(edge_count) + cycles;
    while (int'(edge_count) < stop) begin
      @(posedge clk);
      if (!rst_n)
        continue;
      while (request_queue[port].size() < depth) begin
        int slice;
        int set;
        int id;
        do
          slice = random_below(8);
        while (!slices[slice]);
        if (!slice_ready[slice])
          break;
        set = first_set + random_below(set_count);
        for (int tries = 0; tries < 8 && avoid_pending && pending_on(slice, set) > 0; tries++)
          set = first_set + random_below(set_count);
        id = send_lookup(port, slice, set, choose_tag(slice, set, hit_percent), chance(write_percent));
        if (id < 0)
          break;
      end
    end
    traffic_running--;
  endtask

  // Send one lookup and wait for its response.
  task automatic lookup_and_wait(input int port, input int slice, input int set, input logic [22:0] tag, input bit write,
                                 input bit expect_valid, input bit hit, input int way, input int status, output int id);
    int waited;
    id = send_lookup(port, slice, set, tag, write);
    if (expect_valid)
      expect_outcome(port, id, hit, way, status);
    waited = 0;
    while (!outcomes[port][id].done && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!outcomes[port][id].done)
      fail($sformatf("lookup of slice %0d set %h tag %h on port %0d got no response", slice, set, tag, port));
  endtask

  // END OF RUN

  bit report_figures = 1'b0;
  real lowest_rate = 0.0;

  task automatic finish_run();
    wait_idle(3000);
    wait_cycles(20);
    match_all(1'b0);
    for (int s = 0; s < 8; s++)
      if (reads_accepted[s] != reads_ended[s])
        fail($sformatf("slice %0d: %0d reads accepted but %0d ended in a write or release", s, reads_accepted[s], reads_ended[s]));
    if (report_figures) begin
      if (latency_samples != 16)
        fail($sformatf("%0d uncontended hits measured, expected 16", latency_samples));
      if (latency_max != 7)
        fail($sformatf("uncontended hit latency is %0d cycles, the interface states 7", latency_max));
      $display("FIGURE slice_lookups_per_us %0.1f", lowest_rate);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", edge_count);
    end
    $display("cycles %0d, lookups %0d, records %0d, tag transactions %0d", edge_count, responses[0] + responses[1], bm_accepted,
             transactions.size());
    if (scan_changes > 0)
      $display("scan_en changed %0d times, each checked against the next clk and hclk edges", scan_changes);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The resets fall just after time 0, ahead of the first clock edge. The
  // synchronizers' asynchronous clears act on that edge, as a real reset's
  // level would clear them at power-on, and registers may start at any value.
  // A shift round inside the power-on reset: scan_en rises and falls with
  // both clocks stopped, scan_settle_ns ahead of the next edges.
  bit scan_round_due = 1'b0;

  task automatic stop_clocks();
    clk_stopped = 1'b1;
    hclk_stopped = 1'b1;
    wait (!clk && !hclk);
  endtask

  task automatic start_clocks();
    clk_stopped = 1'b0;
    hclk_stopped = 1'b0;
  endtask

  task automatic scan_round();
    stop_clocks();
    #0.2;
    scan_enable = 1'b1;
    #(scan_settle_ns);
    start_clocks();
    repeat (4)
      @(posedge clk);
    stop_clocks();
    #0.2;
    scan_enable = 1'b0;
    #(scan_settle_ns);
    start_clocks();
  endtask

  task automatic power_on();
    checks_on = 1'b1;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (scan_round_due)
      scan_round();
    repeat (8)
      @(posedge hclk);
    #0.6;
    hresetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_core_out_of_reset();
  endtask

  // WORKLOAD

  bit count_offered = 1'b0;
  int offered_cycles [2];
  int window_cycles_seen = 0;

  always @(posedge clk)
    if (count_offered) begin
      window_cycles_seen++;
      for (int p = 0; p < 2; p++)
        if (ha_req_valid[p])
          offered_cycles[p]++;
    end

  task automatic test_workload();
    logic [31:0] data;
    int          id;
    int          window_start;
    int          window_cycles;
    int          counts_start [8];
    real         rate [2];
    real         lowest;
    int          scrub_sets [2][$];
    int          scrub_edges [2][$];

    power_on();
    initialize(8'b0000_0011, 0, 1023, 8'h00);
    initialize(8'b1111_1100, 0, 15, 8'h00);
    for (int s = 0; s < 2; s++)
      for (int set = 0; set < 1024; set++)
        preload(s, set, full_block(50));
    for (int s = 2; s < 8; s++)
      for (int set = 0; set < 16; set++)
        preload(s, set, full_block(50));

    // uncontended hits on every slice and port
    for (int s = 0; s < 8; s++)
      for (int p = 0; p < 2; p++) begin
        logic [255:0] block;
        block = hbm_block(s, 3 + p);
        id = send_lookup(p, s, 3 + p, tag_of(block, s), 1'b0);
        expect_outcome(p, id, 1'b1, s, STATUS_OK);
        measure_latency_of(p, id);
        wait_idle(500);
        wait_cycles(10);
      end

    // scrub on at its reset interval
    for (int s = 0; s < 2; s++) begin
      expect_slice_register(s, SCRUB_INTERVAL, 32'hFFFF, 32'd64);
      slice_write(s, CTRL, 32'h1);
    end

    // two saturated slices, one per port
    window_cycles = 6000;
    fork
      traffic(0, 8'b01, 0, 1024, window_cycles + 2500, 80, 30, 4, 1'b1);
      traffic(1, 8'b10, 0, 1024, window_cycles + 2500, 80, 30, 4, 1'b1);
    join_none
    wait_cycles(1500);
    window_start = int'(edge_count);
    for (int s = 0; s < 8; s++)
      counts_start[s] = accepted_lookups[s];
    offered_cycles = '{0, 0};
    window_cycles_seen = 0;
    count_offered = 1'b1;
    fork
      wait_cycles(window_cycles);
      for (int sample = 0; sample < 9; sample++) begin
        for (int s = 0; s < 2; s++) begin
          slice_read(s, SCRUB_SET, data);
          scrub_sets[s].push_back(int'(data[19:0]));
          scrub_edges[s].push_back(int'(edge_count));
        end
        wait_cycles(600);
      end
    join
    count_offered = 1'b0;
    lowest = 1.0e9;
    for (int s = 0; s < 2; s++) begin
      rate[s] = real'(accepted_lookups[s] - counts_start[s]) * 1000.0 / (real'(int'(edge_count) - window_start) * period_ns);
      if (rate[s] < lowest)
        lowest = rate[s];
      $display("slice %0d: %0.1f lookups per microsecond", s, rate[s]);
    end

    // One scrub read an interval whatever the load, counted from SCRUB_SET
    // read every 600 cycles or so while both ports keep a lookup waiting for
    // their slice. A read owed from the interval before and the sampling
    // cycle within each access give two reads of slack a stretch.
    for (int p = 0; p < 2; p++) begin
      $display("slice %0d: a lookup waiting at port %0d in %0d of %0d cycles", p, p, offered_cycles[p], window_cycles_seen);
      if (offered_cycles[p] < window_cycles_seen - 10)
        fail($sformatf("slice %0d was not offered a lookup every cycle of the scrub rate window", p));
    end
    for (int s = 0; s < 2; s++) begin
      int  reads;
      real intervals;
      for (int i = 1; i < scrub_sets[s].size(); i++) begin
        reads = scrub_sets[s][i] - scrub_sets[s][i - 1];
        intervals = real'(scrub_edges[s][i] - scrub_edges[s][i - 1]) / 64.0;
        if (real'(reads) < intervals - 2.0 || real'(reads) > intervals + 2.0)
          fail($sformatf("slice %0d made %0d scrub reads in %0.1f intervals of 64 under saturated lookups", s, reads, intervals));
      end
      reads = scrub_sets[s][scrub_sets[s].size() - 1] - scrub_sets[s][0];
      intervals = real'(scrub_edges[s][scrub_edges[s].size() - 1] - scrub_edges[s][0]) / 64.0;
      $display("slice %0d: %0d scrub reads in %0.1f intervals of 64, in %0d stretches", s, reads, intervals, scrub_sets[s].size() - 1);
    end
    while (traffic_running > 0)
      @(posedge clk);
    for (int s = 0; s < 2; s++)
      slice_write(s, CTRL, 32'h0);
    wait_idle(3000);
    for (int s = 0; s < 2; s++)
      $display("slice %0d: %0d hits, %0d misses, %0d of %0d victims dirty", s, hits[s], misses[s], dirty_victims[s], victims[s]);
    lowest_rate = lowest;
    report_figures = 1'b1;
  endtask

  // DIRECTED CASE TASKS

  task automatic wait_outcome(input int port, input int id);
    int waited;
    waited = 0;
    while (!outcomes[port][id].done && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!outcomes[port][id].done)
      fail($sformatf("port %0d id %0d got no response", port, id));
  endtask

  // Preload a block, flip bits of the next return, and send a lookup whose
  // expected outcome comes from the reference decision.
  task automatic directed_lookup(input int port, input int slice, input int set, input logic [255:0] block,
                                 input logic [255:0] flips, input logic [22:0] tag, input bit write, output int id);
    decision_t decision;
    logic [7:0] retired;
    if (block != '0 || !hbm_memory.exists(set_key(slice, set)))
      preload(slice, set, block);
    if (flips != '0)
      inject_once[set_key(slice, set)] = flips;
    retired = retired_of(slice, set >> 9);
    decision = decide(hbm_block(slice, set) ^ flips, tag, write, retired);
    id = send_lookup(port, slice, set, tag, write);
    expect_outcome(port, id, decision.hit, decision.way, decision.status);
  endtask

  function automatic logic [255:0] way_flips(int way, int first_bit, int second_bit);
    logic [255:0] flips;
    flips = '0;
    flips[32 * way + first_bit] = 1'b1;
    if (second_bit >= 0)
      flips[32 * way + second_bit] = 1'b1;
    return flips;
  endfunction

  function automatic logic [6:0] tree_of(logic [255:0] block);
    logic [6:0] tree;
    for (int k = 0; k < 7; k++)
      tree[k] = block[32 * k + PLRU_BIT];
    return tree;
  endfunction

  function automatic void set_latency(int low, int high);
    for (int s = 0; s < 8; s++) begin
      latency_low[s] = low;
      latency_high[s] = high;
    end
  endfunction

  function automatic void set_injection(logic [7:0] slices, int single_permille, int double_permille);
    for (int s = 0; s < 8; s++)
      if (slices[s]) begin
        single_flip_permille[s] = single_permille;
        double_flip_permille[s] = double_permille;
      end
  endfunction

  task automatic check_counts(input logic [7:0] slices);
    for (int s = 0; s < 8; s++)
      if (slices[s]) begin
        expect_slice_register(s, CORRECTED_COUNT, 32'hFFFF, 32'(corrected_blocks[s]));
        expect_slice_register(s, UNCORR_COUNT, 32'hFFFF, 32'(uncorrectable_reported[s]));
      end
  endtask

  // STRESS

  task automatic test_stress();
    real rate;
    int  counts_start [8];
    int  window_start;
    power_on();
    initialize(8'hF0, 0, 1023, 8'h00);
    for (int s = 4; s < 8; s++)
      for (int set = 0; set < 1024; set++)
        preload(s, set, full_block(50));
    set_latency(40, 80);
    for (int s = 0; s < 8; s++)
      rd_ready_percent[s] = 95;
    rsp_ready_percent[0] = 95;
    rsp_ready_percent[1] = 95;
    bm_ready_percent = 90;
    set_injection(8'hF0, 4, 1);
    fork
      traffic(0, 8'b0011_0000, 0, 1024, 5000, 80, 30, 6, 1'b1);
      traffic(1, 8'b1100_0000, 0, 1024, 5000, 80, 30, 6, 1'b1);
    join_none
    wait_cycles(1000);
    window_start = int'(edge_count);
    for (int s = 0; s < 8; s++)
      counts_start[s] = accepted_lookups[s];
    while (traffic_running > 0)
      @(posedge clk);
    for (int s = 4; s < 8; s++) begin
      rate = real'(accepted_lookups[s] - counts_start[s]) * 1000.0 / (real'(int'(edge_count) - window_start) * period_ns);
      $display("slice %0d: %0.1f lookups per microsecond, %0d hits, %0d misses, %0d of %0d victims dirty", s, rate,
               hits[s], misses[s], dirty_victims[s], victims[s]);
    end
    bm_ready_percent = 100;
    wait_idle(3000);
    check_counts(8'hF0);
  endtask

  // BACK-PRESSURE ON EVERY OUTPUT

  task automatic test_backpressure();
    int start;
    power_on();
    initialize(8'hFF, 0, 255, 8'h00);
    for (int s = 0; s < 8; s++) begin
      for (int set = 0; set < 32; set += 2)
        preload(s, set, full_block(50));
      if (s < 4)
        slice_write(s, SCRUB_INTERVAL, 32'd16);
    end
    for (int s = 0; s < 4; s++) begin
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
    end
    set_latency(40, 80);
    for (int s = 0; s < 8; s++)
      rd_ready_percent[s] = 60;
    rsp_ready_percent[0] = 50;
    rsp_ready_percent[1] = 70;
    bm_ready_percent = 60;
    set_injection(8'hFF, 20, 5);
    start = int'(edge_count);
    bm_stall_from = start + 800;
    bm_stall_to = start + 1100;
    rsp_stall_until[0] = 0;
    fork
      traffic(0, 8'hFF, 0, 32, 4000, 60, 40, 8, 1'b0);
      traffic(1, 8'hFF, 0, 32, 4000, 60, 40, 8, 1'b0);
      begin
        wait_cycles(2000);
        rsp_stall_until[0] = int'(edge_count) + 200;
        wait_cycles(600);
        rsp_stall_until[1] = int'(edge_count) + 150;
      end
    join
    for (int s = 0; s < 4; s++) begin
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
    end
    bm_ready_percent = 100;
    rsp_ready_percent[0] = 100;
    rsp_ready_percent[1] = 100;
    wait_idle(3000);
    check_counts(8'hFF);
  endtask

  // PSEUDO-LRU CASES

  task automatic test_plru();
    int          id;
    logic [7:0]  seen;
    logic [22:0] tags [$];
    int          slice;
    int          set;
    power_on();
    initialize(8'hFF, 0, 63, 8'h00);

    // rotation through every way of an empty set
    slice = 1;
    set = 5;
    for (int i = 0; i < 8; i++) begin
      lookup_and_wait(i % 2, slice, set, 23'(random32()), 1'b0, 1'b1, 1'b0, i, STATUS_OK, id);
      tags.push_back(tag_of(hbm_block(slice, set), i));
    end
    seen = '0;
    for (int i = 0; i < 8; i++) begin
      lookup_and_wait(i % 2, slice, set, 23'(random32()), 1'b1, 1'b0, 1'b0, 0, 0, id);
      if (outcomes[i % 2][id].hit)
        fail("rotation: a new tag hit");
      seen[outcomes[i % 2][id].way] = 1'b1;
    end
    if (seen != 8'hFF)
      fail($sformatf("rotation: eight misses of a full set evicted ways %b, expected every way once", seen));
    // the line filled first is the victim after a full rotation
    lookup_and_wait(0, slice, set, 23'(random32()), 1'b0, 1'b0, 1'b0, 0, 0, id);

    // keep-alive of a repeatedly hit way
    slice = 2;
    set = 9;
    preload(slice, set, full_block(50));
    for (int i = 0; i < 12; i++) begin
      lookup_and_wait(0, slice, set, tag_of(hbm_block(slice, set), 2), 1'b0, 1'b1, 1'b1, 2, STATUS_OK, id);
      lookup_and_wait(1, slice, set, 23'(random32()), chance(50), 1'b0, 1'b0, 0, 0, id);
      if (outcomes[1][id].way == 3'd2)
        fail("keep-alive: the way hit just before was chosen as the victim");
    end

    // invalid-first boundary
    slice = 3;
    for (int invalid = 0; invalid < 8; invalid++) begin
      logic [255:0] block;
      block = make_block(distinct_tags(), ~(8'h1 << invalid), 8'hFF, 7'(random32()));
      directed_lookup(invalid % 2, slice, 10 + invalid, block, '0, 23'(random32()), 1'b0, id);
      expect_outcome(invalid % 2, id, 1'b0, invalid, STATUS_OK);
    end
    begin
      logic [255:0] block;
      block = make_block(distinct_tags(), 8'b1011_0111, 8'h00, 7'(random32()));
      directed_lookup(0, slice, 20, block, '0, 23'(random32()), 1'b1, id);
      expect_outcome(0, id, 1'b0, 3, STATUS_OK);
      block = make_block(distinct_tags(), 8'b0000_0001, 8'h01, 7'(random32()));
      directed_lookup(1, slice, 21, block, '0, 23'(random32()), 1'b0, id);
      expect_outcome(1, id, 1'b0, 1, STATUS_OK);
    end
    wait_idle(1000);

    // with retired ways: way 0 retired and invalid, rotation avoids ways 1 and 4
    slice = 4;
    retire_region(slice, 3, 8'b0001_0011);
    preload(slice, 3 * 512 + 1, make_block(distinct_tags(), 8'b1111_1110, 8'h00, 7'(random32())));
    seen = '0;
    for (int i = 0; i < 12; i++) begin
      lookup_and_wait(i % 2, slice, 3 * 512 + 1, 23'(random32()), 1'b0, 1'b0, 1'b0, 0, 0, id);
      seen[outcomes[i % 2][id].way] = 1'b1;
    end
    if (seen != 8'b1110_1100)
      fail($sformatf("retired ways 0, 1 and 4: misses evicted ways %b, expected the other five", seen));

    // focused random: four hot sets on both ports
    fork
      traffic(0, 8'b0110_0000, 40, 4, 1500, 50, 40, 3, 1'b0);
      traffic(1, 8'b0110_0000, 40, 4, 1500, 50, 40, 3, 1'b0);
    join
    wait_idle(2000);
  endtask

  // DIRECTED DECISION VECTORS

  logic [511:0] vector_words [0:2047];

  task automatic test_vectors();
    int          count;
    int          slice_of [int];
    int          set_of [int];
    int          port_of [int];
    int          id_of [int];
    int          next_region [8];
    int          group_region [int];
    int          region_sets [int];
    int          pending;
    logic [31:0] data;

    for (int i = 0; i < 2048; i++)
      vector_words[i] = '1;
    $readmemh("tests/cases/decide_vectors.hex", vector_words);
    count = 0;
    while (count < 1023 && vector_words[2 * count][511:504] == 8'h00)
      count++;
    if (count == 0 || vector_words[2 * count][511:504] != 8'hFF)
      fail($sformatf("decide_vectors.hex: %0d cases and no end word", count));
    $display("%0d decision vectors", count);

    // the reference functions agree with the vectors
    for (int i = 0; i < count; i++) begin
      logic [511:0] word;
      decision_t    decision;
      word = vector_words[2 * i];
      decision = decide(word[255:0], word[278:256], word[279], word[287:280]);
      if (decision.hit != word[288] || (word[293:292] != 2'(STATUS_NO_WAY) && decision.way != word[291:289])
          || decision.status != word[293:292] || decision.fill_op != word[295:294]
          || decision.retired_writeback != word[296] || (word[296] && decision.retired_way != word[299:297])
          || decision.victim_writeback != word[300] || (word[300] && decision.victim_tag != word[323:301])
          || decision.write != word[324] || decision.retire_ways != word[332:325]
          || decision.uncorrectable_ways != word[340:333] || decision.corrected != word[341]
          || (word[324] && decision.block != vector_words[2 * i + 1][255:0]))
        fail($sformatf("vector %0d: the reference decision differs from the vector", i));
    end

    power_on();
    initialize(8'hFF, 0, 0, 8'h00);

    // place the cases: a region per retired mask, and a region of its own for
    // a case that queues a retirement
    for (int s = 0; s < 8; s++)
      next_region[s] = 1;
    for (int i = 0; i < count; i++) begin
      logic [511:0] word;
      logic [7:0]   retired;
      int           slice;
      int           region;
      word = vector_words[2 * i];
      retired = word[287:280];
      slice = (retired == 0) ? i % 8 : int'(retired) % 8;
      if (word[332:325] != 0 || !group_region.exists(region_key(slice, int'(retired)))) begin
        region = next_region[slice];
        next_region[slice]++;
        if (word[332:325] == 0)
          group_region[region_key(slice, int'(retired))] = region;
        if (retired != 0)
          retire_region(slice, region, retired);
      end else begin
        region = group_region[region_key(slice, int'(retired))];
      end
      if (!region_sets.exists(region_key(slice, region)))
        region_sets[region_key(slice, region)] = 0;
      slice_of[i] = slice;
      set_of[i] = region * 512 + region_sets[region_key(slice, region)];
      region_sets[region_key(slice, region)]++;
    end

    // replay
    for (int i = 0; i < count; i++) begin
      logic [511:0] word;
      int           id;
      int           port;
      word = vector_words[2 * i];
      port = i % 2;
      while (request_queue[port].size() > 6)
        @(posedge clk);
      do begin
        id = send_lookup(port, slice_of[i], set_of[i], word[278:256], word[279]);
        if (id < 0)
          @(posedge clk);
      end while (id < 0);
      preload(slice_of[i], set_of[i], word[255:0]);
      expect_outcome(port, id, word[288], word[291:289], word[293:292]);
      port_of[i] = port;
      id_of[i] = id;
      if (i % 16 == 15)
        wait_cycles(8);
    end
    wait_idle(4000);
    match_all(1'b0);

    // written blocks against the vectors
    for (int i = 0; i < count; i++) begin
      logic [511:0] word;
      int           key;
      bit           found;
      word = vector_words[2 * i];
      key = set_key(slice_of[i], set_of[i]);
      found = 1'b0;
      if (set_transactions.exists(key))
        foreach (set_transactions[key][j]) begin
          transaction_t t;
          t = transactions[set_transactions[key][j]];
          if (t.consumed && !t.init && t.block == word[255:0]) begin
            found = 1'b1;
            if (t.write != word[324] || (t.write && t.written != vector_words[2 * i + 1][255:0]))
              fail($sformatf("vector %0d: slice %0d set %h ended in %s, the vector expects %s", i, slice_of[i], set_of[i],
                             t.write ? $sformatf("write %h", t.written) : "a release",
                             word[324] ? $sformatf("write %h", vector_words[2 * i + 1][255:0]) : "a release"));
          end
        end
      if (!found)
        fail($sformatf("vector %0d: no decision on slice %0d set %h read the vector's block", i, slice_of[i], set_of[i]));
    end
  endtask

  // ERRORS AND RETIREMENT

  // Failing returns in many regions close together. The returns come in the
  // order set by stride, spacing cycles apart, and every lookup must miss
  // around its failing way whether or not its retirement was dropped.
  task automatic retirement_burst(input int slice, input int first_region, input int count, input int stride,
                                  input int spacing, output int drops);
    int           ids [$];
    int           id;
    int           drops_before;
    int           not_retired;
    int           return_cycle;
    logic [255:0] block;
    logic [31:0]  data;

    slice_read(slice, RETIRE_DROP_COUNT, data);
    drops_before = int'(data[15:0]);
    retirements_uncertain = 1'b1;
    return_cycle = int'(edge_count) + 200;
    for (int i = 0; i < count; i++) begin
      block = make_block(distinct_tags(), 8'hFF, 8'b0000_0100, 7'(random32()));
      preload(slice, (first_region + i) * 512, block);
      inject_once[set_key(slice, (first_region + i) * 512)] = way_flips(2, VALID_BIT, 12);
      hold_until[set_key(slice, (first_region + i) * 512)] = return_cycle + spacing * ((i * stride) % count);
      id = send_lookup(i % 2, slice, (first_region + i) * 512, 23'(random32()), 1'b1);
      ids.push_back(id);
      if (i % 2 == 1)
        @(posedge clk);
    end
    wait_idle(1500);
    retirements_uncertain = 1'b0;
    for (int i = 0; i < count; i++)
      if (outcomes[i % 2][ids[i]].way == 3'd2 || outcomes[i % 2][ids[i]].status != 2'(STATUS_UNCORRECTABLE))
        fail("a lookup that found a failing way did not miss around it with status UNCORRECTABLE");
    slice_read(slice, RETIRE_DROP_COUNT, data);
    drops = int'(data[15:0]) - drops_before;
    not_retired = 0;
    for (int i = 0; i < count; i++) begin
      slice_write(slice, REGION_SELECT, 32'(first_region + i));
      slice_read(slice, REGION_WAYS, data);
      if (data[7:0] != 8'h04 && data[7:0] != 8'h00)
        fail($sformatf("slice %0d region %0d: REGION_WAYS reads %h after a retirement of way 2", slice, first_region + i, data[7:0]));
      if (data[7:0] == 8'h00)
        not_retired++;
      resolve_retirement(slice, first_region + i, data[7:0]);
    end
    $display("slice %0d retirement burst: %0d of %0d retirements dropped", slice, drops, count);
    // The queue starts empty, so the first eight regions cannot find it full.
    if (count >= 8 && drops > count - 8)
      fail($sformatf("slice %0d: %0d of %0d retirements dropped from an empty queue of 8 regions", slice, drops, count));
    if (drops != not_retired)
      fail($sformatf("slice %0d: RETIRE_DROP_COUNT rose by %0d but %0d regions kept way 2", slice, drops, not_retired));
  endtask

  // Twelve regions fail in 22 cycles, eight of them in the first eight. The
  // queue takes the map port ahead of lookups and writes a region back in
  // five cycles, so it never holds more than eight here, but its free slots
  // move about: the later failures find the lowest slots freed, then slots
  // 0 and 1 refilled and slot 2 the only one free. None may be dropped.
  localparam int REFILL_REGIONS = 12;

  function automatic int refill_offset(int index);
    case (index)
      8: return 9;
      9: return 15;
      10: return 16;
      11: return 21;
      default: return index;
    endcase
  endfunction

  task automatic queue_refill(input int slice, input int first_region);
    int           ids [$];
    int           drops_before;
    int           hold;
    logic [255:0] block;
    logic [31:0]  data;
    slice_read(slice, RETIRE_DROP_COUNT, data);
    drops_before = int'(data[15:0]);
    retirements_uncertain = 1'b1;
    hold = int'(edge_count) + 200;
    for (int i = 0; i < REFILL_REGIONS; i++) begin
      block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
      preload(slice, (first_region + i) * 512, block);
      inject_once[set_key(slice, (first_region + i) * 512)] = way_flips(2, VALID_BIT, 12);
      hold_until[set_key(slice, (first_region + i) * 512)] = hold + refill_offset(i);
      ids.push_back(send_lookup(i % 2, slice, (first_region + i) * 512, 23'(random32()), 1'b0));
      if (i % 2 == 1)
        @(posedge clk);
    end
    wait_idle(1500);
    retirements_uncertain = 1'b0;
    slice_read(slice, RETIRE_DROP_COUNT, data);
    if (int'(data[15:0]) != drops_before)
      fail($sformatf("slice %0d: %0d of %0d retirements dropped by a queue that was never full",
                     slice, int'(data[15:0]) - drops_before, REFILL_REGIONS));
    for (int i = 0; i < REFILL_REGIONS; i++) begin
      slice_write(slice, REGION_SELECT, 32'(first_region + i));
      slice_read(slice, REGION_WAYS, data);
      if (data[7:0] != 8'h04)
        fail($sformatf("slice %0d region %0d: REGION_WAYS reads %h after a retirement of way 2 into a queue with free slots",
                       slice, first_region + i, data[7:0]));
      resolve_retirement(slice, first_region + i, data[7:0]);
    end
  endtask

  // A failing return retires way 5 while nineteen more reads of its region
  // are in flight. Each returns after the failing one, so its first return
  // ends in a release and the set is read again.
  task automatic retirement_over_many_reads(input int slice, input int region);
    logic [255:0] block;
    int           ids [$];
    int           hold;
    int           failing_return;
    block = make_block(distinct_tags(), 8'b1101_1111, 8'h00, 7'(random32()));
    hold = int'(edge_count) + 150;
    for (int i = 0; i < 20; i++) begin
      preload(slice, region * 512 + i, block);
      hold_until[set_key(slice, region * 512 + i)] = hold + ((i == 0) ? 0 : 6 + 2 * i);
      ids.push_back(send_lookup(i % 2, slice, region * 512 + i, 23'(random32()), 1'b0));
      if (i % 2 == 1)
        @(posedge clk);
    end
    inject_once[set_key(slice, region * 512)] = way_flips(5, 0, 1);
    wait_idle(2000);
    failing_return = int'(transactions[set_transactions[set_key(slice, region * 512)][0]].return_cycle);
    for (int i = 1; i < 20; i++) begin
      int           key;
      transaction_t first;
      key = set_key(slice, region * 512 + i);
      hold_until.delete(key);
      first = transactions[set_transactions[key][0]];
      if (int'(first.read_cycle) > failing_return || int'(first.return_cycle) <= failing_return)
        fail($sformatf("slice %0d set %h: read at %0d and returned at %0d, not across the failing return at %0d",
                       slice, region * 512 + i, first.read_cycle, first.return_cycle, failing_return));
      else if (first.write || set_transactions[key].size() != 2)
        fail($sformatf("slice %0d set %h: the read in flight across the retirement at %0d ended in a %s and the set was read %0d times, expected a release and a second read",
                       slice, region * 512 + i, failing_return + 3, first.write ? "write" : "release", set_transactions[key].size()));
      if (outcomes[i % 2][ids[i]].way == 3'd5)
        fail($sformatf("slice %0d set %h: a lookup decided after the retirement allocated way 5", slice, region * 512 + i));
    end
  endtask

  // Reads of one region take most of the in-flight table, and a failing
  // return retires a way of the region while the rest are in flight. The
  // slice's tag_rd_ready is held low from before the first return until
  // after the last, so every later read of the region owes its replay at
  // once. Lookups of another region wait beside them, and the walker keeps
  // scrub reads owed, so a replay that lost its place would fall behind a
  // scrub read or a lookup in a lower entry. With others_first, lookups of
  // the other region take the lowest entries first and leave them free
  // again, so the replays sit higher up and the waiting lookups below them.
  // With failing_last, the failing read is sent last and takes the highest
  // entry of the region instead of the lowest.
  //
  // With fill, the case fills the table, so that the replays reach every
  // entry but two. One lookup of the other region goes first and its return
  // is held until the failing one, the region's reads take the other 39
  // entries, and the walker starts only once they are all on tag_rd. The two
  // entries freed over the returns go to a scrub read and a waiting lookup.
  // One of them is put on tag_rd at once, and the other must then wait
  // behind every replay.
  localparam int OWED_OTHERS = 8;

  task automatic replays_owed_at_once(input int slice, input int region, input int other_region, input int reads,
                                      input bit others_first, input bit failing_last, input bit fill);
    logic [255:0] block;
    logic [31:0]  data;
    int           hold;
    int           ready_again;
    int           ready_before;
    int           seen_before;
    int           failing;
    int           id;

    // scrub of clean sets beside the case
    slice_read(slice, SCRUB_SET, data);
    for (int index = 0; index < 64; index++)
      preload(slice, (int'(data[19:0]) + index) % 1048576, '0);
    slice_write(slice, SCRUB_INTERVAL, 32'd24);
    if (!fill) begin
      slice_write(slice, CTRL, 32'h1);
      scrub_slice[slice] = 1'b1;
    end

    block = make_block(distinct_tags(), 8'b1101_1111, 8'h00, 7'(random32()));
    hold = int'(edge_count) + 250;
    if (fill) begin
      preload(slice, other_region * 512, block);
      hold_until[set_key(slice, other_region * 512)] = hold + 1;
      id = send_lookup(0, slice, other_region * 512, 23'(random32()), 1'b0);
      @(posedge clk);
    end
    if (others_first)
      for (int i = 0; i < OWED_OTHERS; i++) begin
        preload(slice, other_region * 512 + i, block);
        id = send_lookup(i % 2, slice, other_region * 512 + i, 23'(random32()), 1'b0);
      end
    failing = failing_last ? reads - 1 : 0;
    for (int i = 0; i < reads; i++) begin
      preload(slice, region * 512 + i, block);
      hold_until[set_key(slice, region * 512 + i)] = hold + ((i == failing) ? 0 : 12 + i);
      id = send_lookup(i % 2, slice, region * 512 + i, 23'(random32()), 1'b0);
      if (i % 2 == 1)
        @(posedge clk);
    end
    inject_once[set_key(slice, region * 512 + failing)] = way_flips(5, 0, 1);

    if (fill) begin
      int reads_out;
      for (int waited = 0; waited < 150; waited++) begin
        reads_out = 0;
        for (int i = 0; i < reads; i++)
          if (outstanding_set.exists(set_key(slice, region * 512 + i)))
            reads_out++;
        if (reads_out == reads)
          break;
        @(posedge clk);
      end
      slice_write(slice, CTRL, 32'h1);
      scrub_slice[slice] = 1'b1;
    end

    // port closed over the returns, with fresh lookups waiting
    while (int'(edge_count) < hold - 40)
      @(posedge clk);
    for (int i = 0; i < reads; i++)
      if (i == failing)
        continue;
      else if (!outstanding_set.exists(set_key(slice, region * 512 + i)))
        fail($sformatf("slice %0d set %h: no read in flight 40 cycles before the failing return", slice, region * 512 + i));
      else
        replay_watch[set_key(slice, region * 512 + i)] = 1'b1;
    ready_before = rd_ready_percent[slice];
    rd_ready_percent[slice] = 0;
    for (int i = 0; i < OWED_OTHERS; i++) begin
      preload(slice, other_region * 512 + 16 + i, block);
      id = send_lookup(i % 2, slice, other_region * 512 + 16 + i, 23'(random32()), 1'b0);
    end
    seen_before = replays_seen;
    replays_owed_most = 0;
    ready_again = hold + 12 + reads + 20;
    while (int'(edge_count) < ready_again)
      @(posedge clk);
    rd_ready_percent[slice] = ready_before;
    for (int waited = 0; waited < 500 && replay_owed[slice].size() > 0; waited++)
      @(posedge clk);
    slice_write(slice, CTRL, 32'h0);
    scrub_slice[slice] = 1'b0;
    wait_idle(2000);

    $display("slice %0d replays: %0d owed at once with tag_rd_ready low, %0d read again, entries so far %b", slice,
             replays_owed_most, replays_seen - seen_before, replay_entries[slice][ENTRIES-1:0]);
    if (replays_owed_most != reads - 1 || replays_seen - seen_before != reads - 1)
      fail($sformatf("slice %0d: %0d replays owed at once and %0d read again, expected %0d of each", slice, replays_owed_most,
                     replays_seen - seen_before, reads - 1));
    foreach (replay_watch[key])
      fail($sformatf("slice %0d set %h: the read in flight across the retirement never ended", key / 1048576, key % 1048576));
    replay_watch.delete();
    foreach (replay_owed[slice][set])
      fail($sformatf("slice %0d set %h: a replay owed since cycle %0d was never read", slice, set, replay_owed[slice][set]));
    replay_owed[slice].delete();
  endtask

  task automatic test_errors();
    int           id;
    int           ids [$];
    int           slice;
    int           set;
    int           drops;
    int           uncorrectable_before;
    logic [255:0] block;
    logic [31:0]  data;
    int           return_cycle;

    power_on();
    initialize(8'hFF, 0, 15, 8'h00);
    slice = 2;

    // one uncorrectable way: a double error that clears the valid bit of a
    // dirty way, with every other way valid
    block = make_block(distinct_tags(), 8'hFF, 8'b0000_1000, 7'(random32()));
    directed_lookup(0, slice, 10 * 512 + 1, block, way_flips(3, VALID_BIT, 5), 23'(random32()), 1'b1, id);
    wait_outcome(0, id);
    if (outcomes[0][id].way == 3'd3 || outcomes[0][id].status != 2'(STATUS_UNCORRECTABLE))
      fail("a dirty way whose valid bit flipped with another bit was chosen as the victim");
    expect_region_ways(slice, 10, 8'b0000_1000);

    // several uncorrectable ways next to a hit
    block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
    directed_lookup(1, slice, 11 * 512 + 1, block, way_flips(1, 2, 9) | way_flips(4, 0, 30) | way_flips(6, 23, 24),
                    tag_of(block, 2), 1'b0, id);
    expect_outcome(1, id, 1'b1, 2, STATUS_OK);
    wait_outcome(1, id);
    expect_region_ways(slice, 11, 8'b0101_0010);

    // a dirty line in way 2 hits while way 5 fails and way 6 is invalid
    block = make_block(distinct_tags(), 8'b1011_1111, 8'b0000_0100, 7'(random32()));
    directed_lookup(0, slice, 12 * 512 + 7, block, way_flips(5, 4, 17), tag_of(block, 2), 1'b0, id);
    expect_outcome(0, id, 1'b1, 2, STATUS_OK);
    wait_outcome(0, id);

    // a corrected way
    block = make_block(distinct_tags(), 8'hFF, 8'h0F, 7'(random32()));
    directed_lookup(1, slice, 13 * 512 + 3, block, way_flips(6, 11, -1), tag_of(block, 6), 1'b1, id);
    expect_outcome(1, id, 1'b1, 6, STATUS_CORRECTED);
    wait_outcome(1, id);

    // a dirty copy of the line in a retired way goes out ahead of the refetch
    retire_region(slice, 14, 8'b0001_0000);
    block = make_block(distinct_tags(), 8'hFF, 8'hFF, 7'(random32()));
    directed_lookup(0, slice, 14 * 512 + 5, block, '0, tag_of(block, 4), 1'b0, id);
    wait_outcome(0, id);
    if (outcomes[0][id].hit || outcomes[0][id].way == 3'd4)
      fail("a line held in a retired way hit or was allocated there again");

    // a region with every way retired, and one whose last way fails
    retire_region(slice, 15, 8'hFF);
    directed_lookup(1, slice, 15 * 512 + 2, make_block(distinct_tags(), 8'hFF, 8'hFF, 7'(random32())), '0,
                    23'(random32()), 1'b1, id);
    expect_outcome(1, id, 1'b0, 0, STATUS_NO_WAY);
    wait_outcome(1, id);
    retire_region(slice, 16, 8'h7F);
    directed_lookup(0, slice, 16 * 512 + 2, make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32())),
                    way_flips(7, 1, 2), 23'(random32()), 1'b0, id);
    expect_outcome(0, id, 1'b0, 0, STATUS_NO_WAY);
    wait_outcome(0, id);
    expect_region_ways(slice, 16, 8'hFF);

    // a permanent fault: once way 6 is retired the other ways hit and no new
    // event comes for it
    fault_ways[region_key(slice, 17)] = 8'b0100_0000;
    uncorrectable_before = uncorrectable_reported[slice];
    for (int i = 0; i < 6; i++) begin
      block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
      directed_lookup(i % 2, slice, 17 * 512 + 20 + i, block, '0, tag_of(block, i), 1'b0, id);
      expect_outcome(i % 2, id, 1'b1, i, STATUS_OK);
      wait_outcome(i % 2, id);
    end
    if (uncorrectable_reported[slice] != uncorrectable_before + 1)
      fail("the permanently failing way was reported more than once");
    expect_region_ways(slice, 17, 8'b0100_0000);
    expect_slice_register(slice, UNCORR_COUNT, 32'hFFFF, 32'(uncorrectable_reported[slice]));
    fault_ways.delete(region_key(slice, 17));

    // retirement overtaking lookups one and two cycles behind, reads in
    // flight, lookups at Q1 and Q2, and lookups while the map write is queued
    slice = 3;
    return_cycle = int'(edge_count) + 200;
    block = make_block(distinct_tags(), 8'b1101_1111, 8'h00, 7'(random32()));
    for (int i = 0; i < 6; i++)
      preload(slice, 30 * 512 + i, block);
    inject_once[set_key(slice, 30 * 512)] = way_flips(5, 0, 1);
    for (int i = 0; i < 6; i++) begin
      id = send_lookup(i % 2, slice, 30 * 512 + i, 23'(random32()), 1'b0);
      ids.push_back(id);
      hold_until[set_key(slice, 30 * 512 + i)] = return_cycle + ((i < 3) ? i : 3 + 3 * i);
    end
    while (int'(edge_count) < return_cycle - 4)
      @(posedge clk);
    for (int i = 0; i < 14; i++) begin
      preload(slice, 30 * 512 + 100 + i, block);
      id = send_lookup(i % 2, slice, 30 * 512 + 100 + i, 23'(random32()), 1'b0);
      @(posedge clk);
    end
    wait_idle(1500);
    for (int i = 0; i < 6; i++)
      if (outcomes[i % 2][ids[i]].way == 3'd5)
        fail($sformatf("lookup %0d of the region allocated way 5 after its retirement", i));
    ids.delete();

    retirement_over_many_reads(0, 33);
    replay_entries[4] = '0;
    replays_owed_at_once(4, 70, 71, 28, 1'b1, 1'b0, 1'b0);
    replays_owed_at_once(4, 72, 73, 29, 1'b0, 1'b0, 1'b0);
    replays_owed_at_once(4, 74, 75, 31, 1'b0, 1'b1, 1'b0);
    replays_owed_at_once(4, 76, 77, ENTRIES - 1, 1'b0, 1'b0, 1'b1);
    if (replay_entries[4] != {{(64-ENTRIES){1'b0}}, {ENTRIES{1'b1}}})
      fail($sformatf("slice 4 owed replays at entries %b, not at each of its %0d", replay_entries[4][ENTRIES-1:0], ENTRIES));
    queue_refill(1, 60);

    // a full retirement queue: 24 regions fail in 24 cycles
    retirement_burst(slice, 40, 24, 1, 1, drops);
    if (drops == 0)
      fail("24 retirements in 24 cycles filled no retirement queue of 8 regions");

    // the dropped regions allocate the emptied way again, and no write-back
    // is built from the corrupted bits
    for (int i = 0; i < 24; i++) begin
      id = send_lookup(i % 2, slice, (40 + i) * 512, 23'(random32()), 1'b0);
      if (i % 4 == 3)
        wait_idle(500);
    end
    wait_idle(1000);
    if (drops > 0)
      expect_register(REG_CAUSE, 32'h4, 32'h4, "CAUSE bit 2 after dropped retirements");
    check_counts(8'b0000_1100);
  endtask

  // DESIGN-REVIEW CASES

  // SCRUB READ OWED RIGHT AFTER A TAKE
  // At a short interval the walker's interval often ends in the cycle of a
  // take, while lookups to fresh sets from port 0 keep one waiting at Q1.
  // Short tag latencies keep entries free, so Q1 takes something every cycle.
  int scrub_turn_offset = 0;
  int scrub_turn_behind_take = 0;            // scrub reads two cycles behind the previous one

  task automatic scrub_turn(input int slice, input int interval, input int cycles);
    logic [31:0]  data;
    logic [255:0] block;
    logic [25:0]  way_data;
    int           result;
    int           first_scrub;
    int           set;
    int           stop;
    int           low_before;
    int           high_before;
    int           single_before;
    int           double_before;
    int           ready_before;
    int           judged;

    wait_idle(3000);
    low_before = latency_low[slice];
    high_before = latency_high[slice];
    single_before = single_flip_permille[slice];
    double_before = double_flip_permille[slice];
    ready_before = rd_ready_percent[slice];
    rd_ready_percent[slice] = 100;
    latency_low[slice] = 10;
    latency_high[slice] = 16;
    set_injection(8'(1 << slice), 0, 0);
    slice_write(slice, SCRUB_INTERVAL, 32'(interval));
    slice_read(slice, SCRUB_SET, data);
    first_scrub = int'(data[19:0]);

    // clean blocks ahead of the walker
    for (int i = 0; i < cycles / 2 + 64; i++) begin
      bit clean;
      set = (first_scrub + i) % 1048576;
      clean = hbm_memory.exists(set_key(slice, set));
      block = hbm_block(slice, set);
      for (int w = 0; w < 8 && clean; w++) begin
        secded_decode(block[32 * w +: 32], way_data, result);
        clean = (result == DECODE_CLEAN);
      end
      if (!clean)
        preload(slice, set, '0);
    end

    scrub_watch_arm(slice, first_scrub);
    slice_write(slice, CTRL, 32'h1);
    scrub_slice[slice] = 1'b1;
    stop = int'(edge_count) + cycles;
    while (int'(edge_count) < stop) begin
      @(posedge clk);
      while (request_queue[0].size() < 4) begin
        set = (first_scrub + 20'h80000 + scrub_turn_offset) % 1048576;
        preload(slice, set, full_block(0));
        if (send_lookup(0, slice, set, choose_tag(slice, set, 100), 1'b0) < 0)
          break;
        scrub_turn_offset++;
      end
    end
    slice_write(slice, CTRL, 32'h0);
    scrub_slice[slice] = 1'b0;
    wait_idle(3000);
    scrub_watch_slice = -1;

    latency_low[slice] = low_before;
    latency_high[slice] = high_before;
    set_injection(8'(1 << slice), single_before, double_before);
    rd_ready_percent[slice] = ready_before;

    judged = 0;
    foreach (scrub_watch_behind[gap])
      judged += scrub_watch_behind[gap];
    if (scrub_watch_behind.exists(2))
      scrub_turn_behind_take += scrub_watch_behind[2];
    $display("scrub turn, slice %0d interval %0d: %0d scrub reads, %0d of them with a lookup waiting, %0d two cycles behind the previous one",
             slice, interval, scrub_watch_scrubs, judged, scrub_watch_behind.exists(2) ? scrub_watch_behind[2] : 0);
    if (!scrub_watch_valid)
      fail($sformatf("scrub turn: the watch of slice %0d stopped judging on %s", slice, scrub_watch_lost));
    if (judged == 0)
      fail($sformatf("scrub turn: no scrub read of slice %0d was judged with a lookup waiting", slice));
  endtask

  task automatic test_review();
    int           id;
    int           id_a;
    int           id_b;
    int           id_c;
    int           slice;
    int           set;
    int           stall_end;
    int           releases_before;
    logic [255:0] block;
    logic [22:0]  victim_tag;
    logic [31:0]  data;

    power_on();
    initialize(8'hFF, 0, 63, 8'h00);

    // DR1: both ports send different tags to one set in the same cycle
    slice = 3;
    set = 7;
    block = make_block(distinct_tags(), 8'hFF, 8'hFF, 7'(random32()));
    preload(slice, set, block);
    id_a = send_lookup(0, slice, set, 23'h11111, 1'b1);
    id_b = send_lookup(1, slice, set, 23'h22222, 1'b1);
    wait_outcome(0, id_a);
    wait_outcome(1, id_b);
    if (outcomes[0][id_a].way == outcomes[1][id_b].way)
      fail("DR1: two misses of one set in the same cycle chose the same way");
    wait_idle(500);

    // DR4: backing memory stalled for 300 cycles, one line asked for from
    // both ports, and the written-back line asked for again
    slice = 5;
    set = 9;
    block = make_block(distinct_tags(), 8'hFF, 8'hFF, 7'(random32()));
    preload(slice, set, block);
    victim_tag = tag_of(block, plru_victim(tree_of(block), 8'hFF));
    bm_stall_from = int'(edge_count);
    bm_stall_to = int'(edge_count) + 300;
    stall_end = bm_stall_to;
    id_a = send_lookup(0, slice, set, 23'h33333, 1'b0);
    wait_cycles(3);
    id_b = send_lookup(1, slice, set, 23'h33333, 1'b0);
    id_c = send_lookup(0, slice, set, victim_tag, 1'b0);
    wait_outcome(0, id_a);
    wait_outcome(1, id_b);
    wait_outcome(0, id_c);
    if (!outcomes[1][id_b].hit)
      fail("DR4: the second lookup of the line missed");
    if (int'(outcomes[1][id_b].response_cycle) <= stall_end)
      fail("DR4: the hit was sent while the line's FILL was held by the backing memory");
    if (outcomes[0][id_c].hit)
      fail("DR4: the written-back line hit");
    wait_idle(1000);

    // DR5: a lookup to a clean set ten cycles after the walker read it
    slice = 4;
    slice_write(slice, SCRUB_INTERVAL, 32'd300);
    releases_before = releases_seen[slice];
    slice_write(slice, CTRL, 32'h1);
    scrub_slice[slice] = 1'b1;
    for (int round = 0; round < 3; round++) begin
      int reads_before;
      reads_before = reads_accepted[slice];
      while (reads_accepted[slice] == reads_before)
        @(posedge clk);
      set = last_read_set[slice];
      wait_cycles(10);
      id = send_lookup(round % 2, slice, set, 23'(random32()), 1'b0);
      wait_outcome(round % 2, id);
    end
    slice_write(slice, CTRL, 32'h0);
    scrub_slice[slice] = 1'b0;
    wait_idle(1000);
    if (releases_seen[slice] == releases_before)
      fail("DR5: the scrub reads of clean sets ended in no release pulse");

    // write slots return to zero after scrub reads of clean sets and replays
    slice = 6;
    slice_write(slice, SCRUB_INTERVAL, 32'd4);
    slice_write(slice, CTRL, 32'h1);
    scrub_slice[slice] = 1'b1;
    for (int set_index = 0; set_index < 40; set_index++)
      preload(slice, 5 * 512 + set_index, full_block(30));
    fork
      traffic(0, 8'b0100_0000, 5 * 512, 40, 400, 70, 30, 4, 1'b0);
      begin
        wait_cycles(150);
        retire_region(slice, 5, 8'b0010_0000);
      end
    join
    wait_cycles(200);
    slice_write(slice, CTRL, 32'h0);
    scrub_slice[slice] = 1'b0;
    wait_idle(1000);
    wait_cycles(50);
    for (int s = 0; s < 8; s++)
      if (reads_accepted[s] != reads_ended[s])
        fail($sformatf("slice %0d holds %0d write slots when idle", s, reads_accepted[s] - reads_ended[s]));
    slice_read(slice, STATUS, data);
    if (data[13:8] != 0)
      fail($sformatf("slice %0d reports %0d live entries when idle", slice, data[13:8]));

    port_turn(6, 41);
    full_table();
    bm_latency(2, 90);
    bm_turns(300);
    bm_order(400);

    // scrub read owed in the cycle of a take, lookup waiting
    scrub_turn_behind_take = 0;
    scrub_turn(1, 2, 3000);
    scrub_turn(1, 3, 1500);
    scrub_turn(1, 4, 1500);
    if (scrub_turn_behind_take == 0)
      fail("scrub turn: no scrub read was owed in the cycle its predecessor was taken with a lookup waiting");

    response_order_held(1);
    response_order_mixed(600);
    for (int slice = 0; slice < 8; slice++)
      response_order_full_rate(slice, 700);
  endtask

  // BACKING-MEMORY PATH
  // A slice raises fill_valid from its T4 register in cycle 5 after its tag
  // data arrives in cycle 0, the cycle in which a hit would leave it, and
  // the top puts the record on bm_req three cycles later, in cycle 8. Its
  // fill_ready comes a cycle after the acceptance, so the records of one
  // lookup follow each other every five cycles.
  task automatic bm_latency(input int slice, input int region);
    logic [255:0] block;
    int           id;
    int           key;
    int           arrival;
    int           first;
    int           gaps [$];

    // a clean miss into an empty way: one FILL
    block = make_block(distinct_tags(), 8'b1111_1011, 8'h00, 7'(random32()));
    bm_accept_slice.delete();
    bm_accept_edge.delete();
    directed_lookup(0, slice, region * 512 + 1, block, '0, 23'(random32()), 1'b0, id);
    wait_idle(500);
    key = set_key(slice, region * 512 + 1);
    arrival = int'(transactions[set_transactions[key][set_transactions[key].size() - 1]].return_cycle);
    if (bm_accept_slice.size() != 1)
      fail($sformatf("backing-memory latency: a clean miss sent %0d records", bm_accept_slice.size()));
    else begin
      $display("backing-memory latency: FILL on bm_req in cycle %0d after its tag data, %0d after fill_valid",
               bm_accept_edge[0] - arrival, bm_accept_edge[0] - arrival - 5);
      if (bm_accept_edge[0] - arrival != 8)
        fail($sformatf("backing-memory latency: the FILL reached bm_req in cycle %0d after its tag data, expected 8 (fill_valid in 5, then 3)",
                       bm_accept_edge[0] - arrival));
    end

    // a dirty copy in a retired way and a dirty victim: three records
    retire_region(slice, region + 1, 8'b0000_0100);
    block = make_block(distinct_tags(), 8'hFF, 8'hFF, 7'(random32()));
    bm_accept_slice.delete();
    bm_accept_edge.delete();
    directed_lookup(1, slice, (region + 1) * 512 + 1, block, '0, tag_of(block, 2), 1'b0, id);
    wait_idle(500);
    key = set_key(slice, (region + 1) * 512 + 1);
    arrival = int'(transactions[set_transactions[key][set_transactions[key].size() - 1]].return_cycle);
    if (bm_accept_slice.size() != 3)
      fail($sformatf("backing-memory latency: a miss with two write-backs sent %0d records", bm_accept_slice.size()));
    else begin
      $display("backing-memory latency: three records of one lookup in cycles %0d, %0d and %0d after its tag data",
               bm_accept_edge[0] - arrival, bm_accept_edge[1] - arrival, bm_accept_edge[2] - arrival);
      if (bm_accept_edge[0] - arrival != 8 || bm_accept_edge[1] - bm_accept_edge[0] != 5 || bm_accept_edge[2] - bm_accept_edge[1] != 5)
        fail($sformatf("backing-memory latency: records in cycles %0d, %0d and %0d after the tag data, expected 8, 13 and 18",
                       bm_accept_edge[0] - arrival, bm_accept_edge[1] - arrival, bm_accept_edge[2] - arrival));
    end
  endtask

  // Both ports miss on dirty lines of every slice, so every slice keeps
  // records waiting and bm_req carries one a cycle. The turn monitor checks
  // every wait of that stretch.
  task automatic bm_turns(input int first_set);
    int counts [8];
    for (int s = 0; s < 8; s++)
      for (int set_index = 0; set_index < 64; set_index++)
        preload(s, first_set + set_index, full_block(100));
    bm_ready_percent = 100;
    bm_turn_rounds = 0;
    bm_accept_slice.delete();
    bm_turn_check = 1'b1;
    fork
      traffic(0, 8'hFF, first_set, 64, 1200, 0, 100, 8, 1'b1);
      traffic(1, 8'hFF, first_set, 64, 1200, 0, 100, 8, 1'b1);
    join
    wait_idle(3000);
    bm_turn_check = 1'b0;
    for (int s = 0; s < 8; s++)
      counts[s] = 0;
    foreach (bm_accept_slice[i])
      counts[bm_accept_slice[i]]++;
    $display("backing-memory turns: %0d waits checked, at most %0d records of other slices between two of one, records by slice %0d %0d %0d %0d %0d %0d %0d %0d",
             bm_turn_rounds, bm_turn_longest, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]);
    if (bm_turn_rounds < 400)
      fail($sformatf("backing-memory turns: only %0d waits checked with every slice busy", bm_turn_rounds));
  endtask

  // The slice that the bm_req rule puts after previous among those waiting.
  // next slice on bm_req after previous
  function automatic int turn_after(int previous, logic [7:0] waiting);
    for (int step = 1; step <= 8; step++)
      if (waiting[(previous + step) % 8])
        return (previous + step) % 8;
    return -1;
  endfunction

  // Order on bm_req while records of several slices wait. Each round sends
  // one clean miss to each of five slices with bm_req held off. The first
  // slice's FILL reaches the arbiter alone and the second's alone ten cycles
  // later, so both are taken on arrival and fill the output stage. The other
  // three arrive together and wait. bm_req_ready then comes once every 12
  // cycles, and each acceptance lets the arbiter take one more record, at a
  // time when everything still waiting has long been there. The second slice
  // is two above the first and the others lie on both sides of it, and the
  // rounds move the pattern through all eight slices.
  task automatic bm_order(input int first_set);
    logic [255:0] block;
    int           hold;
    int           id;
    int           order [5];
    int           want [$];
    logic [7:0]   waiting;
    int           previous;
    string        got_text;
    string        want_text;

    for (int base = 0; base < 8; base++) begin
      order[0] = base;
      order[1] = (base + 2) % 8;
      order[2] = (base + 1) % 8;
      order[3] = (base + 4) % 8;
      order[4] = (base + 6) % 8;
      wait_idle(1000);
      bm_accept_slice.delete();
      hold = int'(edge_count) + 80;
      bm_stall_from = int'(edge_count);
      bm_stall_to = hold + 50;
      bm_ready_period = 12;
      for (int i = 0; i < 5; i++) begin
        block = make_block(distinct_tags(), 8'b1111_1011, 8'h00, 7'(random32()));
        preload(order[i], first_set + base, block);
        hold_until[set_key(order[i], first_set + base)] = hold + 10 * ((i < 2) ? i : 2);
        id = send_lookup(i % 2, order[i], first_set + base, 23'(random32()), 1'b0);
        if (i % 2 == 1)
          @(posedge clk);
      end
      while (bm_accept_slice.size() < 5 && int'(edge_count) < hold + 200)
        @(posedge clk);
      bm_ready_period = 0;
      wait_idle(1000);

      want.delete();
      want.push_back(order[0]);
      want.push_back(order[1]);
      waiting = 8'(1 << order[2]) | 8'(1 << order[3]) | 8'(1 << order[4]);
      previous = order[1];
      while (waiting != 0) begin
        previous = turn_after(previous, waiting);
        want.push_back(previous);
        waiting[previous] = 1'b0;
      end
      got_text = "";
      want_text = "";
      foreach (bm_accept_slice[i])
        got_text = {got_text, $sformatf(" %0d", bm_accept_slice[i])};
      foreach (want[i])
        want_text = {want_text, $sformatf(" %0d", want[i])};
      if (got_text != want_text)
        fail($sformatf("bm_req order: records of slices%s, expected%s, since the next after a record of slice s comes from the first slice waiting in s+1 to 7, then 0 to s",
                       got_text, want_text));
    end
  endtask

  // Both ports send a lookup of one line to one slice in the same cycle. The
  // first taken misses and the other waits and hits. Whatever port wins a
  // first contest, a lone lookup from that port gives the turn to the other
  // one for the next contest.
  task automatic port_turn(input int slice, input int first_set);
    int winner;
    int previous;
    previous = -1;
    for (int contest = 0; contest < 3; contest++) begin
      int          ids [2];
      int          set;
      logic [22:0] tag;
      set = first_set + contest;
      preload(slice, set, make_block(distinct_tags(), 8'b0111_1110, 8'h00, 7'(random32())));
      tag = 23'(random32());
      ids[0] = send_lookup(0, slice, set, tag, 1'b0);
      ids[1] = send_lookup(1, slice, set, tag, 1'b0);
      wait_cycles(3);
      if (!lookups[0][ids[0]].valid || !lookups[1][ids[1]].valid || lookups[0][ids[0]].accept_cycle != lookups[1][ids[1]].accept_cycle)
        fail("port turn: the two lookups were not accepted in the same cycle");
      wait_outcome(0, ids[0]);
      wait_outcome(1, ids[1]);
      winner = outcomes[0][ids[0]].hit ? 1 : 0;
      if (outcomes[0][ids[0]].hit == outcomes[1][ids[1]].hit)
        fail($sformatf("port turn: both lookups of one line in one cycle %s", outcomes[0][ids[0]].hit ? "hit" : "missed"));
      else if (previous >= 0 && winner == previous)
        fail($sformatf("port turn: port %0d went first again after a lone lookup from it", winner));
      $display("port turn: contest %0d on slice %0d taken first from port %0d", contest, slice, winner);
      wait_idle(500);
      lookup_and_wait(winner, slice, first_set + 8, 23'(random32()), 1'b0, 1'b0, 1'b0, 0, 0, ids[0]);
      wait_idle(500);
      previous = winner;
    end
  endtask

  // Both ports keep slices 0 and 4 busy on twelve sets each, so the in-flight
  // tables fill with lookups waiting behind each other, and both ports hold
  // their responses for 300 cycles on the way. Port 0 sends to slice 0 alone,
  // because a port holds every lookup behind one that its slice cannot take,
  // and a full slice 4 at the head of both ports would leave slice 0 to
  // drain. While the responses are held, only entries whose responses left
  // before the hold can be released, and port 0 refills each at once, so the
  // table must be full 200 cycles in.
  task automatic full_table();
    logic [31:0] data;
    for (int s = 0; s < 8; s += 4)
      for (int set_index = 0; set_index < 12; set_index++)
        preload(s, 200 + set_index, full_block(40));
    fork
      traffic(0, 8'b0000_0001, 200, 12, 1200, 60, 40, 8, 1'b0);
      traffic(1, 8'b0001_0001, 200, 12, 1200, 60, 40, 8, 1'b0);
      begin
        wait_cycles(300);
        rsp_stall_until[0] = int'(edge_count) + 300;
        rsp_stall_until[1] = int'(edge_count) + 300;
        wait_cycles(200);
        slice_read(0, STATUS, data);
        $display("full table: slice 0 holds %0d live entries while the responses are held", data[13:8]);
        if (int'(data[13:8]) != ENTRIES)
          fail($sformatf("full table: slice 0 holds %0d live entries, not %0d", data[13:8], ENTRIES));
      end
    join
    wait_idle(3000);
  endtask

  // RESPONSE ORDER ACROSS PORTS
  // Two misses of one slice: the tag data of set 0a (port 1) returns one
  // cycle ahead of that of set 0b (port 0), and port 1 keeps its ready low
  // for 40 cycles from that return. The port 0 response must wait for the
  // port 1 response to be taken.
  task automatic response_order_held(input int slice);
    int ids [2];
    int due;
    due = int'(edge_count) + 100;
    hold_until[set_key(slice, 'h0a)] = due;
    hold_until[set_key(slice, 'h0b)] = due + 1;
    rsp_stall_until[1] = due + 40;
    order_start();
    ids[1] = send_lookup(1, slice, 'h0a, 23'(random32()), 1'b0);
    ids[0] = send_lookup(0, slice, 'h0b, 23'(random32()), 1'b0);
    while (int'(edge_count) < due + 2)
      @(posedge clk);
    if (decision_order[slice].size() != 2 || decision_order[slice][0] != 256 + ids[1] || decision_order[slice][1] != ids[0])
      fail("response order: the tag data of sets 0a and 0b did not return one cycle apart in that order");
    wait_outcome(0, ids[0]);
    wait_outcome(1, ids[1]);
    order_stop("response order with port 1 held");
    hold_until.delete(set_key(slice, 'h0a));
    hold_until.delete(set_key(slice, 'h0b));
    wait_idle(500);
  endtask

  // Lookups of sets with none in flight, from one port.
  task automatic order_traffic(input int port, input int first_set, input int cycles);
    int stop;
    traffic_running++;
    stop = int'(edge_count) + cycles;
    while (int'(edge_count) < stop) begin
      @(posedge clk);
      if (request_queue[port].size() < 6) begin
        int slice;
        int set;
        slice = random_below(8);
        set = first_set + random_below(32);
        if (pending_on(slice, set) == 0)
          void'(send_lookup(port, slice, set, choose_tag(slice, set, 60), chance(30)));
      end
    end
    traffic_running--;
  endtask

  // Both ports keep every slice busy while their readies follow different
  // patterns and stall in turn, and tag data returns out of order.
  task automatic response_order_mixed(input int first_set);
    for (int s = 0; s < 8; s++)
      for (int set_index = 0; set_index < 32; set_index++)
        preload(s, first_set + set_index, full_block(50));
    set_latency(20, 90);
    rsp_ready_percent[0] = 70;
    rsp_ready_percent[1] = 90;
    order_start();
    fork
      order_traffic(0, first_set, 1500);
      order_traffic(1, first_set, 1500);
      for (int round = 0; round < 10; round++) begin
        wait_cycles(random_range(60, 140));
        rsp_stall_until[round % 2] = int'(edge_count) + random_range(10, 50);
      end
    join
    wait_idle(3000);
    order_stop("response order with mixed readies");
    rsp_ready_percent[0] = 100;
    rsp_ready_percent[1] = 100;
    set_latency(60, 60);
  endtask

  // Each slice in turn: both ports offer a lookup of that slice every
  // cycle, each lookup hits a set of its own, tag data returns 2 to 5 cycles
  // after its read and both readies stay high. The port turn sends the
  // slice's responses to the two ports in alternation. Over 1000 cycles
  // after a start of 300 the slice
  // must take 0.95 lookups a cycle or more, counted both at the pins and at
  // its tag reads, and keep its responses in decision order.
  localparam int  FULL_RATE_SETS = 64;           // sets of each port
  localparam int  FULL_RATE_START = 300;
  localparam int  FULL_RATE_WINDOW = 1000;
  localparam real FULL_RATE_FLOOR = 0.95;

  // Walk the port's sets in turn, so each set has its tag write behind it
  // long before it is looked up again.
  task automatic full_rate_traffic(input int port, input int slice, input int first_set, input int cycles);
    int stop;
    int set_index;
    traffic_running++;
    set_index = 0;
    stop = int'(edge_count) + cycles;
    while (int'(edge_count) < stop) begin
      @(posedge clk);
      while (request_queue[port].size() < 4) begin
        int set;
        set = first_set + port * FULL_RATE_SETS + set_index;
        if (pending_on(slice, set) > 0)
          break;
        if (send_lookup(port, slice, set, choose_tag(slice, set, 100), chance(30)) < 0)
          break;
        set_index = (set_index + 1) % FULL_RATE_SETS;
      end
    end
    traffic_running--;
  endtask

  task automatic response_order_full_rate(input int slice, input int first_set);
    int  low_before;
    int  high_before;
    int  read_ready_before;
    int  response_ready_before [2];
    int  window_start;
    int  window_cycles;
    int  lookups_start;
    int  reads_start;
    int  misses_start;
    int  lookups_counted;
    int  reads_counted;
    real rate;

    wait_idle(3000);
    for (int set_index = 0; set_index < 2 * FULL_RATE_SETS; set_index++)
      preload(slice, first_set + set_index, full_block(50));

    // full-rate settings
    low_before = latency_low[slice];
    high_before = latency_high[slice];
    read_ready_before = rd_ready_percent[slice];
    response_ready_before = rsp_ready_percent;
    latency_low[slice] = 2;
    latency_high[slice] = 5;
    rd_ready_percent[slice] = 100;
    rsp_ready_percent = '{100, 100};
    misses_start = misses[slice];

    // window after the start
    order_start();
    fork
      full_rate_traffic(0, slice, first_set, FULL_RATE_START + FULL_RATE_WINDOW + 100);
      full_rate_traffic(1, slice, first_set, FULL_RATE_START + FULL_RATE_WINDOW + 100);
      begin
        wait_cycles(FULL_RATE_START);
        window_start = int'(edge_count);
        lookups_start = accepted_lookups[slice];
        reads_start = reads_accepted[slice];
        offered_cycles = '{0, 0};
        window_cycles_seen = 0;
        count_offered = 1'b1;
        wait_cycles(FULL_RATE_WINDOW);
        count_offered = 1'b0;
        window_cycles = int'(edge_count) - window_start;
        lookups_counted = accepted_lookups[slice] - lookups_start;
        reads_counted = reads_accepted[slice] - reads_start;
      end
    join
    wait_idle(3000);
    order_stop("response order at the full rate");

    // With scrub off and no retirement, each lookup the slice takes makes
    // one tag read. The lower count is judged, so a lookup taken at the pins
    // but still held short of the slice does not count.
    rate = real'(lookups_counted < reads_counted ? lookups_counted : reads_counted) / real'(window_cycles);
    $display("full rate, slice %0d: %0d lookups taken at the pins and %0d tag reads in %0d cycles, %0.3f lookups a cycle",
             slice, lookups_counted, reads_counted, window_cycles, rate);
    for (int p = 0; p < 2; p++)
      if (offered_cycles[p] < window_cycles_seen - 10)
        fail($sformatf("full rate: port %0d offered a lookup in only %0d of %0d cycles", p, offered_cycles[p], window_cycles_seen));
    if (misses[slice] != misses_start)
      fail($sformatf("full rate: %0d lookups of slice %0d missed, every one should hit", misses[slice] - misses_start, slice));
    if (lookups_counted == 0 || reads_counted == 0)
      fail($sformatf("full rate: no lookup of slice %0d counted in the window (%0d at the pins, %0d tag reads)",
                     slice, lookups_counted, reads_counted));
    else if (rate < FULL_RATE_FLOOR)
      fail($sformatf("full rate: slice %0d took %0.3f lookups a cycle from both ports with both readies high, expected %0.2f or more",
                     slice, rate, FULL_RATE_FLOOR));

    // settings back
    latency_low[slice] = low_before;
    latency_high[slice] = high_before;
    rd_ready_percent[slice] = read_ready_before;
    rsp_ready_percent = response_ready_before;
  endtask

  // CAUSE REGISTER

  bit   trace_irq = 1'b0;
  logic irq_at [int];
  real  cause_clears [7][$];
  real  log_clears [$];
  logic [6:0] cause_mask = '0;
  int         storm_certain = 0;
  int         storm_unknown = 0;

  function automatic int hclk_edge_now();
    return int'($floor(($realtime + 0.7) / 2.0));
  endfunction

  function automatic real clk_edge_time(int edge_index);
    return (real'(edge_index) - 0.5) * period_ns;
  endfunction

  always @(posedge hclk)
    if (trace_irq)
      irq_at[hclk_edge_now()] = ras_irq;

  task automatic wait_hclk(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // A top register write whose data phase ends at the given hclk edge.
  task automatic ahb_write_at(input int end_edge, input logic [11:0] address, input logic [31:0] data);
    while (hclk_edge_now() < end_edge - 2)
      @(posedge hclk);
    if (hclk_edge_now() != end_edge - 2)
      fail("a timed AHB write was scheduled too late");
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    if (!ahb_hreadyout)
      fail("the bus was busy at a timed AHB write");
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("a write of top register %h did not complete OKAY without a wait state", address));
  endtask

  task automatic clear_cause(input logic [6:0] bits);
    reg_write(REG_CAUSE, {25'd0, bits});
    for (int k = 0; k < 7; k++)
      if (bits[k])
        cause_clears[k].push_back($realtime);
  endtask

  task automatic set_mask(input logic [6:0] mask);
    reg_write(REG_CAUSE_MASK, {25'd0, mask});
    cause_mask = mask;
  endtask

  function automatic bit top_of(logic [6:0] pending, logic [6:0] mask, output logic [2:0] kind);
    kind = 3'd0;
    for (int k = 6; k >= 0; k--)
      if (pending[k] && !mask[k])
        kind = 3'(k);
    return (pending & ~mask) != 0;
  endfunction

  task automatic expect_cause(input logic [6:0] pending, input string name);
    logic [2:0] kind;
    bit         active;
    active = top_of(pending, cause_mask, kind);
    expect_register(REG_CAUSE, 32'hFFFF_FFFF, {25'd0, pending}, {name, ": CAUSE"});
    expect_register(REG_CAUSE_TOP, 32'h8000_0007, {active, 28'd0, kind}, {name, ": CAUSE_TOP"});
    if (ras_irq != active)
      fail($sformatf("%s: ras_irq is %0d", name, ras_irq));
  endtask

  // An uncorrectable way in a hit, from a fresh region of slice 2.
  int ras_region = 100;

  task automatic failing_hit(input int port, input int hold, output int set);
    logic [255:0] block;
    int           id;
    block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
    set = ras_region * 512 + 3;
    ras_region++;
    if (hold > 0)
      hold_until[set_key(2, set)] = hold;
    directed_lookup(port, 2, set, block, way_flips(7, 3, 14), tag_of(block, 0), 1'b0, id);
  endtask

  // Value of a cause bit at a read ending at time now: 1, 0, or -1 when an
  // event or a clear is too close to tell.
  function automatic int expected_cause_bit(int kind, real read_time);
    real window;
    real last_clear;
    bit  certain;
    bit  possible;
    window = read_time - 8.0;
    last_clear = -1.0e9;
    foreach (cause_clears[kind][i]) begin
      if (cause_clears[kind][i] < window) begin
        if (cause_clears[kind][i] > last_clear)
          last_clear = cause_clears[kind][i];
      end else if (cause_clears[kind][i] <= read_time) begin
        return -1;
      end
    end
    certain = 1'b0;
    possible = 1'b0;
    foreach (event_log[i])
      if (event_log[i].kind == 3'(kind)) begin
        real low;
        real high;
        low = clk_edge_time(int'(event_log[i].cycle)) - 6.0;
        high = clk_edge_time(int'(event_log[i].cycle)) + 160.0;
        if (low >= last_clear && high <= window)
          certain = 1'b1;
        if (high >= last_clear - 2.0 && low <= read_time)
          possible = 1'b1;
      end
    if (certain)
      return 1;
    return possible ? -1 : 0;
  endfunction

  function automatic int return_cycle_of(int slice, int set);
    int key;
    key = set_key(slice, set);
    if (!set_transactions.exists(key))
      return -1;
    return int'(transactions[set_transactions[key][set_transactions[key].size() - 1]].return_cycle);
  endfunction

  // An uncorrectable way in a hit on any slice, returned in a given cycle.
  task automatic failing_hit_on(input int slice, input int port, input int way, input int hold, output int set);
    logic [255:0] block;
    int           id;
    block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
    set = ras_region * 512 + 3;
    ras_region++;
    hold_until[set_key(slice, set)] = hold;
    directed_lookup(port, slice, set, block, way_flips(way, 3, 14), tag_of(block, (way + 1) % 8), 1'b0, id);
  endtask

  // Uncorrectable events of several slices in one cycle leave the
  // lowest-numbered slice in the log, with overflow. One cycle apart, the
  // earlier event stays, whatever its slice.
  task automatic log_choice();
    int sets [3];
    int hold;
    hold = int'(edge_count) + 150;
    failing_hit_on(6, 0, 1, hold, sets[0]);
    failing_hit_on(3, 1, 4, hold, sets[1]);
    failing_hit_on(5, 0, 6, hold, sets[2]);
    wait_idle(500);
    if (return_cycle_of(6, sets[0]) != hold || return_cycle_of(3, sets[1]) != hold || return_cycle_of(5, sets[2]) != hold)
      fail("error log choice: the failing returns of slices 6, 3 and 5 did not come in one cycle");
    wait_hclk(40);
    expect_register(REG_ERRLOG, 32'hC707_0000, 32'hC304_0000, "ERRLOG after slices 6, 3 and 5 in one cycle");
    expect_register(REG_ERRLOG_SET, 32'h000F_FFFF, 32'(sets[1]), "ERRLOG_SET after slices 6, 3 and 5 in one cycle");
    clear_cause(7'h7F);
    reg_write(REG_ERRLOG, 32'h8000_0000);
    hold = int'(edge_count) + 150;
    failing_hit_on(1, 0, 2, hold + 1, sets[0]);
    failing_hit_on(4, 1, 5, hold, sets[1]);
    wait_idle(500);
    if (return_cycle_of(1, sets[0]) != hold + 1 || return_cycle_of(4, sets[1]) != hold)
      fail("error log choice: the failing returns of slices 4 and 1 did not come a cycle apart");
    wait_hclk(40);
    expect_register(REG_ERRLOG, 32'hC707_0000, 32'hC405_0000, "ERRLOG after slice 4 and, a cycle later, slice 1");
    expect_register(REG_ERRLOG_SET, 32'h000F_FFFF, 32'(sets[1]), "ERRLOG_SET after slice 4 and, a cycle later, slice 1");
    clear_cause(7'h7F);
    reg_write(REG_ERRLOG, 32'h8000_0000);
  endtask

  task automatic storm_check_cause();
    logic [31:0] data;
    logic [31:0] top;
    real         read_time;
    int          known [7];
    reg_read(REG_CAUSE, data);
    read_time = $realtime;
    for (int k = 0; k < 7; k++) begin
      known[k] = expected_cause_bit(k, read_time);
      if (known[k] >= 0)
        storm_certain++;
      else
        storm_unknown++;
      if (known[k] >= 0 && int'(data[k]) != known[k])
        fail($sformatf("storm: CAUSE bit %0d reads %0d, expected %0d (CAUSE %h)", k, data[k], known[k], data));
    end
    if (data[31:7] != 0)
      fail($sformatf("storm: CAUSE reads %h with bits above 6 set", data));
    reg_read(REG_CAUSE_TOP, top);
    read_time = $realtime;
    for (int k = 0; k < 7; k++)
      known[k] = expected_cause_bit(k, read_time);
    if (top[31]) begin
      if (cause_mask[top[2:0]] || known[top[2:0]] == 0)
        fail($sformatf("storm: CAUSE_TOP names kind %0d, which is masked or not pending", top[2:0]));
      for (int k = 0; k < int'(top[2:0]); k++)
        if (!cause_mask[k] && known[k] == 1)
          fail($sformatf("storm: CAUSE_TOP names kind %0d while kind %0d is pending and unmasked", top[2:0], k));
    end else begin
      for (int k = 0; k < 7; k++)
        if (!cause_mask[k] && known[k] == 1)
          fail($sformatf("storm: CAUSE_TOP reports nothing while kind %0d is pending and unmasked", k));
    end
  endtask

  task automatic storm_check_log();
    logic [31:0] log;
    logic [31:0] log_set;
    real         read_time;
    real         last_clear;
    int          certain;
    int          possible;
    bit          match;
    real         first_certain;
    bit          spaced;
    reg_read(REG_ERRLOG, log);
    reg_read(REG_ERRLOG_SET, log_set);
    read_time = $realtime;
    last_clear = -1.0e9;
    foreach (log_clears[i])
      if (log_clears[i] > last_clear)
        last_clear = log_clears[i];
    if (last_clear > read_time - 12.0)
      return;
    certain = 0;
    possible = 0;
    match = 1'b0;
    spaced = 1'b0;
    first_certain = -1.0;
    foreach (event_log[i])
      if (event_log[i].kind <= 3'd1) begin
        real low;
        real high;
        low = clk_edge_time(int'(event_log[i].cycle)) - 6.0;
        high = clk_edge_time(int'(event_log[i].cycle)) + 160.0;
        if (low >= last_clear && high <= read_time - 12.0) begin
          if (certain > 0 && low > first_certain + 200.0)
            spaced = 1'b1;
          if (certain == 0)
            first_certain = low;
          certain++;
        end
        if (high >= last_clear - 2.0 && low <= read_time) begin
          possible++;
          if (log[26:24] == event_log[i].slice && log[18:16] == event_log[i].way && log_set[19:0] == event_log[i].set)
            match = 1'b1;
        end
      end
    if (certain > 0 && !log[31])
      fail("storm: ERRLOG is not valid after an uncorrectable event");
    if (possible == 0 && log[31])
      fail("storm: ERRLOG is valid with no uncorrectable event since it was cleared");
    if (log[31] && !match)
      fail($sformatf("storm: ERRLOG names slice %0d set %h way %0d, which had no uncorrectable event", log[26:24], log_set[19:0], log[18:16]));
    if (spaced && !log[30])
      fail("storm: ERRLOG overflow is not set after a second uncorrectable event");
    if (possible <= 1 && log[30])
      fail("storm: ERRLOG overflow is set after at most one uncorrectable event");
  endtask

  task automatic test_ras();
    logic [31:0] data;
    int          id;
    int          set;
    int          first_set;
    int          calibration;
    real         latency_ns;
    int          finals [17];
    int          pulses [17];
    int          storm_end;

    power_on();
    initialize(8'hFF, 0, 63, 8'h00);
    expect_cause(7'h00, "after reset");
    expect_register(REG_ERRLOG, 32'hFFFF_FFFF, 32'h0, "ERRLOG after reset");

    // priority: kinds 4, 3, 5 and 0 one after another
    retire_region(2, 10, 8'h80);
    wait_hclk(40);
    expect_cause(7'h10, "way retired");
    retire_region(2, 11, 8'hFF);
    directed_lookup(0, 2, 11 * 512 + 1, make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32())), '0, 23'(random32()), 1'b0, id);
    wait_outcome(0, id);
    wait_hclk(40);
    expect_cause(7'h18, "no way");
    begin
      logic [255:0] block;
      block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
      directed_lookup(1, 2, 12 * 512 + 1, block, way_flips(3, 7, -1), tag_of(block, 5), 1'b0, id);
      wait_outcome(1, id);
    end
    wait_hclk(40);
    expect_cause(7'h38, "corrected");
    failing_hit(0, 0, first_set);
    wait_idle(500);
    wait_hclk(40);
    expect_cause(7'h39, "uncorrectable");
    expect_register(REG_ERRLOG, 32'hC707_0000, 32'h8207_0000, "ERRLOG after the first uncorrectable event");
    expect_register(REG_ERRLOG_SET, 32'h000F_FFFF, 32'(first_set), "ERRLOG_SET");

    // kind 1 from the walker, which also overflows the log
    begin
      logic [255:0] block;
      block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32())) ^ way_flips(6, 2, 20);
      hbm_memory[set_key(5, 3)] = block;
      slice_write(5, SCRUB_INTERVAL, 32'd2);
      scrub_slice[5] = 1'b1;
      slice_write(5, CTRL, 32'h1);
      for (int tries = 0; tries < 20; tries++) begin
        slice_read(5, SCRUB_SET, data);
        if (data[19:0] > 20'd6)
          break;
      end
      slice_write(5, CTRL, 32'h0);
      scrub_slice[5] = 1'b0;
      wait_idle(500);
    end
    wait_hclk(40);
    expect_cause(7'h3B, "scrub uncorrectable");
    expect_register(REG_ERRLOG, 32'hC707_0000, 32'hC207_0000, "ERRLOG overflow");

    // mask in priority order
    set_mask(7'h01);
    expect_cause(7'h3B, "mask 01");
    set_mask(7'h03);
    expect_cause(7'h3B, "mask 03");
    set_mask(7'h0B);
    expect_cause(7'h3B, "mask 0B");
    set_mask(7'h3B);
    expect_cause(7'h3B, "every pending kind masked");
    set_mask(7'h00);
    reg_write(REG_CAUSE_MASK, 32'hFFFF_FF80);
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h0, "CAUSE_MASK bits above 6");

    // write-one-to-clear in priority order
    clear_cause(7'h00);
    reg_write(REG_CAUSE, 32'hFFFF_FF80);
    expect_cause(7'h3B, "writes of zero");
    clear_cause(7'h01);
    expect_cause(7'h3A, "cleared kind 0");
    clear_cause(7'h02);
    expect_cause(7'h38, "cleared kind 1");
    clear_cause(7'h08);
    expect_cause(7'h30, "cleared kind 3");
    clear_cause(7'h30);
    expect_cause(7'h00, "cleared all");

    // error log clear, then a fresh capture
    reg_write(REG_ERRLOG, 32'h4000_0000);
    expect_register(REG_ERRLOG, 32'hC000_0000, 32'hC000_0000, "ERRLOG after a write without bit 31");
    reg_write(REG_ERRLOG, 32'h8000_0000);
    expect_register(REG_ERRLOG, 32'hFFFF_FFFF, 32'h0, "ERRLOG after clearing");
    expect_register(REG_ERRLOG_SET, 32'hFFFF_FFFF, 32'h0, "ERRLOG_SET after clearing");
    failing_hit(1, 0, first_set);
    wait_idle(500);
    wait_hclk(40);
    expect_register(REG_ERRLOG, 32'hC707_0000, 32'h8207_0000, "ERRLOG after a fresh capture");
    expect_register(REG_ERRLOG_SET, 32'h000F_FFFF, 32'(first_set), "ERRLOG_SET after a fresh capture");
    clear_cause(7'h7F);
    reg_write(REG_ERRLOG, 32'h8000_0000);

    log_choice();

    // an event in the clearing cycle stays pending: the event's arrival is
    // swept across a W1C of its bit in half-cycle steps
    set_mask(7'h7E);
    trace_irq = 1'b1;
    calibration = int'(edge_count) + 150;
    failing_hit(0, calibration, set);
    wait_idle(500);
    wait_hclk(40);
    latency_ns = -1.0;
    for (int m = int'($floor((clk_edge_time(calibration) + 0.7) / 2.0)); m <= hclk_edge_now(); m++)
      if (latency_ns < 0.0 && irq_at.exists(m) && irq_at[m]) begin
        latency_ns = (2.0 * m - 0.7) - clk_edge_time(calibration);
      end
    if (latency_ns < 0.0)
      fail("ras_irq never rose after an uncorrectable event");
    $display("uncorrectable return to ras_irq: %0.1f ns", latency_ns);
    clear_cause(7'h7F);
    for (int point = 0; point < 17; point++) begin
      int  clear_edge;
      real clear_time;
      int  hold;
      clear_edge = hclk_edge_now() + 130;
      clear_time = 2.0 * clear_edge - 0.7;
      hold = int'($ceil((clear_time - latency_ns + real'(point - 8) * period_ns) / period_ns + 0.5));
      failing_hit(point % 2, hold, set);
      ahb_write_at(clear_edge, REG_CAUSE, 32'h1);
      wait_hclk(40);
      pulses[point] = 0;
      for (int m = clear_edge - 40; m <= clear_edge + 30; m++)
        if (irq_at.exists(m) && irq_at[m])
          pulses[point]++;
      reg_read(REG_CAUSE, data);
      finals[point] = int'(data[0]);
      clear_cause(7'h7F);
      wait_idle(500);
    end
    trace_irq = 1'b0;
    irq_at.delete();
    begin
      bit seen_zero;
      bit seen_one;
      seen_zero = 1'b0;
      seen_one = 1'b0;
      for (int point = 0; point < 17; point++) begin
        $display("clearing-cycle sweep %0d: CAUSE bit 0 %0d after %0d cycles of ras_irq", point, finals[point], pulses[point]);
        if (finals[point] == 0) begin
          seen_zero = 1'b1;
          if (seen_one)
            fail("clearing-cycle sweep: a later event was cleared while an earlier one survived");
          if (pulses[point] == 0)
            fail($sformatf("clearing-cycle sweep point %0d: the event was lost without ras_irq ever rising, so an event in the clearing cycle was cleared", point));
        end else begin
          seen_one = 1'b1;
        end
      end
      if (!seen_zero || !seen_one)
        fail("clearing-cycle sweep did not cross the clearing cycle");
    end

    // interrupt storm
    set_mask(7'h00);
    clear_cause(7'h7F);
    reg_write(REG_ERRLOG, 32'h8000_0000);
    log_clears.push_back($realtime);
    initialize(8'b0000_0011, 0, 511, 8'h00);
    retire_region(4, 7, 8'hFF);
    wait_hclk(60);
    clear_cause(7'h7F);
    event_log.delete();
    track_events = 1'b1;
    for (int s = 0; s < 2; s++) begin
      slice_write(s, SCRUB_INTERVAL, 32'd4);
      scrub_slice[s] = 1'b1;
      slice_write(s, CTRL, 32'h1);
    end
    set_injection(8'b0000_0011, 300, 15);
    set_injection(8'b0000_1000, 80, 20);
    for (int set_index = 0; set_index < 64; set_index++)
      preload(3, set_index, full_block(40));
    storm_end = int'(edge_count) + 3000;
    fork
      traffic(0, 8'b0000_1000, 0, 64, 3000, 80, 30, 2, 1'b0);
      begin
        while (int'(edge_count) < storm_end) begin
          wait_cycles(60);
          id = send_lookup(1, 4, 7 * 512 + random_below(512), 23'(random32()), 1'b0);
        end
      end
      begin
        while (int'(edge_count) < storm_end) begin
          case (random_below(7))
            0, 1: storm_check_cause();
            2: clear_cause(7'(random32()));
            3: set_mask(7'(random32()) & 7'(random32()));
            4: storm_check_log();
            5: begin
              reg_write(REG_ERRLOG, 32'h8000_0000);
              log_clears.push_back($realtime);
            end
            default: wait_hclk(random_below(8));
          endcase
        end
      end
    join
    for (int s = 0; s < 2; s++) begin
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
    end
    set_injection(8'hFF, 0, 0);
    wait_idle(2000);
    wait_hclk(100);
    set_mask(7'h00);

    // every pending cause is served in priority order, and none is invented
    storm_check_cause();
    storm_check_log();
    for (int round = 0; round < 8; round++) begin
      logic [31:0] top;
      reg_read(REG_CAUSE_TOP, top);
      reg_read(REG_CAUSE, data);
      if (!top[31]) begin
        if (data[6:0] != 0 || ras_irq)
          fail($sformatf("storm end: CAUSE %h and ras_irq %0d with no cause reported", data, ras_irq));
        break;
      end
      if (!ras_irq)
        fail("storm end: ras_irq is 0 with a cause pending");
      for (int k = 0; k < int'(top[2:0]); k++)
        if (data[k])
          fail($sformatf("storm end: CAUSE_TOP names kind %0d while kind %0d is pending", top[2:0], k));
      clear_cause(7'(1 << top[2:0]));
    end
    track_events = 1'b0;
    reg_write(REG_ERRLOG, 32'h8000_0000);
    $display("storm: %0d events, %0d cause bits checked, %0d too close to an event or clear to tell",
             event_log.size(), storm_certain, storm_unknown);
  endtask

  // RESET CASES

  // A read whose address phase is sampled at the next hclk edge, driven at once.
  task automatic ahb_read_now(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    ahb_htrans <= 2'b00;
    waits = 0;
    @(posedge hclk);
    while (!ahb_hreadyout && waits <= 64) begin
      waits++;
      @(posedge hclk);
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // Transfers with address phases at the first three hclk edges after hresetn
  // rises: the slave leaves reset at the third, so the two writes before it
  // complete OKAY with no effect and the read at the third is served.
  task automatic ahb_after_fabric_reset();
    logic [31:0] data;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_CAUSE_MASK;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(posedge hclk);
      if (!ahb_hreadyout || (edge_index == 2 && ahb_hresp))
        fail($sformatf("a transfer at edge %0d after hresetn was not completed OKAY at once", edge_index));
      ahb_hwdata <= 32'h7F;
      if (edge_index == 2) begin
        ahb_haddr <= REG_ID;
        ahb_hwrite <= 1'b0;
      end
    end
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("a transfer at edge 2 after hresetn was not completed OKAY at once");
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    if (ahb_hresp || ahb_hrdata[31:16] != 16'h5A7A || ahb_hrdata[7:0] != 8'd8)
      fail($sformatf("the first read served after hresetn returned ID %h with response %0d", ahb_hrdata, ahb_hresp));
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h0, "CAUSE_MASK after writes in the two edges after hresetn");
  endtask

  // SRAM CLEAR END
  // The top's core logic leaves reset at the third clk edge after rst_n
  // rises and a slice two edges later, so the slice clears its SRAMs at
  // edges 5 to 260 and STATUS[2] must read 1 at edge 260 and 0 at 261. Each
  // read follows its own reset, released at a set clk edge after an hclk
  // edge and started a set number of hclk edges later. The bridge then
  // samples STATUS at those two edges (found by sweeping the start).
  task automatic clear_status_after_reset(input int phase, input int waits, output bit running);
    logic [31:0] data;
    @(posedge clk);
    #(period_ns * 0.3);
    start_core_reset();
    repeat (20)
      @(posedge clk);
    @(posedge hclk);
    repeat (1 + phase)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (waits)
      @(posedge hclk);
    slice_read(0, STATUS, data);
    running = data[2];
  endtask

  task automatic clear_end();
    bit running;
    clear_status_after_reset(0, 125, running);
    if (!running)
      fail("STATUS[2] reads 0 at the 260th clk edge after rst_n rose, so the SRAM clear ended early");
    clear_status_after_reset(1, 126, running);
    if (running)
      fail("STATUS[2] reads 1 at the 261st clk edge after rst_n rose, so the SRAM clear ended late");
  endtask

  // Both ports send one line to a slice in the same cycle, the first lookup
  // of every slice after rst_n. The lookup taken first misses and the other
  // waits for its tag write and hits, so port 0 must see the miss. The pairs
  // go four cycles apart because a lookup still waiting at a port would let
  // the other port reach the next slice alone. A second tie follows at every
  // slice. Port 1's lookup was the last one taken there, so the turn is back
  // at port 0 and port 0 must see the miss again.
  task automatic first_tie_after_reset();
    int          ids [8][2];
    int          set;
    logic [22:0] tag;
    string       name;

    initialize(8'hFF, 700, 715, 8'h00);
    for (int round = 0; round < 2; round++) begin
      name = (round == 0) ? "first tie after rst_n" : "second tie after rst_n";
      for (int s = 0; s < 8; s++) begin
        set = 700 + 8 * round + s;
        preload(s, set, make_block(distinct_tags(), 8'b0111_1110, 8'h00, 7'(random32())));
        tag = choose_tag(s, set, 0);
        ids[s][0] = send_lookup(0, s, set, tag, 1'b0);
        ids[s][1] = send_lookup(1, s, set, tag, 1'b0);
        wait_cycles(4);
        if (!lookups[0][ids[s][0]].valid || !lookups[1][ids[s][1]].valid
            || lookups[0][ids[s][0]].accept_cycle != lookups[1][ids[s][1]].accept_cycle)
          fail($sformatf("%s: the two lookups of slice %0d were not accepted in the same cycle", name, s));
      end

      for (int s = 0; s < 8; s++) begin
        wait_outcome(0, ids[s][0]);
        wait_outcome(1, ids[s][1]);
        if (outcomes[0][ids[s][0]].hit || !outcomes[1][ids[s][1]].hit)
          fail($sformatf("%s: slice %0d answered port 0 with hit %0d and port 1 with hit %0d, so port 0 was not taken first",
                         name, s, outcomes[0][ids[s][0]].hit, outcomes[1][ids[s][1]].hit));
      end
      wait_idle(500);
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit          error;
    int          id;
    int          set;
    int          responses_before;
    int          hold;

    scan_round_due = 1'b1;
    power_on();
    if (scan_changes != 2)
      fail($sformatf("the shift round changed scan_en %0d times, expected 2", scan_changes));
    initialize(8'hFF, 0, 255, 8'h00);
    for (int s = 0; s < 8; s++)
      for (int set_index = 0; set_index < 64; set_index++)
        preload(s, set_index, full_block(50));
    retire_region(1, 5, 8'h01);
    wait_hclk(40);
    expect_register(REG_CAUSE, 32'h7F, 32'h10, "CAUSE before the core reset");

    // rst_n alone in mid-traffic
    fork
      traffic(0, 8'hFF, 0, 256, 2600, 70, 30, 4, 1'b0);
      traffic(1, 8'hFF, 0, 256, 2600, 70, 30, 4, 1'b0);
    join_none
    wait_cycles(400);
    fork
      core_reset(300);
      begin
        wait_hclk(8);
        expect_ahb_error(1'b0, slice_address(2, STATUS), 3'd2);
        expect_ahb_error(1'b1, slice_address(2, SCRUB_INTERVAL), 3'd2);
        expect_register(REG_ID, 32'hFFFF_00FF, 32'h5A7A_0008, "ID during rst_n");
        expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS during rst_n");
        expect_register(REG_CAUSE, 32'h7F, 32'h10, "CAUSE during rst_n");
      end
    join
    // the first hclk cycle after the reset ends
    ahb_read_now(REG_ID, data, error);
    if (error || data[31:16] != 16'h5A7A)
      fail($sformatf("the first access after rst_n read ID %h with response %0d", data, error));
    responses_before = responses[0] + responses[1];
    wait_core_out_of_reset();
    expect_slice_register(3, SCRUB_INTERVAL, 32'hFFFF, 32'd64);
    begin
      int tries;
      data = 32'h4;
      for (tries = 0; tries < 40 && data[2]; tries++)
        slice_read(1, STATUS, data);
    end
    expect_region_ways(1, 5, 8'h00);
    wait_cycles(300);
    if (responses[0] + responses[1] != responses_before)
      fail("a lookup was answered after rst_n before the tags were initialized");

    // power-up contents and lost FILLs: lookups wait for INIT, and after it
    // no lookup hits a line that was never fetched
    initialize(8'hFF, 0, 255, 8'h00);
    for (int i = 0; i < 6; i++)
      id = send_lookup(i % 2, 6, 1600 + i, 23'(random32()), 1'b0);
    wait_cycles(600);

    // hresetn alone in mid-traffic, with an event during the reset
    slice_write(3, SCRUB_INTERVAL, 32'd100);
    slice_write(3, CTRL, 32'h1);
    scrub_slice[3] = 1'b1;
    set_mask(7'h20);
    reg_write(REG_ERRLOG, 32'h8000_0000);
    hold = int'(edge_count) + 120;
    failing_hit(0, hold, set);
    wait_cycles(50);
    fabric_reset(60);
    ahb_after_fabric_reset();
    cause_mask = 7'h00;
    wait_hclk(40);
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h0, "CAUSE_MASK after hresetn");
    expect_register(REG_CAUSE, 32'h7F, 32'h11, "CAUSE after an event during hresetn");
    reg_read(REG_ERRLOG, data);
    if (data[31]) begin
      logic [31:0] log_set;
      reg_read(REG_ERRLOG_SET, log_set);
      if (data[26:24] != 3'd2 || data[18:16] != 3'd7 || log_set[19:0] != 20'(set))
        fail($sformatf("ERRLOG %h set %h after hresetn names no event of the reset", data, log_set));
    end
    expect_slice_register(3, SCRUB_INTERVAL, 32'hFFFF, 32'd100);
    expect_slice_register(3, CTRL, 32'h1, 32'h1);
    while (traffic_running > 0)
      @(posedge clk);
    slice_write(3, CTRL, 32'h0);
    scrub_slice[3] = 1'b0;
    wait_idle(3000);

    clear_end();
    first_tie_after_reset();
  endtask

  // REGISTER CASES

  task automatic ahb_idle_transfers();
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b00;
    ahb_haddr <= REG_CAUSE_MASK;
    ahb_hwrite <= 1'b1;
    repeat (2) begin
      @(posedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("an IDLE transfer did not complete OKAY without a wait state");
    end
    ahb_htrans <= 2'b01;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("a BUSY transfer did not complete OKAY without a wait state");
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h0, "CAUSE_MASK after IDLE and BUSY writes");
  endtask

  // A write and a read back to back: the read's address phase, with
  // ahb_hwrite low, overlaps the write's data phase.
  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    ahb_hwdata <= wdata;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    rdata = ahb_hrdata;
  endtask

  // A write whose data phase sees the slave deselected and ahb_hwrite low.
  task automatic ahb_write_deselected(input logic [11:0] address, input logic [31:0] wdata);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 12'h0;
    ahb_hwdata <= wdata;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
  endtask

  // With clk stopped, a slice access is never answered and ends with ERROR.
  // The next access waits until the core side has finished the abandoned one
  // and must still reach the register it names. clk stays stopped for an odd
  // number of cycles, which moves the clk cycle in which every later slice
  // access is sampled, so the idle counters must read as before.
  task automatic access_after_abort();
    logic [31:0] counts_before [8][3];
    logic [31:0] data;
    bit          error;
    int          skipped;
    real         start;
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 3; r++)
        slice_read(s, CORRECTED_COUNT + r, counts_before[s][r]);
    skipped = clk_skipped;
    clk_stopped = 1'b1;
    start = $realtime;
    ahb_transfer(1'b0, slice_address(3, STATUS), 32'h0, 3'd2, data, error);
    if (!error || $realtime - start < 100.0)
      fail($sformatf("a slice access with clk stopped completed %s after %0.1f ns, expected ERROR after 60 waiting cycles",
                     error ? "with ERROR" : "OKAY", $realtime - start));
    wait ((clk_skipped - skipped) % 2 == 1);
    clk_stopped = 1'b0;
    slice_write(2, SCRUB_INTERVAL, 32'd77);
    $display("slice access after a watchdog abort: %0d wait states, clk stopped for %0d cycles", ahb_last_waits, clk_skipped - skipped);
    expect_slice_register(2, SCRUB_INTERVAL, 32'hFFFF_FFFF, 32'd77);
    slice_write(2, SCRUB_INTERVAL, 32'd64);
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 3; r++)
        expect_slice_register(s, CORRECTED_COUNT + r, 32'hFFFF_FFFF, counts_before[s][r]);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] live;
    int          id;
    int          tries;

    power_on();

    // top registers
    reg_read(REG_ID, data);
    if (data[31:16] != 16'h5A7A || data[7:0] != 8'd8 || (data[15:8] != 8'd1 && data[15:8] != 8'd2))
      fail($sformatf("ID reads %h", data));
    revision = int'(data[15:8]);
    expect_register(REG_CAUSE, 32'hFFFF_FFFF, 32'h0, "CAUSE at reset");
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h0, "CAUSE_MASK at reset");
    expect_register(REG_CAUSE_TOP, 32'hFFFF_FFFF, 32'h0, "CAUSE_TOP at reset");
    expect_register(REG_ERRLOG, 32'hFFFF_FFFF, 32'h0, "ERRLOG at reset");
    expect_register(REG_ERRLOG_SET, 32'hFFFF_FFFF, 32'h0, "ERRLOG_SET at reset");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS");
    reg_write(REG_CAUSE_MASK, 32'hFFFF_FFFF);
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h7F, "CAUSE_MASK");
    reg_write(REG_CAUSE_MASK, 32'h0);
    if (ras_irq)
      fail("ras_irq is 1 with nothing pending");
    begin
      bit          error;
      logic [31:0] unused;
      ahb_transfer(1'b1, REG_ID, 32'h0, 3'd2, unused, error);
      ahb_transfer(1'b1, REG_CAUSE_TOP, 32'hFFFF_FFFF, 3'd2, unused, error);
      ahb_transfer(1'b1, REG_STATUS, 32'h0, 3'd2, unused, error);
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, data, "ID after a write");
    expect_register(REG_CAUSE_TOP, 32'hFFFF_FFFF, 32'h0, "CAUSE_TOP after a write");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after a write");

    // transfers that complete with ERROR
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h001;
        1: address = 12'h002;
        2: address = 12'h003;
        3: address = 12'h406;
        4: address = 12'h01C;
        5: address = 12'h020;
        6: address = 12'h100;
        7: address = 12'h3FC;
        8: address = 12'h600;
        9: address = 12'h7FC;
        10: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      expect_ahb_error(1'b0, address, 3'd2);
      expect_ahb_error(1'b1, address, 3'd2);
    end
    expect_ahb_error(1'b1, REG_CAUSE_MASK, 3'd0);
    expect_ahb_error(1'b1, REG_CAUSE_MASK, 3'd1);
    expect_ahb_error(1'b1, REG_CAUSE_MASK, 3'd3);
    expect_ahb_error(1'b0, REG_ID, 3'd1);
    expect_ahb_error(1'b1, slice_address(1, SCRUB_INTERVAL), 3'd0);
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h0, "CAUSE_MASK after refused writes");
    expect_slice_register(1, SCRUB_INTERVAL, 32'hFFFF_FFFF, 32'd64);
    ahb_idle_transfers();

    // pipelined and deselected data phases
    ahb_write_then_read(REG_CAUSE_MASK, 32'h2A, data);
    if (data != 32'h2A)
      fail($sformatf("a read right behind a write of CAUSE_MASK returned %h, expected 0000002a", data));
    ahb_write_deselected(REG_CAUSE_MASK, 32'h15);
    expect_register(REG_CAUSE_MASK, 32'hFFFF_FFFF, 32'h15, "CAUSE_MASK written with the slave deselected in the data phase");
    ahb_write_deselected(slice_address(2, SCRUB_INTERVAL), 32'd77);
    expect_slice_register(2, SCRUB_INTERVAL, 32'hFFFF_FFFF, 32'd77);
    ahb_write_then_read(slice_address(2, SCRUB_INTERVAL), 32'd64, data);
    if (data != 32'd64)
      fail($sformatf("a read right behind a write of a slice register returned %h, expected 00000040", data));
    reg_write(REG_CAUSE_MASK, 32'h0);

    // slice registers at reset
    for (int s = 0; s < 8; s++) begin
      data = 32'h4;
      for (tries = 0; tries < 40 && data[2]; tries++)
        slice_read(s, STATUS, data);
      expect_slice_register(s, STATUS, 32'hFFFF_FFFF, 32'h0);
      expect_slice_register(s, CTRL, 32'hFFFF_FFFF, 32'h0);
      expect_slice_register(s, INIT_FIRST, 32'hFFFF_FFFF, 32'h0);
      expect_slice_register(s, INIT_LAST, 32'hFFFF_FFFF, 32'hF_FFFF);
      expect_slice_register(s, SCRUB_INTERVAL, 32'hFFFF_FFFF, 32'd64);
      expect_slice_register(s, SCRUB_SET, 32'hFFFF_FFFF, 32'h0);
      for (int r = CORRECTED_COUNT; r <= 15; r++)
        expect_slice_register(s, r, 32'hFFFF_FFFF, 32'h0);
    end

    // field widths
    for (int s = 0; s < 8; s += 7) begin
      slice_write(s, INIT_FIRST, 32'hFFFF_FFFF);
      expect_slice_register(s, INIT_FIRST, 32'hFFFF_FFFF, 32'hF_FFFF);
      slice_write(s, INIT_LAST, 32'h1234_5678);
      expect_slice_register(s, INIT_LAST, 32'hFFFF_FFFF, 32'h4_5678);
      slice_write(s, SCRUB_INTERVAL, 32'h0);
      expect_slice_register(s, SCRUB_INTERVAL, 32'hFFFF_FFFF, 32'h1);
      slice_write(s, SCRUB_INTERVAL, 32'h1234_5678);
      expect_slice_register(s, SCRUB_INTERVAL, 32'hFFFF_FFFF, 32'h5678);
      slice_write(s, SCRUB_INTERVAL, 32'd64);
      slice_write(s, REGION_SELECT, 32'hFFFF_FFFF);
      expect_slice_register(s, REGION_SELECT, 32'hFFFF_FFFF, 32'h7FF);
      expect_slice_register(s, REGION_WAYS, 32'hFFFF_FFFF, 32'h0);
      slice_write(s, REGION_SELECT, 32'h0);
      slice_write(s, RETIRE_THRESHOLD, 32'hFFFF_FFFF);
      expect_slice_register(s, RETIRE_THRESHOLD, 32'hFFFF_FFFF, (revision == 1) ? 32'h0 : 32'h3);
      slice_write(s, RETIRE_THRESHOLD, 32'h0);
      slice_write(s, 13, 32'hFFFF_FFFF);
      expect_slice_register(s, 13, 32'hFFFF_FFFF, 32'h0);
      slice_write(s, CTRL, 32'hFFFF_FFFD);
      expect_slice_register(s, CTRL, 32'hFFFF_FFFF, 32'h1);
      slice_write(s, CTRL, 32'h0);
      expect_slice_register(s, CTRL, 32'hFFFF_FFFF, 32'h0);
    end

    access_after_abort();

    // initialization, and a start while one runs is ignored
    initialize(8'b0000_0010, 0, 31, 8'h00);
    init_first[0] = 0;
    init_last[0] = 511;
    init_count[0] = 0;
    slice_write(0, INIT_FIRST, 32'h0);
    slice_write(0, INIT_LAST, 32'd511);
    init_active[0] = 1'b1;
    slice_write(0, CTRL, 32'h2);
    expect_slice_register(0, STATUS, 32'h3, 32'h2);
    expect_slice_register(0, CTRL, 32'h2, 32'h0);
    slice_write(0, CTRL, 32'h2);
    while (init_active[0])
      @(posedge clk);
    expect_slice_register(0, STATUS, 32'h3F07, 32'h1);
    initialize(8'b1111_1100, 0, 127, 8'h00);

    // live entries
    for (int set_index = 0; set_index < 24; set_index++)
      id = send_lookup(set_index % 2, 1, set_index, 23'(random32()), 1'b1);
    wait_cycles(30);
    slice_read(1, STATUS, live);
    if (live[13:8] == 0 || live[13:8] > 48)
      fail($sformatf("slice 1 reports %0d live entries with 24 lookups in flight", live[13:8]));
    wait_idle(1000);
    expect_slice_register(1, STATUS, 32'h3F07, 32'h1);

    // the walker advances at its interval
    slice_write(4, SCRUB_INTERVAL, 32'd10);
    slice_write(4, CTRL, 32'h1);
    scrub_slice[4] = 1'b1;
    slice_read(4, SCRUB_SET, data);
    wait_cycles(300);
    slice_read(4, SCRUB_SET, live);
    if (live[19:0] <= data[19:0] || live[19:0] > data[19:0] + 40)
      fail($sformatf("SCRUB_SET moved from %h to %h in 300 cycles at an interval of 10", data[19:0], live[19:0]));
    slice_write(4, CTRL, 32'h0);
    scrub_slice[4] = 1'b0;

    // correctable counts per way
    for (int set_index = 0; set_index < 64; set_index++) begin
      logic [255:0] block;
      block = full_block(30);
      preload(6, set_index, block);
      hbm_memory[set_key(6, set_index)] = block ^ way_flips(3, set_index % 26, -1) ^ ((set_index == 10) ? way_flips(5, 2, -1) : '0);
    end
    slice_write(6, SCRUB_INTERVAL, 32'd8);
    slice_write(6, CTRL, 32'h1);
    scrub_slice[6] = 1'b1;
    data = '0;
    for (tries = 0; tries < 100 && data[19:0] < 20'd64; tries++) begin
      wait_cycles(50);
      slice_read(6, SCRUB_SET, data);
    end
    slice_write(6, CTRL, 32'h0);
    scrub_slice[6] = 1'b0;
    wait_idle(500);
    slice_write(6, REGION_SELECT, 32'h0);
    expect_slice_register(6, REGION_COUNTS, 32'hFFFF_FFFF, 32'h0000_04C0);

    // lookups of sets that were never initialized decode power-up contents
    for (int i = 0; i < 6; i++)
      id = send_lookup(i % 2, 5, 200 * 512 + 7 * i, 23'(random32()), i % 3 == 0);
    wait_idle(1000);
    slice_write(5, REGION_SELECT, 32'd200);
    expect_slice_register(5, REGION_WAYS, 32'hFF, {24'd0, retired_of(5, 200)});

    // a range that wraps past 0xFFFFF
    initialize(8'hFF, 20'hFFFF8, 20'h00007, 8'h00);
    check_counts(8'hFF);
  endtask

  // CORNER CASES

  // The walker at an interval of 1 keeps two reads in flight, so the count
  // updates of neighbouring sets arrive back to back. Sets 0 to 15 correct
  // way (set mod 8), so every count ends at 2, below saturation, and a lost
  // update shows.
  task automatic scrub_counts_every_slice();
    logic [31:0] data;
    logic [7:0]  behind;
    for (int s = 0; s < 8; s++)
      for (int set_index = 0; set_index < 64; set_index++) begin
        logic [255:0] block;
        block = full_block(30);
        preload(s, set_index, block);
        if (set_index < 16)
          hbm_memory[set_key(s, set_index)] = block ^ way_flips(set_index % 8, (3 * set_index) % 26, -1);
      end
    for (int s = 0; s < 8; s++) begin
      slice_write(s, SCRUB_INTERVAL, 32'd1);
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
      expect_slice_register(s, CTRL, 32'hFFFF_FFFF, 32'h1);
    end
    behind = 8'hFF;
    for (int tries = 0; tries < 40 && behind != 0; tries++) begin
      wait_cycles(150);
      for (int s = 0; s < 8; s++)
        if (behind[s]) begin
          slice_read(s, SCRUB_SET, data);
          if (data[19:0] >= 20'd90)
            behind[s] = 1'b0;
        end
    end
    if (behind != 0)
      fail($sformatf("the walkers of slices %b stopped short of set 90 at an interval of 1", behind));
    for (int s = 0; s < 8; s++) begin
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
    end
    wait_idle(1000);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, REGION_SELECT, 32'h0);
      expect_slice_register(s, REGION_COUNTS, 32'hFFFF_FFFF, 32'h0000_AAAA);
    end
    check_counts(8'hFF);
  endtask

  // The walkers go on from the count case past set 767 with a tag latency of
  // one cycle. Sets 512 to 767 each hold one flipped bit, every bit of every
  // way once, so each decoder corrects every position. The sets around them
  // up to 1023 are clean, for the cases that follow.
  task automatic scrub_decode_sweep();
    logic [31:0] data;
    logic [7:0]  behind;
    for (int s = 0; s < 8; s++) begin
      for (int set_index = 64; set_index < 1024; set_index++)
        if (set_index < 512 || set_index >= 768)
          preload(s, set_index, full_block(30));
      for (int set_index = 512; set_index < 768; set_index++) begin
        logic [255:0] block;
        block = full_block(30);
        preload(s, set_index, block);
        hbm_memory[set_key(s, set_index)] = block ^ way_flips((set_index - 512) / 32, (set_index - 512) % 32, -1);
      end
    end
    set_latency(1, 1);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
    end
    behind = 8'hFF;
    for (int tries = 0; tries < 40 && behind != 0; tries++) begin
      wait_cycles(400);
      for (int s = 0; s < 8; s++)
        if (behind[s]) begin
          slice_read(s, SCRUB_SET, data);
          if (data[19:0] >= 20'd768)
            behind[s] = 1'b0;
        end
    end
    if (behind != 0)
      fail($sformatf("the walkers of slices %b stopped short of set 768 at an interval of 1", behind));
    for (int s = 0; s < 8; s++) begin
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
    end
    wait_idle(1000);
    set_latency(60, 60);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, REGION_SELECT, 32'h1);
      expect_slice_register(s, REGION_COUNTS, 32'hFFFF_FFFF, 32'h0000_FFFF);
      slice_write(s, REGION_SELECT, 32'h0);
      expect_slice_register(s, REGION_COUNTS, 32'hFFFF_FFFF, 32'h0000_AAAA);
    end
    check_counts(8'hFF);
  endtask

  task automatic clear_events();
    clear_cause(7'h7F);
    reg_write(REG_ERRLOG, 32'h8000_0000);
  endtask

  task automatic expect_log(input int slice, input int set, input int way, input string name);
    expect_register(REG_ERRLOG, 32'hC707_0000, {2'b10, 3'd0, 3'(slice), 5'd0, 3'(way), 16'd0}, {name, ": ERRLOG"});
    expect_register(REG_ERRLOG_SET, 32'hFFFF_FFFF, 32'(set), {name, ": ERRLOG_SET"});
  endtask

  // Each kind that a slice can raise on its own, one at a time.
  task automatic events_of_slice(input int slice);
    logic [255:0] block;
    logic [31:0]  data;
    int           id;
    int           set;
    int           way;
    int           first;
    int           stall_end;
    string        name;

    // kind 4 from a register write
    clear_events();
    retire_region(slice, 61, 8'h02);
    wait_hclk(40);
    expect_cause(7'h10, $sformatf("slice %0d REGION_WAYS write", slice));
    clear_cause(7'h7F);

    // kind 5
    way = (slice + 5) % 8;
    block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
    directed_lookup(slice % 2, slice, 63 * 512 + 4, block, way_flips(way, 9, -1), tag_of(block, way), 1'b0, id);
    expect_outcome(slice % 2, id, 1'b1, way, STATUS_CORRECTED);
    wait_outcome(slice % 2, id);
    wait_hclk(40);
    expect_cause(7'h20, $sformatf("slice %0d corrected way", slice));
    clear_cause(7'h7F);

    // kinds 0 and 4, with the failing way in the log
    way = (3 * slice + 1) % 8;
    set = 60 * 512 + 8 + slice;
    block = make_block(distinct_tags(), 8'hFF, 8'h00, 7'(random32()));
    directed_lookup(1 - slice % 2, slice, set, block, way_flips(way, 3, 14), tag_of(block, (way + 1) % 8), 1'b0, id);
    expect_outcome(1 - slice % 2, id, 1'b1, (way + 1) % 8, STATUS_OK);
    wait_outcome(1 - slice % 2, id);
    wait_hclk(40);
    name = $sformatf("slice %0d uncorrectable way %0d", slice, way);
    expect_cause(7'h11, name);
    expect_log(slice, set, way, name);
    expect_region_ways(slice, 60, 8'(1 << way));
    clear_events();

    // kind 3 alone: a dirty copy in a retired way is written back while the
    // backing memory stalls, and the NO_WAY response waits for it
    retire_region(slice, 62, 8'hFF);
    wait_hclk(40);
    clear_cause(7'h7F);
    block = make_block(distinct_tags(), 8'hFF, 8'hFF, 7'(random32()));
    way = 7 - slice;
    bm_stall_from = int'(edge_count);
    bm_stall_to = int'(edge_count) + 200;
    stall_end = bm_stall_to;
    directed_lookup(slice % 2, slice, 62 * 512 + 5, block, '0, tag_of(block, way), 1'b1, id);
    expect_outcome(slice % 2, id, 1'b0, 0, STATUS_NO_WAY);
    wait_outcome(slice % 2, id);
    if (int'(outcomes[slice % 2][id].response_cycle) <= stall_end)
      fail($sformatf("slice %0d: the NO_WAY response left before its WRITEBACK was accepted", slice));
    wait_idle(500);
    wait_hclk(40);
    expect_cause(7'h08, $sformatf("slice %0d no way", slice));
    clear_cause(7'h7F);

    // kinds 1 and 4 from the walker
    slice_read(slice, SCRUB_SET, data);
    first = int'(data[19:0]);
    way = (slice + 2) % 8;
    set = first + 3;
    hbm_memory[set_key(slice, set)] = hbm_block(slice, set) ^ way_flips(way, 2, 20);
    slice_write(slice, SCRUB_INTERVAL, 32'd2);
    scrub_slice[slice] = 1'b1;
    slice_write(slice, CTRL, 32'h1);
    for (int tries = 0; tries < 20; tries++) begin
      slice_read(slice, SCRUB_SET, data);
      if (int'(data[19:0]) > first + 6)
        break;
    end
    slice_write(slice, CTRL, 32'h0);
    scrub_slice[slice] = 1'b0;
    wait_idle(500);
    wait_hclk(40);
    name = $sformatf("slice %0d scrub uncorrectable way %0d", slice, way);
    expect_cause(7'h12, name);
    expect_log(slice, set, way, name);
    clear_events();
  endtask

  // A REGION_WAYS write overtakes lookups of its region whose reads are held
  // in the controller, while reads of another region keep returning.
  task automatic retirement_over_reads(input int slice, input int region);
    logic [255:0] block;
    int           ids [$];
    int           id;
    int           return_cycle;
    block = make_block(distinct_tags(), 8'b1101_1111, 8'h00, 7'(random32()));
    return_cycle = int'(edge_count) + 400;
    for (int i = 0; i < 8; i++) begin
      preload(slice, region * 512 + i, block);
      hold_until[set_key(slice, region * 512 + i)] = return_cycle + 3 * i;
      ids.push_back(send_lookup(i % 2, slice, region * 512 + i, 23'(random32()), 1'b0));
    end
    for (int set_index = 0; set_index < 64; set_index++)
      preload(slice, (region + 1) * 512 + set_index, full_block(30));
    fork
      traffic(0, 8'(1 << slice), (region + 1) * 512, 64, 500, 50, 30, 2, 1'b1);
      traffic(1, 8'(1 << slice), (region + 1) * 512, 64, 500, 50, 30, 2, 1'b1);
      begin
        wait_cycles(100);
        retire_region(slice, region, 8'h20);
      end
    join
    wait_idle(2000);
    for (int i = 0; i < 8; i++) begin
      hold_until.delete(set_key(slice, region * 512 + i));
      if (outcomes[i % 2][ids[i]].way == 3'd5)
        fail($sformatf("slice %0d: a lookup held across the retirement of way 5 allocated way 5", slice));
    end
    expect_region_ways(slice, region, 8'h20);
  endtask

  // A REGION_WAYS write to the region being initialized. The initialization
  // reads are not read again, so every set ends in exactly one zero write.
  task automatic retirement_during_initialization(input int slice);
    int region;
    region = 0;
    fork
      initialize(8'(1 << slice), 0, 2047, 8'h00);
      begin
        int reads_before;
        reads_before = reads_accepted[slice];
        while (!init_active[slice] || reads_accepted[slice] < reads_before + 40)
          @(posedge clk);
        region = last_read_set[slice] >> 9;
        retire_region(slice, region, 8'h10);
      end
    join
    expect_region_ways(slice, region, retired_of(slice, region));
    if (!retired_of(slice, region)[4])
      fail($sformatf("slice %0d: way 4 of region %0d is not retired after its REGION_WAYS write", slice, region));
  endtask

  // A reset whose first edge meets a tag write must not let the write out.
  // The reset is swept over the cycles around the write.
  task automatic reset_at_tag_write(input logic [7:0] slices);
    int id;
    int lag;
    int hold;
    int first;
    first = 0;
    while (!slices[first])
      first++;
    hold = int'(edge_count) + 100;
    for (int s = 0; s < 8; s++)
      if (slices[s]) begin
        hold_until[set_key(s, 1)] = hold;
        id = send_lookup(s % 2, s, 1, 23'(random32()), 1'b1);
      end
    wait_idle(500);
    lag = last_write_edge[first] - hold;
    for (int offset = -2; offset <= 2; offset++) begin
      hold = int'(edge_count) + 100;
      for (int s = 0; s < 8; s++)
        if (slices[s]) begin
          hold_until[set_key(s, 2)] = hold;
          id = send_lookup(s % 2, s, 2, 23'(random32()), 1'b1);
        end
      while (int'(edge_count) < hold + lag + offset - 2)
        @(posedge clk);
      core_reset(4);
      wait_core_out_of_reset();
      initialize(slices, 0, 15, 8'h00);
    end
  endtask

  // COUNT HALVING ON REGION ENTRY
  // After a core reset, slice r walks from set 0 into region r (r = 1 to 3)
  // at an interval of 4 with a tag latency of 3, over empty blocks. Way r of
  // set r*512+1 holds one flipped bit, and the read of set r*512 returns 30
  // cycles late, after that of r*512+1. The walker halves the region's counts
  // as it enters the region, before that correction, so way r counts 1.
  task automatic scrub_halving();
    logic [31:0] data;
    logic [7:0]  behind;
    core_reset(20);
    wait_core_out_of_reset();
    initialize(8'b0000_1110, 0, 0, 8'h00);
    blank_memory = 1'b1;
    set_latency(3, 3);
    set_injection(8'b0000_1110, 0, 0);
    for (int s = 1; s < 4; s++) begin
      logic [255:0] block;
      for (int set = 1; set < s * 512 + 600; set++) begin
        hbm_memory.delete(set_key(s, set));
        inject_once.delete(set_key(s, set));
        hold_until.delete(set_key(s, set));
      end
      block = full_block(30);
      preload(s, s * 512 + 1, block);
      hbm_memory[set_key(s, s * 512 + 1)] = block ^ way_flips(s, 7, -1);
      return_delay[set_key(s, s * 512)] = 30;
      corrected_blocks[s] = 0;
      uncorrectable_reported[s] = 0;
      slice_write(s, SCRUB_INTERVAL, 32'd4);
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
    end
    behind = 8'b0000_1110;
    for (int tries = 0; tries < 40 && behind != 0; tries++) begin
      wait_cycles(300);
      for (int s = 1; s < 4; s++)
        if (behind[s]) begin
          slice_read(s, SCRUB_SET, data);
          if (data[19:0] >= 20'(s * 512 + 16)) begin
            slice_write(s, CTRL, 32'h0);
            scrub_slice[s] = 1'b0;
            behind[s] = 1'b0;
          end
        end
    end
    if (behind != 0)
      fail($sformatf("count halving: the walkers of slices %b stopped short of their region", behind));
    wait_idle(1000);
    set_latency(60, 60);
    blank_memory = 1'b0;
    for (int s = 1; s < 4; s++) begin
      int first;
      int second;
      first = set_key(s, s * 512);
      second = set_key(s, s * 512 + 1);
      if (!set_transactions.exists(first) || !set_transactions.exists(second))
        fail($sformatf("count halving: slice %0d never read sets %h and %h", s, s * 512, s * 512 + 1));
      else if (transactions[set_transactions[first][0]].return_cycle <= transactions[set_transactions[second][0]].return_cycle)
        fail($sformatf("count halving: the read of set %h did not return after that of set %h", s * 512, s * 512 + 1));
      slice_write(s, REGION_SELECT, 32'(s));
      expect_slice_register(s, REGION_COUNTS, 32'hFFFF, 32'h1 << (2 * s));
    end
    check_counts(8'b0000_1110);
  endtask

  task automatic test_corners();
    int drops;

    power_on();
    initialize(8'hFF, 0, 255, 8'h00);
    scrub_counts_every_slice();
    scrub_decode_sweep();
    clear_events();
    for (int s = 0; s < 8; s++)
      events_of_slice(s);
    retirement_over_reads(0, 20);
    retirement_over_reads(5, 20);
    retirement_burst(0, 100, 24, 1, 1, drops);
    retirement_burst(0, 130, 16, 5, 2, drops);
    retirement_burst(0, 150, 12, 7, 4, drops);
    retirement_burst(0, 170, 8, 1, 1, drops);
    retirement_during_initialization(0);
    reset_at_tag_write(8'b0100_0001);
    scrub_halving();
  endtask

  // FULL SCRUB PASS
  // Outside the regular runs: each walker reads all 1,048,576 sets at an
  // interval of 1 with a tag latency of one cycle, and raises kind 6 when it
  // wraps. The starts are spread so that each wrap is seen alone in CAUSE.

  task automatic test_scrub_pass();
    logic [31:0] data;
    int          stagger;
    int          start [8];
    int          pass_cycles;
    if (!$value$plusargs("stagger=%d", stagger))
      stagger = 20000;
    timeout_cycles = 100_000_000;
    power_on();
    initialize(8'hFF, 0, 15, 8'h00);
    blank_memory = 1'b1;
    keep_releases = 1'b0;
    set_latency(1, 1);
    clear_cause(7'h7F);
    for (int s = 0; s < 8; s++)
      slice_write(s, SCRUB_INTERVAL, 32'd1);
    for (int s = 0; s < 8; s++) begin
      start[s] = int'(edge_count);
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
      wait_cycles(stagger);
    end
    for (int s = 0; s < 8; s++) begin
      logic [31:0] last;
      slice_read(s, SCRUB_SET, data);
      do begin
        last = data;
        wait_cycles((last[19:0] < 20'hF8000) ? 20000 : 200);
        slice_read(s, SCRUB_SET, data);
        if (data[19:0] >= last[19:0])
          expect_register(REG_CAUSE, 32'h40, 32'h00, $sformatf("CAUSE bit 6 before slice %0d wraps", s));
      end while (data[19:0] >= last[19:0]);
      pass_cycles = int'(edge_count) - start[s];
      wait_hclk(40);
      expect_register(REG_CAUSE, 32'h7F, 32'h40, $sformatf("CAUSE after slice %0d wrapped", s));
      $display("slice %0d: scrub pass ended within %0d cycles, SCRUB_SET %h after the wrap", s, pass_cycles, data[19:0]);
      clear_cause(7'h40);
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
    end
    wait_idle(1000);
  endtask

  // SCRUB PASS END
  // A pass takes over a million reads, so this run starts each walker eight
  // sets before the end of its pass: with WALKER_PRESET defined, the bench
  // writes the walker's set register inside the slice while scrub is off.
  // That reaches inside the design, so the run stays out of the regular runs
  // and the define out of their build.

`ifdef WALKER_PRESET
  task automatic preset_walker(input int slice, input logic [19:0] set);
    @(negedge clk);
    case (slice)
      0: dut.u_slice0.u_walker.scrub_set = set;
      1: dut.u_slice1.u_walker.scrub_set = set;
      2: dut.u_slice2.u_walker.scrub_set = set;
      3: dut.u_slice3.u_walker.scrub_set = set;
      4: dut.u_slice4.u_walker.scrub_set = set;
      5: dut.u_slice5.u_walker.scrub_set = set;
      6: dut.u_slice6.u_walker.scrub_set = set;
      default: dut.u_slice7.u_walker.scrub_set = set;
    endcase
  endtask
`else
  task automatic preset_walker(input int slice, input logic [19:0] set);
    fail("+test=scrub_wrap needs a build with WALKER_PRESET defined");
  endtask
`endif

  // Each walker passes 0xFFFFF alone. Kind 6 must be pending after the wrap
  // and not before, and alone in CAUSE, CAUSE_TOP and ras_irq. Region 0 was
  // scrubbed once with two corrections of each way, so the new pass halves
  // its counts from 2 to 1 when it enters the region at set 0.
  task automatic test_scrub_wrap();
    logic [31:0] data;
    logic [7:0]  behind;
    power_on();
    initialize(8'hFF, 20'hFFFF0, 20'h000FF, 8'h00);
    for (int s = 0; s < 8; s++)
      for (int set_index = 0; set_index < 16; set_index++) begin
        logic [255:0] block;
        block = full_block(30);
        preload(s, set_index, block);
        hbm_memory[set_key(s, set_index)] = block ^ way_flips(set_index % 8, (5 * set_index) % 26, -1);
      end

    // first pass over sets 0 to 15
    set_latency(1, 1);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, SCRUB_INTERVAL, 32'd1);
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
    end
    behind = 8'hFF;
    for (int tries = 0; tries < 40 && behind != 0; tries++) begin
      wait_cycles(100);
      for (int s = 0; s < 8; s++)
        if (behind[s]) begin
          slice_read(s, SCRUB_SET, data);
          if (data[19:0] >= 20'd20)
            behind[s] = 1'b0;
        end
    end
    if (behind != 0)
      fail($sformatf("the walkers of slices %b stopped short of set 20", behind));
    for (int s = 0; s < 8; s++) begin
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
    end
    wait_idle(1000);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, REGION_SELECT, 32'h0);
      expect_slice_register(s, REGION_COUNTS, 32'hFFFF_FFFF, 32'h0000_AAAA);
    end
    clear_events();

    // the end of the pass, one slice at a time
    for (int s = 0; s < 8; s++) begin
      string name;
      name = $sformatf("slice %0d pass end", s);
      preset_walker(s, 20'hFFFF8);
      expect_slice_register(s, SCRUB_SET, 32'hFFFF_FFFF, 32'h000F_FFF8);
      slice_write(s, SCRUB_INTERVAL, 32'd40);
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
      wait_cycles(150);
      slice_read(s, SCRUB_SET, data);
      if (data[19:0] < 20'hFFFF8)
        fail($sformatf("%s: SCRUB_SET reads %h before the first check", name, data[19:0]));
      expect_cause(7'h00, {name, ", before the wrap"});
      for (int tries = 0; tries < 40 && data[19:0] >= 20'hFFFF8; tries++) begin
        wait_cycles(40);
        slice_read(s, SCRUB_SET, data);
      end
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
      if (data[19:0] >= 20'hFFFF8 || data[19:0] > 20'd4)
        fail($sformatf("%s: SCRUB_SET reads %h after the wrap", name, data[19:0]));
      wait_idle(500);
      wait_hclk(40);
      $display("%s: SCRUB_SET %h after the wrap", name, data[19:0]);
      expect_cause(7'h40, {name, ", after the wrap"});
      clear_cause(7'h7F);
      expect_cause(7'h00, {name, ", after clearing"});
    end

    // the walkers go on from set 0 without another kind 6
    for (int s = 0; s < 8; s++) begin
      slice_write(s, SCRUB_INTERVAL, 32'd1);
      slice_write(s, CTRL, 32'h1);
      scrub_slice[s] = 1'b1;
    end
    wait_cycles(300);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, CTRL, 32'h0);
      scrub_slice[s] = 1'b0;
    end
    wait_idle(1000);
    wait_hclk(40);
    expect_cause(7'h00, "after the walkers went on from set 0");
    set_latency(60, 60);
    for (int s = 0; s < 8; s++) begin
      slice_write(s, REGION_SELECT, 32'h0);
      expect_slice_register(s, REGION_COUNTS, 32'hFFFF_FFFF, 32'h0000_5555);
    end
    check_counts(8'hFF);
  endtask


  // MAIN SEQUENCE

  initial begin
    #0.1;
    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "backpressure": test_backpressure();
      "plru": test_plru();
      "vectors": test_vectors();
      "errors": test_errors();
      "review": test_review();
      "ras": test_ras();
      "resets": test_resets();
      "registers": test_registers();
      "corners": test_corners();
      "scrub_pass": test_scrub_pass();
      "scrub_wrap": test_scrub_wrap();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
