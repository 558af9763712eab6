// Hit, victim and status decision for one decoded tag block.
module tag_decide (
  input              clk,
  input              rst_n,

  input              t1_valid,
  input      [5:0]   t1_index,
  input      [1:0]   t1_kind,
  input              t1_replay,
  input              t1_write,
  input      [22:0]  t1_tag,
  input      [19:0]  t1_set,
  input      [7:0]   t1_retired,
  input      [207:0] t1_data,
  input      [7:0]   t1_corrected,
  input      [7:0]   t1_uncorrectable,

  input              reg_valid,
  input      [10:0]  reg_region,

  output reg         t2_valid,
  output reg [5:0]   t2_index,
  output reg         t2_replay,      // return discarded, read again
  output reg         t2_lookup,      // lookup decided, response due
  output reg         t2_scrub,       // scrub read decided
  output reg [19:0]  t2_set,
  output reg [207:0] t2_data,
  output reg         t2_write_block,
  output reg         t2_hit,
  output reg [2:0]   t2_way,
  output reg [1:0]   t2_status,
  output reg [22:0]  t2_victim_tag,
  output reg [2:0]   t2_retired_way,
  output reg         t2_wb_retired,
  output reg         t2_wb_victim,
  output reg         t2_fill,
  output reg         t2_refetch,
  output reg [7:0]   t2_fail,
  output reg         t2_retire,      // failing ways to register
  output reg [2:0]   t2_fail_way,
  output reg         t2_corrected,
  output reg         t2_no_way,
  output reg [7:0]   t2_scrub_count
);

  localparam KIND_LOOKUP = 2'd0;
  localparam KIND_SCRUB  = 2'd1;
  localparam KIND_INIT   = 2'd2;

  // WAY FIELDS
  wire [7:0]   usable;
  wire [7:0]   way_valid;
  wire [7:0]   way_dirty;
  wire [7:0]   way_node;
  wire [7:0]   tag_equal;
  wire [183:0] way_tag;

  assign usable = ~t1_uncorrectable;

  genvar way;
  generate
    for (way = 0; way < 8; way = way + 1) begin : g_field
      assign way_tag[23*way +: 23] = t1_data[26*way +: 23];
      assign way_valid[way] = t1_data[26*way + 23];
      assign way_dirty[way] = t1_data[26*way + 24];
      assign way_node[way] = t1_data[26*way + 25] & usable[way];
      assign tag_equal[way] = (t1_data[26*way +: 23] == t1_tag);
    end
  endgenerate

  wire lookup;
  wire scrub;
  wire init;

  assign lookup = (t1_kind == KIND_LOOKUP);
  assign scrub = (t1_kind == KIND_SCRUB);
  assign init = (t1_kind == KIND_INIT);

  wire [7:0] present;
  wire [7:0] participating;
  wire [7:0] failing;

  assign present = usable & way_valid & tag_equal;
  assign participating = usable & ~t1_retired;
  assign failing = t1_uncorrectable & ~t1_retired;

  // HIT
  wire [7:0] hit_grant;
  wire [2:0] hit_way;
  wire       hit_any;
  wire       hit;

  pick_first #(
    .WIDTH       (8),
    .INDEX_WIDTH (3)
  ) u_hit (
    .request (participating & present),
    .grant   (hit_grant),
    .index   (hit_way),
    .any     (hit_any)
  );

  assign hit = lookup & hit_any;

  // VICTIM
  wire [2:0] empty_way;
  wire       empty_any;
  wire [2:0] tree_way;
  wire       victim_any;
  wire [6:0] node_next;
  wire [2:0] victim_way;
  wire [7:0] victim_grant;
  wire       miss;
  wire       allocate;
  wire       no_way;
  wire       access;
  wire [2:0] access_way;

  pick_first #(
    .WIDTH       (8),
    .INDEX_WIDTH (3)
  ) u_empty (
    .request (participating & ~way_valid),
    .grant   (),
    .index   (empty_way),
    .any     (empty_any)
  );

  plru_tree8 u_tree (
    .node         (way_node[6:0]),
    .candidate    (participating),
    .access       (access),
    .access_way   (access_way),
    .victim       (tree_way),
    .victim_valid (victim_any),
    .node_next    (node_next)
  );

  assign victim_way = empty_any ? empty_way : tree_way;
  assign victim_grant = 8'd1 << victim_way;
  assign miss = lookup & ~hit_any;
  assign allocate = miss & victim_any;
  assign no_way = miss & ~victim_any;
  assign access = hit | allocate;
  assign access_way = hit_any ? hit_way : victim_way;

  // LINE IN A RETIRED WAY
  wire [7:0] found_grant;
  wire [2:0] found_way;
  wire       found_any;
  wire       found;

  pick_first #(
    .WIDTH       (8),
    .INDEX_WIDTH (3)
  ) u_found (
    .request (t1_retired & present),
    .grant   (found_grant),
    .index   (found_way),
    .any     (found_any)
  );

  assign found = miss & found_any;

  // FAILING WAY FOR THE EVENT
  wire [2:0] fail_way;
  wire       fail_any;

  pick_first #(
    .WIDTH       (8),
    .INDEX_WIDTH (3)
  ) u_fail (
    .request (failing),
    .grant   (),
    .index   (fail_way),
    .any     (fail_any)
  );

  // STATUS AND RECORDS
  wire        corrected_any;
  wire        hit_dirty;
  wire        victim_dirty;
  wire        found_dirty;
  wire [22:0] victim_tag;
  wire [1:0]  status;

  assign corrected_any = |t1_corrected;
  assign hit_dirty = |(hit_grant & way_dirty);
  assign victim_dirty = |(victim_grant & way_valid & way_dirty);
  assign found_dirty = |(found_grant & way_dirty);

  onehot_mux #(
    .WIDTH (23),
    .COUNT (8)
  ) u_victim_tag (
    .select (victim_grant),
    .data   (way_tag),
    .result (victim_tag)
  );

  assign status = hit ? {1'b0, corrected_any} :
                  no_way ? 2'd3 :
                  fail_any ? 2'd2 :
                  {1'b0, corrected_any};

  // NEW BLOCK
  // Failing ways and a line found in a retired way are written back empty,
  // keeping only their tree bit.
  wire [207:0] new_data;
  wire [7:0]   node_new;

  assign node_new = {1'b0, node_next};

  generate
    for (way = 0; way < 8; way = way + 1) begin : g_new
      wire        clear;
      wire        fill_here;
      wire        hit_here;
      wire [22:0] tag_new;
      wire        valid_new;
      wire        dirty_new;

      assign clear = t1_uncorrectable[way] | (found & found_grant[way]);
      assign fill_here = allocate & victim_grant[way];
      assign hit_here = hit & hit_grant[way];
      assign tag_new = clear ? 23'd0 : fill_here ? t1_tag : way_tag[23*way +: 23];
      assign valid_new = ~clear & (fill_here | way_valid[way]);
      assign dirty_new = ~clear & (fill_here ? t1_write : (way_dirty[way] | (hit_here & t1_write)));
      assign new_data[26*way +: 26] = init ? 26'd0 : {node_new[way], dirty_new, valid_new, tag_new};
    end
  endgenerate

  // The block is written only when a bit of it changes.
  wire changed;

  assign changed = init |
                   corrected_any |
                   (|t1_uncorrectable) |
                   allocate |
                   found |
                   (hit & t1_write & ~hit_dirty) |
                   (node_next != way_node[6:0]) |
                   way_node[7];

  // A retirement of this region registered in the same cycle would have to
  // change the decision late in the cycle. The block is read again instead.
  wire overtaken;
  wire replay;
  wire decided;

  assign overtaken = reg_valid & (t1_set[19:9] == reg_region) & ~init;
  assign replay = t1_replay | overtaken;
  assign decided = (lookup | scrub) & ~replay;

  // T2 REGISTER

  always @(posedge clk) begin
    if (!rst_n)
      t2_valid <= 1'b0;
    else
      t2_valid <= t1_valid;
  end

  always @(posedge clk) begin
    t2_index <= t1_index;
    t2_replay <= replay;
    t2_lookup <= lookup & ~replay;
    t2_scrub <= scrub & ~replay;
    t2_set <= t1_set;
    t2_data <= new_data;
    t2_write_block <= changed & ~replay;
    t2_hit <= hit;
    t2_way <= hit ? hit_way : allocate ? victim_way : 3'd0;
    t2_status <= status;
    t2_victim_tag <= victim_tag;
    t2_retired_way <= found_way;
    t2_wb_retired <= found & found_dirty;
    t2_wb_victim <= allocate & victim_dirty;
    t2_fill <= allocate;
    t2_refetch <= fail_any | found;
    t2_fail <= decided ? failing : 8'd0;
    t2_retire <= decided & fail_any;
    t2_fail_way <= fail_way;
    t2_corrected <= decided & corrected_any;
    t2_no_way <= no_way & ~replay;
    t2_scrub_count <= (scrub & ~replay) ? (t1_corrected & ~t1_retired) : 8'd0;
  end

endmodule
