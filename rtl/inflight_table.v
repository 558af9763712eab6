// In-flight table: entry allocation, same-set order, read state and results.
module inflight_table #(
  parameter DEPTH = 40
) (
  input                     clk,
  input                     rst_n,

  input                     q1_valid,
  input      [1:0]          q1_kind,
  input      [19:0]         q1_set,
  input      [22:0]         q1_tag,
  input                     q1_write,
  input                     q1_port,
  input      [7:0]          q1_id,
  output                    q1_accept,

  input      [7:0]          map_bits,

  input                     reg_valid,
  input      [10:0]         reg_region,
  input      [7:0]          reg_mask,

  input      [DEPTH-1:0]    issue_grant,
  input                     t0_valid,
  input      [5:0]          t0_id,

  input                     t2_valid,
  input      [5:0]          t2_index,
  input                     t2_replay,
  input                     t2_lookup,
  input                     t2_hit,
  input      [2:0]          t2_way,
  input      [1:0]          t2_status,
  input      [22:0]         t2_victim_tag,
  input      [2:0]          t2_retired_way,
  input                     t2_wb_retired,
  input                     t2_wb_victim,
  input                     t2_fill,
  input                     t2_refetch,

  input                     response_done,
  input      [5:0]          response_done_index,
  input                     record_take,
  input      [5:0]          record_take_index,
  input                     record_done,
  input      [5:0]          record_done_index,

  output     [DEPTH-1:0]    entry_pending,
  output     [DEPTH-1:0]    entry_requeued,
  output     [DEPTH*2-1:0]  entry_kind,
  output     [DEPTH-1:0]    entry_replay,
  output     [DEPTH-1:0]    entry_write,
  output     [DEPTH-1:0]    entry_port,
  output     [DEPTH*8-1:0]  entry_id,
  output     [DEPTH*23-1:0] entry_tag,
  output     [DEPTH*20-1:0] entry_set,
  output     [DEPTH*8-1:0]  entry_retired,
  output     [DEPTH-1:0]    entry_hit,
  output     [DEPTH*3-1:0]  entry_way,
  output     [DEPTH*2-1:0]  entry_status,
  output     [DEPTH*23-1:0] entry_victim_tag,
  output     [DEPTH*3-1:0]  entry_retired_way,
  output     [DEPTH-1:0]    entry_wb_retired,
  output     [DEPTH-1:0]    entry_wb_victim,
  output     [DEPTH-1:0]    entry_fill,
  output     [DEPTH-1:0]    entry_refetch,
  output     [DEPTH-1:0]    entry_records_due,
  output reg [5:0]          live_count
);

  localparam KIND_INIT = 2'd2;

  // ENTRY STATE
  reg [DEPTH-1:0] valid;
  reg [DEPTH-1:0] tail;          // youngest live entry of its set
  reg [DEPTH-1:0] waiting;       // behind an older live entry of its set
  reg [DEPTH-1:0] pending;       // read not yet issued
  reg [DEPTH-1:0] requeued;      // read again after a discarded return
  reg [DEPTH-1:0] issued;        // read issued, return not yet in T0
  reg [DEPTH-1:0] replay;        // next return is discarded
  reg [DEPTH-1:0] done;          // decided, tag write or release sent
  reg [DEPTH-1:0] response_due;
  reg [DEPTH-1:0] records_due;
  reg [DEPTH-1:0] wb_retired;
  reg [DEPTH-1:0] wb_victim;
  reg [DEPTH-1:0] fill;

  reg [DEPTH*2-1:0]  kind;
  reg [DEPTH*20-1:0] set;
  reg [DEPTH*23-1:0] tag;
  reg [DEPTH-1:0]    write;
  reg [DEPTH-1:0]    port;
  reg [DEPTH*8-1:0]  id;
  reg [DEPTH*6-1:0]  wait_index;
  reg [DEPTH*8-1:0]  retired;
  reg [DEPTH-1:0]    hit;
  reg [DEPTH*3-1:0]  way;
  reg [DEPTH*2-1:0]  status;
  reg [DEPTH*23-1:0] victim_tag;
  reg [DEPTH*3-1:0]  retired_way;
  reg [DEPTH-1:0]    refetch;

  reg       q2_valid;
  reg [5:0] q2_index;
  reg       q2_follow;
  reg [5:0] q2_leader;
  reg       released;                  // an entry was released last cycle
  reg [5:0] released_index;

  // FREE ENTRY AND RELEASE
  wire [DEPTH-1:0] free_grant;
  wire [5:0]       free_index;
  wire             free_any;
  wire [DEPTH-1:0] release_grant;
  wire [5:0]       release_index;
  wire             release_any;

  pick_first #(
    .WIDTH       (DEPTH),
    .INDEX_WIDTH (6)
  ) u_free (
    .request (~valid),
    .grant   (free_grant),
    .index   (free_index),
    .any     (free_any)
  );

  pick_first #(
    .WIDTH       (DEPTH),
    .INDEX_WIDTH (6)
  ) u_release (
    .request (valid & done & ~response_due & ~records_due),
    .grant   (release_grant),
    .index   (release_index),
    .any     (release_any)
  );

  assign q1_accept = q1_valid & free_any;

  // PER-ENTRY MATCHES
  wire             late_wake;
  wire [DEPTH-1:0] allocate;
  wire [DEPTH-1:0] same_set;
  wire [DEPTH-1:0] region_hit;
  wire [DEPTH-1:0] wake;
  wire [DEPTH-1:0] at_q2;
  wire [DEPTH-1:0] at_t0;
  wire [DEPTH-1:0] at_t2;
  wire [DEPTH-1:0] responded;
  wire [DEPTH-1:0] taken;
  wire [DEPTH-1:0] finished;
  wire [DEPTH-1:0] decides;            // not an initialization read

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_match
      assign allocate[entry] = q1_accept & free_grant[entry];
      assign same_set[entry] = valid[entry] & tail[entry] & (set[20*entry +: 20] == q1_set);
      assign region_hit[entry] = reg_valid & valid[entry] & (set[20*entry+9 +: 11] == reg_region);
      assign decides[entry] = (kind[2*entry +: 2] != KIND_INIT);
      assign wake[entry] = (release_any & waiting[entry] & (wait_index[6*entry +: 6] == release_index)) | (at_q2[entry] & late_wake);
      assign at_q2[entry] = q2_valid & (q2_index == entry);
      assign at_t0[entry] = t0_valid & (t0_id == entry);
      assign at_t2[entry] = t2_valid & (t2_index == entry);
      assign responded[entry] = response_done & (response_done_index == entry);
      assign taken[entry] = record_take & (record_take_index == entry);
      assign finished[entry] = record_done & (record_done_index == entry);
    end
  endgenerate

  wire       follow;
  wire [5:0] leader_index;

  // An entry that was released in the cycle of the same-set check still
  // matched it. The entry behind it is woken one cycle later.
  assign late_wake = q2_follow & released & (q2_leader == released_index);

  assign follow = |same_set;

  onehot_index #(
    .WIDTH       (DEPTH),
    .INDEX_WIDTH (6)
  ) u_leader (
    .onehot (same_set),
    .index  (leader_index)
  );

  // CONTROL
  integer i;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
      tail <= {DEPTH{1'b0}};
      waiting <= {DEPTH{1'b0}};
      pending <= {DEPTH{1'b0}};
      requeued <= {DEPTH{1'b0}};
      issued <= {DEPTH{1'b0}};
      replay <= {DEPTH{1'b0}};
      done <= {DEPTH{1'b0}};
      response_due <= {DEPTH{1'b0}};
      records_due <= {DEPTH{1'b0}};
      wb_retired <= {DEPTH{1'b0}};
      wb_victim <= {DEPTH{1'b0}};
      fill <= {DEPTH{1'b0}};
    end
    else begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        if (allocate[i]) begin
          valid[i] <= 1'b1;
          tail[i] <= 1'b1;
          waiting[i] <= follow;
          pending[i] <= ~follow;
          requeued[i] <= 1'b0;
          issued[i] <= 1'b0;
          replay[i] <= 1'b0;
          done[i] <= 1'b0;
          response_due[i] <= 1'b0;
          records_due[i] <= 1'b0;
          wb_retired[i] <= 1'b0;
          wb_victim[i] <= 1'b0;
          fill[i] <= 1'b0;
        end
        else begin
          if (release_grant[i])
            valid[i] <= 1'b0;

          if (q1_accept & same_set[i])
            tail[i] <= 1'b0;

          if (wake[i]) begin
            waiting[i] <= 1'b0;
            pending[i] <= 1'b1;
          end

          if (issue_grant[i]) begin
            pending[i] <= 1'b0;
            requeued[i] <= 1'b0;
            issued[i] <= 1'b1;
          end

          if (at_t0[i])
            issued[i] <= 1'b0;

          // Reads still in flight when their region loses a way are read
          // again. An initialization read writes zeros whatever it finds.
          if (region_hit[i] & issued[i] & ~at_t0[i] & decides[i])
            replay[i] <= 1'b1;

          if (at_t2[i]) begin
            replay[i] <= 1'b0;
            if (t2_replay) begin
              pending[i] <= 1'b1;
              requeued[i] <= 1'b1;
            end
            else begin
              done[i] <= 1'b1;
              response_due[i] <= t2_lookup;
              records_due[i] <= t2_lookup & (t2_wb_retired | t2_wb_victim | t2_fill);
              wb_retired[i] <= t2_lookup & t2_wb_retired;
              wb_victim[i] <= t2_lookup & t2_wb_victim;
              fill[i] <= t2_lookup & t2_fill;
            end
          end

          if (responded[i])
            response_due[i] <= 1'b0;

          if (taken[i]) begin
            if (wb_retired[i])
              wb_retired[i] <= 1'b0;
            else if (wb_victim[i])
              wb_victim[i] <= 1'b0;
            else
              fill[i] <= 1'b0;
          end

          if (finished[i])
            records_due[i] <= 1'b0;
        end
      end
    end
  end

  // PAYLOAD
  integer j;

  always @(posedge clk) begin
    for (j = 0; j < DEPTH; j = j + 1) begin
      if (allocate[j]) begin
        kind[2*j +: 2] <= q1_kind;
        set[20*j +: 20] <= q1_set;
        tag[23*j +: 23] <= q1_tag;
        write[j] <= q1_write;
        port[j] <= q1_port;
        id[8*j +: 8] <= q1_id;
        wait_index[6*j +: 6] <= leader_index;
      end

      if (at_q2[j])
        retired[8*j +: 8] <= map_bits;
      else if (region_hit[j])
        retired[8*j +: 8] <= retired[8*j +: 8] | reg_mask;

      if (at_t2[j] & t2_lookup) begin
        hit[j] <= t2_hit;
        way[3*j +: 3] <= t2_way;
        status[2*j +: 2] <= t2_status;
        victim_tag[23*j +: 23] <= t2_victim_tag;
        retired_way[3*j +: 3] <= t2_retired_way;
        refetch[j] <= t2_refetch;
      end
    end
  end

  // Q2 AND LIVE COUNT
  always @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
      released <= 1'b0;
      live_count <= 6'd0;
    end
    else begin
      q2_valid <= q1_accept;
      released <= release_any;
      live_count <= live_count + {5'd0, q1_accept} - {5'd0, release_any};
    end
  end

  always @(posedge clk) begin
    q2_index <= free_index;
    q2_follow <= follow;
    q2_leader <= leader_index;
    released_index <= release_index;
  end

  // ENTRY VIEWS
  assign entry_pending = pending;
  assign entry_requeued = requeued;
  assign entry_kind = kind;
  assign entry_replay = replay;
  assign entry_write = write;
  assign entry_port = port;
  assign entry_id = id;
  assign entry_tag = tag;
  assign entry_set = set;
  assign entry_retired = retired;
  assign entry_hit = hit;
  assign entry_way = way;
  assign entry_status = status;
  assign entry_victim_tag = victim_tag;
  assign entry_retired_way = retired_way;
  assign entry_wb_retired = wb_retired;
  assign entry_wb_victim = wb_victim;
  assign entry_fill = fill;
  assign entry_refetch = refetch;
  assign entry_records_due = records_due;

endmodule
