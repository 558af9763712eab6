// Retirement queue: regions whose retired ways still have to reach the map.
module retire_queue (
  input         clk,
  input         rst_n,
  input         clear_active,

  input         decide_valid,
  input  [10:0] decide_region,
  input  [7:0]  decide_mask,
  input         cfg_valid,
  input  [10:0] cfg_region,
  input  [7:0]  cfg_mask,
  output        cfg_ack,

  output        reg_valid,
  output [10:0] reg_region,
  output [7:0]  reg_mask,
  output        reg_drop,

  input  [10:0] probe_region,
  output [7:0]  probe_mask,

  output        map_read,
  output        map_write,
  output [7:0]  map_address,
  output [63:0] map_data,
  input         map_read_grant,
  input  [63:0] map_word
);

  localparam IDLE  = 2'd0;
  localparam READ  = 2'd1;
  localparam DATA  = 2'd2;
  localparam WRITE = 2'd3;

  reg [7:0]  slot_valid;
  reg [87:0] slot_region;
  reg [63:0] slot_mask;
  reg [1:0]  state;
  reg [2:0]  busy;                     // slot under read-modify-write
  reg        redo;                     // merged after its write data was taken

  // REGISTRATION
  // The pipeline's retirement goes first and a register write waits for a
  // free cycle.
  wire       request;
  wire [7:0] match;
  wire       merge;
  wire [7:0] free_grant;
  wire       free_any;

  assign request = decide_valid | cfg_valid;
  assign reg_region = decide_valid ? decide_region : cfg_region;
  assign reg_mask = decide_valid ? decide_mask : cfg_mask;
  assign cfg_ack = cfg_valid & ~decide_valid;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_match
      assign match[slot] = slot_valid[slot] & (slot_region[11*slot +: 11] == reg_region);
    end
  endgenerate

  assign merge = |match;

  pick_first #(
    .WIDTH       (8),
    .INDEX_WIDTH (3)
  ) u_free (
    .request (~slot_valid),
    .grant   (free_grant),
    .index   (),
    .any     (free_any)
  );

  assign reg_valid = request & (merge | free_any);
  assign reg_drop = request & ~merge & ~free_any;

  // PROBE
  reg [7:0] probe_result;
  integer   i;

  always @* begin
    probe_result = 8'd0;
    for (i = 0; i < 8; i = i + 1)
      if (slot_valid[i] && slot_region[11*i +: 11] == probe_region)
        probe_result = probe_result | slot_mask[8*i +: 8];
  end

  assign probe_mask = probe_result;

  // MAP READ-MODIFY-WRITE
  // The slot under service is held in a register, so the SRAM address comes
  // from flops. An empty slot there is replaced by the first valid one.
  wire [2:0]  next_slot;
  wire [10:0] busy_region;
  wire [7:0]  busy_mask;
  wire        busy_merge;

  pick_first #(
    .WIDTH       (8),
    .INDEX_WIDTH (3)
  ) u_next (
    .request (slot_valid),
    .grant   (),
    .index   (next_slot),
    .any     ()
  );

  assign busy_region = slot_region[11*busy +: 11];
  assign busy_mask = slot_mask[8*busy +: 8];
  assign busy_merge = reg_valid & match[busy];

  assign map_read = (state == IDLE) & slot_valid[busy] & ~clear_active;
  assign map_write = (state == DATA);
  assign map_address = busy_region[10:3];
  assign map_data = map_word | ({56'd0, busy_mask} << {busy_region[2:0], 3'd0});

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 3'd0;
      redo <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (map_read & map_read_grant) begin
            state <= READ;
            redo <= 1'b0;
          end
          else if (!slot_valid[busy]) begin
            busy <= next_slot;
          end
        end
        READ: begin
          state <= DATA;
        end
        DATA: begin
          state <= WRITE;
          if (busy_merge)
            redo <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SLOTS
  // A slot leaves once its write has landed, unless a merge came too late
  // for the write data, in which case it is written again.
  integer j;
  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
    end
    else begin
      for (j = 0; j < 8; j = j + 1) begin
        if (reg_valid & ~merge & free_grant[j])
          slot_valid[j] <= 1'b1;
        else if ((state == WRITE) && (busy == j[2:0]) && !redo && !busy_merge)
          slot_valid[j] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (reg_valid & ~merge & free_grant[k]) begin
        slot_region[11*k +: 11] <= reg_region;
        slot_mask[8*k +: 8] <= reg_mask;
      end
      else if (reg_valid & match[k]) begin
        slot_mask[8*k +: 8] <= slot_mask[8*k +: 8] | reg_mask;
      end
    end
  end

endmodule
