// Tag slice partition: one pseudo-channel's tag pipeline, in-flight table and RAS state.
module tag_slice #(
  parameter IFT_DEPTH = 40
) (
  input          clk,
  input          rst_n,

  output         tag_rd_valid,
  input          tag_rd_ready,
  output [19:0]  tag_rd_set,
  output [5:0]   tag_rd_id,
  output         tag_wr_valid,
  output [19:0]  tag_wr_set,
  output [255:0] tag_wr_data,
  output         tag_wr_release,
  input          tag_rsp_valid,
  input  [5:0]   tag_rsp_id,
  input  [255:0] tag_rsp_data,

  input          req_valid,
  output         req_ready,
  input          req_write,
  input  [22:0]  req_tag,
  input  [19:0]  req_set,
  input          req_port,
  input  [7:0]   req_id,

  output         rsp_valid,
  input          rsp_ready,
  output         rsp_port,
  output [7:0]   rsp_id,
  output         rsp_hit,
  output [2:0]   rsp_way,
  output [1:0]   rsp_status,

  output         fill_valid,
  input          fill_ready,
  output [1:0]   fill_op,
  output [22:0]  fill_tag,
  output [19:0]  fill_set,
  output [2:0]   fill_way,

  input          cfg_valid,
  input          cfg_write,
  input  [3:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_rvalid,
  output [31:0]  cfg_rdata,

  output         evt_valid,
  output [2:0]   evt_kind,
  output [19:0]  evt_set,
  output [2:0]   evt_way,

  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  localparam DEPTH     = IFT_DEPTH;
  localparam KIND_INIT = 2'd2;

  // Chains are stitched by the flow after placement.
  assign scan_out = 4'd0;

  // RESET BOUNDARY
  // The top's synchronized reset crosses several hundred microns to reach the
  // slice, so the slice releases it through its own synchronizer. Assertion
  // stays immediate, so the slice's outputs fall at the first edge of a reset.
  wire reset_pin_n;

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reset_pin_n)
  );

  // CONTROL AND REGISTERS
  wire        ready;
  wire        clear_active;
  wire [7:0]  clear_address;
  wire        scrub_enable;
  wire [15:0] scrub_interval;
  wire [19:0] scrub_set;
  wire        init_valid;
  wire [19:0] init_set;
  wire        init_take;
  wire [5:0]  live_count;
  wire        q0_empty;
  wire [10:0] region_select;
  wire        cfg_map_read;
  wire        cfg_map_grant;
  wire        cfg_map_valid;
  wire [7:0]  map_bits;
  wire        cfg_retire_valid;
  wire [7:0]  cfg_retire_mask;
  wire        cfg_retire_ack;
  wire        cfg_counts_read;
  wire        cfg_counts_grant;
  wire        cfg_counts_valid;
  wire [15:0] cfg_counts;

  // Pipeline results at T3
  wire         t2_valid;
  wire [5:0]   t2_index;
  wire         t2_replay;
  wire         t2_lookup;
  wire         t2_scrub;
  wire [19:0]  t2_set;
  wire [207:0] t2_data;
  wire         t2_write_block;
  wire         t2_hit;
  wire [2:0]   t2_way;
  wire [1:0]   t2_status;
  wire [22:0]  t2_victim_tag;
  wire [2:0]   t2_retired_way;
  wire         t2_wb_retired;
  wire         t2_wb_victim;
  wire         t2_fill;
  wire         t2_refetch;
  wire [7:0]   t2_fail;
  wire         t2_retire;
  wire [2:0]   t2_fail_way;
  wire         t2_corrected;
  wire         t2_no_way;
  wire [7:0]   t2_scrub_count;

  // Retirement registration
  wire        reg_valid;
  wire [10:0] reg_region;
  wire [7:0]  reg_mask;
  wire        reg_drop;

  slice_cfg u_cfg (
    .clk                 (clk),
    .rst_n               (reset_pin_n),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .ready               (ready),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .scrub_enable        (scrub_enable),
    .scrub_interval      (scrub_interval),
    .scrub_set           (scrub_set),
    .init_valid          (init_valid),
    .init_set            (init_set),
    .init_take           (init_take),
    .live_count          (live_count),
    .q0_empty            (q0_empty),
    .count_corrected     (t2_valid & t2_corrected),
    .count_uncorrectable (t2_valid ? t2_fail : 8'd0),
    .count_drop          (reg_drop),
    .region_select       (region_select),
    .map_read            (cfg_map_read),
    .map_read_grant      (cfg_map_grant),
    .map_data_valid      (cfg_map_valid),
    .map_bits            (map_bits),
    .retire_valid        (cfg_retire_valid),
    .retire_mask         (cfg_retire_mask),
    .retire_ack          (cfg_retire_ack),
    .counts_read         (cfg_counts_read),
    .counts_read_grant   (cfg_counts_grant),
    .counts_data_valid   (cfg_counts_valid),
    .counts              (cfg_counts)
  );

  // Q0 AND Q1
  wire        scrub_valid;
  wire [1:0]  scrub_kind;
  wire        internal_valid;
  wire [1:0]  internal_kind;
  wire [19:0] internal_set;
  wire        internal_take;
  wire        map_lookup;
  wire [10:0] map_region;
  wire        map_request;
  wire [10:0] map_request_region;
  wire        q1_valid;
  wire [1:0]  q1_kind;
  wire [19:0] q1_set;
  wire [22:0] q1_tag;
  wire        q1_write;
  wire        q1_port;
  wire [7:0]  q1_id;
  wire        q1_accept;

  // Initialization runs only while the slice is not ready, scrub only while it is.
  assign internal_valid = init_valid | scrub_valid;
  assign internal_kind = init_valid ? KIND_INIT : scrub_kind;
  assign internal_set = init_valid ? init_set : scrub_set;
  assign init_take = internal_take & init_valid;

  slice_req_in u_req (
    .clk                (clk),
    .rst_n              (reset_pin_n),
    .accepting          (ready),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_write          (req_write),
    .req_tag            (req_tag),
    .req_set            (req_set),
    .req_port           (req_port),
    .req_id             (req_id),
    .internal_valid     (internal_valid),
    .internal_kind      (internal_kind),
    .internal_set       (internal_set),
    .internal_take      (internal_take),
    .map_lookup         (map_lookup),
    .map_region         (map_region),
    .map_request        (map_request),
    .map_request_region (map_request_region),
    .q1_valid           (q1_valid),
    .q1_kind            (q1_kind),
    .q1_set             (q1_set),
    .q1_tag             (q1_tag),
    .q1_write           (q1_write),
    .q1_port            (q1_port),
    .q1_id              (q1_id),
    .q1_accept          (q1_accept),
    .q0_empty           (q0_empty)
  );

  // IN-FLIGHT TABLE
  wire [DEPTH-1:0]    entry_pending;
  wire [DEPTH-1:0]    entry_requeued;
  wire [DEPTH*2-1:0]  entry_kind;
  wire [DEPTH-1:0]    entry_replay;
  wire [DEPTH-1:0]    entry_write;
  wire [DEPTH-1:0]    entry_port;
  wire [DEPTH*8-1:0]  entry_id;
  wire [DEPTH*23-1:0] entry_tag;
  wire [DEPTH*20-1:0] entry_set;
  wire [DEPTH*8-1:0]  entry_retired;
  wire [DEPTH-1:0]    entry_hit;
  wire [DEPTH*3-1:0]  entry_way;
  wire [DEPTH*2-1:0]  entry_status;
  wire [DEPTH*23-1:0] entry_victim_tag;
  wire [DEPTH*3-1:0]  entry_retired_way;
  wire [DEPTH-1:0]    entry_wb_retired;
  wire [DEPTH-1:0]    entry_wb_victim;
  wire [DEPTH-1:0]    entry_fill;
  wire [DEPTH-1:0]    entry_refetch;
  wire [DEPTH-1:0]    entry_records_due;
  wire [DEPTH-1:0]    issue_grant;
  wire                t0_valid;
  wire [5:0]          t0_id;
  wire                response_done;
  wire [5:0]          response_done_index;
  wire                record_take;
  wire [5:0]          record_take_index;
  wire                record_done;
  wire [5:0]          record_done_index;

  inflight_table #(
    .DEPTH (DEPTH)
  ) u_table (
    .clk                 (clk),
    .rst_n               (reset_pin_n),
    .q1_valid            (q1_valid),
    .q1_kind             (q1_kind),
    .q1_set              (q1_set),
    .q1_tag              (q1_tag),
    .q1_write            (q1_write),
    .q1_port             (q1_port),
    .q1_id               (q1_id),
    .q1_accept           (q1_accept),
    .map_bits            (map_bits),
    .reg_valid           (reg_valid),
    .reg_region          (reg_region),
    .reg_mask            (reg_mask),
    .issue_grant         (issue_grant),
    .t0_valid            (t0_valid),
    .t0_id               (t0_id),
    .t2_valid            (t2_valid),
    .t2_index            (t2_index),
    .t2_replay           (t2_replay),
    .t2_lookup           (t2_lookup),
    .t2_hit              (t2_hit),
    .t2_way              (t2_way),
    .t2_status           (t2_status),
    .t2_victim_tag       (t2_victim_tag),
    .t2_retired_way      (t2_retired_way),
    .t2_wb_retired       (t2_wb_retired),
    .t2_wb_victim        (t2_wb_victim),
    .t2_fill             (t2_fill),
    .t2_refetch          (t2_refetch),
    .response_done       (response_done),
    .response_done_index (response_done_index),
    .record_take         (record_take),
    .record_take_index   (record_take_index),
    .record_done         (record_done),
    .record_done_index   (record_done_index),
    .entry_pending       (entry_pending),
    .entry_requeued      (entry_requeued),
    .entry_kind          (entry_kind),
    .entry_replay        (entry_replay),
    .entry_write         (entry_write),
    .entry_port          (entry_port),
    .entry_id            (entry_id),
    .entry_tag           (entry_tag),
    .entry_set           (entry_set),
    .entry_retired       (entry_retired),
    .entry_hit           (entry_hit),
    .entry_way           (entry_way),
    .entry_status        (entry_status),
    .entry_victim_tag    (entry_victim_tag),
    .entry_retired_way   (entry_retired_way),
    .entry_wb_retired    (entry_wb_retired),
    .entry_wb_victim     (entry_wb_victim),
    .entry_fill          (entry_fill),
    .entry_refetch       (entry_refetch),
    .entry_records_due   (entry_records_due),
    .live_count          (live_count)
  );

  // TAG READ
  tag_issue #(
    .DEPTH (DEPTH)
  ) u_issue (
    .clk            (clk),
    .rst_n          (reset_pin_n),
    .entry_pending  (entry_pending),
    .entry_requeued (entry_requeued),
    .entry_kind     (entry_kind),
    .entry_set      (entry_set),
    .issue_grant    (issue_grant),
    .tag_rd_valid   (tag_rd_valid),
    .tag_rd_ready   (tag_rd_ready),
    .tag_rd_set     (tag_rd_set),
    .tag_rd_id      (tag_rd_id)
  );

  // T0 AND T1
  wire         t1_valid;
  wire [5:0]   t1_index;
  wire [1:0]   t1_kind;
  wire         t1_replay;
  wire         t1_write;
  wire [22:0]  t1_tag;
  wire [19:0]  t1_set;
  wire [7:0]   t1_retired;
  wire [207:0] t1_data;
  wire [7:0]   t1_corrected;
  wire [7:0]   t1_uncorrectable;

  tag_decode #(
    .DEPTH (DEPTH)
  ) u_decode (
    .clk              (clk),
    .rst_n            (reset_pin_n),
    .tag_rsp_valid    (tag_rsp_valid),
    .tag_rsp_id       (tag_rsp_id),
    .tag_rsp_data     (tag_rsp_data),
    .entry_kind       (entry_kind),
    .entry_replay     (entry_replay),
    .entry_write      (entry_write),
    .entry_tag        (entry_tag),
    .entry_set        (entry_set),
    .entry_retired    (entry_retired),
    .reg_valid        (reg_valid),
    .reg_region       (reg_region),
    .t0_valid         (t0_valid),
    .t0_id            (t0_id),
    .t1_valid         (t1_valid),
    .t1_index         (t1_index),
    .t1_kind          (t1_kind),
    .t1_replay        (t1_replay),
    .t1_write         (t1_write),
    .t1_tag           (t1_tag),
    .t1_set           (t1_set),
    .t1_retired       (t1_retired),
    .t1_data          (t1_data),
    .t1_corrected     (t1_corrected),
    .t1_uncorrectable (t1_uncorrectable)
  );

  // T2
  tag_decide u_decide (
    .clk              (clk),
    .rst_n            (reset_pin_n),
    .t1_valid         (t1_valid),
    .t1_index         (t1_index),
    .t1_kind          (t1_kind),
    .t1_replay        (t1_replay),
    .t1_write         (t1_write),
    .t1_tag           (t1_tag),
    .t1_set           (t1_set),
    .t1_retired       (t1_retired),
    .t1_data          (t1_data),
    .t1_corrected     (t1_corrected),
    .t1_uncorrectable (t1_uncorrectable),
    .reg_valid        (reg_valid),
    .reg_region       (reg_region),
    .t2_valid         (t2_valid),
    .t2_index         (t2_index),
    .t2_replay        (t2_replay),
    .t2_lookup        (t2_lookup),
    .t2_scrub         (t2_scrub),
    .t2_set           (t2_set),
    .t2_data          (t2_data),
    .t2_write_block   (t2_write_block),
    .t2_hit           (t2_hit),
    .t2_way           (t2_way),
    .t2_status        (t2_status),
    .t2_victim_tag    (t2_victim_tag),
    .t2_retired_way   (t2_retired_way),
    .t2_wb_retired    (t2_wb_retired),
    .t2_wb_victim     (t2_wb_victim),
    .t2_fill          (t2_fill),
    .t2_refetch       (t2_refetch),
    .t2_fail          (t2_fail),
    .t2_retire        (t2_retire),
    .t2_fail_way      (t2_fail_way),
    .t2_corrected     (t2_corrected),
    .t2_no_way        (t2_no_way),
    .t2_scrub_count   (t2_scrub_count)
  );

  // T3 TAG WRITE
  tag_update u_update (
    .clk            (clk),
    .rst_n          (reset_pin_n),
    .t2_valid       (t2_valid),
    .t2_write_block (t2_write_block),
    .t2_set         (t2_set),
    .t2_data        (t2_data),
    .tag_wr_valid   (tag_wr_valid),
    .tag_wr_set     (tag_wr_set),
    .tag_wr_data    (tag_wr_data),
    .tag_wr_release (tag_wr_release)
  );

  // RETIREMENT AND WAY-DISABLE MAP
  wire        queue_read;
  wire        queue_write;
  wire [7:0]  queue_address;
  wire [63:0] queue_data;
  wire        queue_read_grant;
  wire [63:0] map_word;
  wire [10:0] probe_region;
  wire [7:0]  probe_mask;

  retire_queue u_queue (
    .clk            (clk),
    .rst_n          (reset_pin_n),
    .clear_active   (clear_active),
    .decide_valid   (t2_valid & t2_retire),
    .decide_region  (t2_set[19:9]),
    .decide_mask    (t2_fail),
    .cfg_valid      (cfg_retire_valid),
    .cfg_region     (region_select),
    .cfg_mask       (cfg_retire_mask),
    .cfg_ack        (cfg_retire_ack),
    .reg_valid      (reg_valid),
    .reg_region     (reg_region),
    .reg_mask       (reg_mask),
    .reg_drop       (reg_drop),
    .probe_region   (probe_region),
    .probe_mask     (probe_mask),
    .map_read       (queue_read),
    .map_write      (queue_write),
    .map_address    (queue_address),
    .map_data       (queue_data),
    .map_read_grant (queue_read_grant),
    .map_word       (map_word)
  );

  way_map u_map (
    .clk                   (clk),
    .rst_n                 (reset_pin_n),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .queue_write           (queue_write),
    .queue_read            (queue_read),
    .queue_address         (queue_address),
    .queue_data            (queue_data),
    .queue_read_grant      (queue_read_grant),
    .read_word             (map_word),
    .cfg_read              (cfg_map_read),
    .cfg_region            (region_select),
    .cfg_read_grant        (cfg_map_grant),
    .cfg_data_valid        (cfg_map_valid),
    .lookup_request        (map_request),
    .lookup_request_region (map_request_region),
    .lookup_read           (map_lookup),
    .read_region           (map_region),
    .probe_region          (probe_region),
    .probe_mask            (probe_mask),
    .reg_valid             (reg_valid),
    .reg_region            (reg_region),
    .reg_mask              (reg_mask),
    .map_bits              (map_bits)
  );

  // SCRUB
  wire        update_valid;
  wire [10:0] update_region;
  wire        update_halve;
  wire [7:0]  update_increment;
  wire        update_done;
  wire [10:0] count_region;
  wire [15:0] count_value;
  wire        pass_done;

  scrub_walker u_walker (
    .clk               (clk),
    .rst_n             (reset_pin_n),
    .enable            (scrub_enable),
    .interval          (scrub_interval),
    .request_valid     (scrub_valid),
    .request_kind      (scrub_kind),
    .scrub_set         (scrub_set),
    .take              (internal_take & ~init_valid),
    .pass_done         (pass_done),
    .decided           (t2_valid & t2_scrub),
    .decided_set       (t2_set),
    .decided_corrected (t2_scrub_count),
    .update_valid      (update_valid),
    .update_region     (update_region),
    .update_halve      (update_halve),
    .update_increment  (update_increment),
    .update_done       (update_done),
    .retire_threshold  (2'd0),
    .count_region      (count_region),
    .count_value       (count_value),
    .retire_valid      (),
    .retire_region     (),
    .retire_mask       (),
    .retire_ack        (1'b0)
  );

  scrub_state u_state (
    .clk              (clk),
    .rst_n            (reset_pin_n),
    .clear_active     (clear_active),
    .clear_address    (clear_address),
    .update_valid     (update_valid),
    .update_region    (update_region),
    .update_halve     (update_halve),
    .update_increment (update_increment),
    .update_done      (update_done),
    .count_region     (count_region),
    .count_value      (count_value),
    .cfg_read         (cfg_counts_read),
    .cfg_region       (region_select),
    .cfg_read_grant   (cfg_counts_grant),
    .cfg_data_valid   (cfg_counts_valid),
    .cfg_counts       (cfg_counts)
  );

  // OUTPUTS
  slice_out #(
    .DEPTH (DEPTH)
  ) u_out (
    .clk                 (clk),
    .rst_n               (reset_pin_n),
    .t2_valid            (t2_valid),
    .t2_lookup           (t2_lookup),
    .t2_index            (t2_index),
    .t2_wb_retired       (t2_wb_retired),
    .t2_wb_victim        (t2_wb_victim),
    .t2_fill             (t2_fill),
    .entry_port          (entry_port),
    .entry_id            (entry_id),
    .entry_hit           (entry_hit),
    .entry_way           (entry_way),
    .entry_status        (entry_status),
    .entry_wb_retired    (entry_wb_retired),
    .entry_wb_victim     (entry_wb_victim),
    .entry_fill          (entry_fill),
    .entry_refetch       (entry_refetch),
    .entry_tag           (entry_tag),
    .entry_victim_tag    (entry_victim_tag),
    .entry_set           (entry_set),
    .entry_retired_way   (entry_retired_way),
    .entry_records_due   (entry_records_due),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_port            (rsp_port),
    .rsp_id              (rsp_id),
    .rsp_hit             (rsp_hit),
    .rsp_way             (rsp_way),
    .rsp_status          (rsp_status),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_op             (fill_op),
    .fill_tag            (fill_tag),
    .fill_set            (fill_set),
    .fill_way            (fill_way),
    .response_done       (response_done),
    .response_done_index (response_done_index),
    .record_take         (record_take),
    .record_take_index   (record_take_index),
    .record_done         (record_done),
    .record_done_index   (record_done_index)
  );

  slice_events u_events (
    .clk       (clk),
    .rst_n     (reset_pin_n),
    .raise     ({pass_done,
                 t2_valid & t2_corrected,
                 reg_valid,
                 t2_valid & t2_no_way,
                 reg_drop,
                 t2_valid & t2_scrub & t2_retire,
                 t2_valid & t2_lookup & t2_retire}),
    .raise_set (t2_set),
    .raise_way (t2_fail_way),
    .evt_valid (evt_valid),
    .evt_kind  (evt_kind),
    .evt_set   (evt_set),
    .evt_way   (evt_way)
  );

endmodule
