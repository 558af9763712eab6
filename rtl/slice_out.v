// Response and backing-memory record registers, fed in decision order.
module slice_out #(
  parameter DEPTH = 40
) (
  input                  clk,
  input                  rst_n,

  input                  t2_valid,
  input                  t2_lookup,
  input      [5:0]       t2_index,
  input                  t2_wb_retired,
  input                  t2_wb_victim,
  input                  t2_fill,

  input  [DEPTH-1:0]     entry_port,
  input  [DEPTH*8-1:0]   entry_id,
  input  [DEPTH-1:0]     entry_hit,
  input  [DEPTH*3-1:0]   entry_way,
  input  [DEPTH*2-1:0]   entry_status,
  input  [DEPTH-1:0]     entry_wb_retired,
  input  [DEPTH-1:0]     entry_wb_victim,
  input  [DEPTH-1:0]     entry_fill,
  input  [DEPTH-1:0]     entry_refetch,
  input  [DEPTH*23-1:0]  entry_tag,
  input  [DEPTH*23-1:0]  entry_victim_tag,
  input  [DEPTH*20-1:0]  entry_set,
  input  [DEPTH*3-1:0]   entry_retired_way,
  input  [DEPTH-1:0]     entry_records_due,

  output reg             rsp_valid,
  input                  rsp_ready,
  output reg             rsp_port,
  output reg [7:0]       rsp_id,
  output reg             rsp_hit,
  output reg [2:0]       rsp_way,
  output reg [1:0]       rsp_status,

  output reg             fill_valid,
  input                  fill_ready,
  output reg [1:0]       fill_op,
  output reg [22:0]      fill_tag,
  output reg [19:0]      fill_set,
  output reg [2:0]       fill_way,

  output                 response_done,
  output     [5:0]       response_done_index,
  output                 record_take,
  output     [5:0]       record_take_index,
  output                 record_done,
  output     [5:0]       record_done_index
);

  localparam OP_FILL      = 2'd0;
  localparam OP_REFETCH   = 2'd1;
  localparam OP_WRITEBACK = 2'd2;
  localparam NO_WAY       = 2'd3;

  // RESPONSES
  wire [5:0]       response_head;
  wire             response_waiting;
  wire             response_load;
  wire [DEPTH-1:0] response_select;
  wire [DEPTH*16-1:0] response_packed;
  wire [15:0]      response_fields;
  wire             response_held;
  wire             response_parks;
  wire             response_unparks;
  reg  [5:0]       response_entry;
  reg              response_parked;    // loaded, not yet valid

  index_fifo #(
    .DEPTH (DEPTH)
  ) u_response_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (t2_valid & t2_lookup),
    .push_index (t2_index),
    .pop        (response_load),
    .head_valid (response_waiting),
    .head_index (response_head)
  );

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_response
      assign response_select[entry] = (response_head == entry);
      assign response_packed[16*entry +: 16] = {entry_records_due[entry] & (entry_status[2*entry +: 2] == NO_WAY),
                                                entry_port[entry], entry_id[8*entry +: 8], entry_hit[entry],
                                                entry_way[3*entry +: 3], entry_status[2*entry +: 2]};
    end
  endgenerate

  onehot_mux #(
    .WIDTH (16),
    .COUNT (DEPTH)
  ) u_response_fields (
    .select (response_select),
    .data   (response_packed),
    .result (response_fields)
  );

  // A NO_WAY response with a write-back from a retired way is parked, with
  // rsp_valid low, until that WRITEBACK is accepted on bm_req, because the
  // home agent then serves the access uncached. Parking keeps the entry
  // multiplexer off the rsp_ready path.
  assign response_held = response_fields[15];
  assign response_parks = response_held & ~(record_done & (record_done_index == response_head));
  assign response_unparks = response_parked & record_done & (record_done_index == response_entry);
  assign response_load = response_waiting & ~response_parked & (~rsp_valid | rsp_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      response_parked <= 1'b0;
    end
    else if (response_load) begin
      rsp_valid <= ~response_parks;
      response_parked <= response_parks;
    end
    else if (response_unparks) begin
      rsp_valid <= 1'b1;
      response_parked <= 1'b0;
    end
    else if (rsp_ready)
      rsp_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (response_load) begin
      rsp_port <= response_fields[14];
      rsp_id <= response_fields[13:6];
      rsp_hit <= response_fields[5];
      rsp_way <= response_fields[4:2];
      rsp_status <= response_fields[1:0];
      response_entry <= response_head;
    end
  end

  assign response_done = rsp_valid & rsp_ready;
  assign response_done_index = response_entry;

  // RECORDS
  // An entry sends the write-back of a line found in a retired way, then the
  // write-back of its victim, then the fill or refetch.
  wire [5:0]          record_head;
  wire                record_waiting;
  wire                record_load;
  wire                record_last;
  wire [DEPTH-1:0]    record_select;
  wire [DEPTH*76-1:0] record_packed;
  wire [75:0]         record_fields;
  reg  [5:0]          record_entry;
  reg                 record_final;
  reg                 record_pop;          // last record of the head entry taken

  index_fifo #(
    .DEPTH (DEPTH)
  ) u_record_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (t2_valid & t2_lookup & (t2_wb_retired | t2_wb_victim | t2_fill)),
    .push_index (t2_index),
    .pop        (record_pop),
    .head_valid (record_waiting),
    .head_index (record_head)
  );

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_record
      assign record_select[entry] = (record_head == entry);
      assign record_packed[76*entry +: 76] = {entry_wb_retired[entry], entry_wb_victim[entry], entry_fill[entry], entry_refetch[entry],
                                              entry_tag[23*entry +: 23], entry_victim_tag[23*entry +: 23], entry_set[20*entry +: 20],
                                              entry_way[3*entry +: 3], entry_retired_way[3*entry +: 3]};
    end
  endgenerate

  onehot_mux #(
    .WIDTH (76),
    .COUNT (DEPTH)
  ) u_record_fields (
    .select (record_select),
    .data   (record_packed),
    .result (record_fields)
  );

  wire        head_wb_retired;
  wire        head_wb_victim;
  wire        head_fill;
  wire        head_refetch;
  wire [22:0] head_tag;
  wire [22:0] head_victim_tag;
  wire [19:0] head_set;
  wire [2:0]  head_way;
  wire [2:0]  head_retired_way;

  assign head_wb_retired = record_fields[75];
  assign head_wb_victim = record_fields[74];
  assign head_fill = record_fields[73];
  assign head_refetch = record_fields[72];
  assign head_tag = record_fields[71:49];
  assign head_victim_tag = record_fields[48:26];
  assign head_set = record_fields[25:6];
  assign head_way = record_fields[5:3];
  assign head_retired_way = record_fields[2:0];

  // The queue advances in the cycle after the last record of an entry is
  // taken, which keeps the record flags out of the pointer update.
  assign record_load = record_waiting & ~record_pop & (~fill_valid | fill_ready);
  assign record_last = (head_wb_retired ? 2'd1 : 2'd0) + (head_wb_victim ? 2'd1 : 2'd0) + (head_fill ? 2'd1 : 2'd0) == 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      record_pop <= 1'b0;
    end
    else begin
      record_pop <= record_load & record_last;
      if (record_load)
        fill_valid <= 1'b1;
      else if (fill_ready)
        fill_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (record_load) begin
      fill_set <= head_set;
      record_entry <= record_head;
      record_final <= record_last;
      if (head_wb_retired) begin
        fill_op <= OP_WRITEBACK;
        fill_tag <= head_tag;
        fill_way <= head_retired_way;
      end
      else if (head_wb_victim) begin
        fill_op <= OP_WRITEBACK;
        fill_tag <= head_victim_tag;
        fill_way <= head_way;
      end
      else begin
        fill_op <= head_refetch ? OP_REFETCH : OP_FILL;
        fill_tag <= head_tag;
        fill_way <= head_way;
      end
    end
  end

  assign record_take = record_load;
  assign record_take_index = record_head;
  assign record_done = fill_valid & fill_ready & record_final;
  assign record_done_index = record_entry;

endmodule
