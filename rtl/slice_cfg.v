// Slice registers, counters, SRAM clear after reset and tag initialization.
module slice_cfg (
  input             clk,
  input             rst_n,

  input             cfg_valid,
  input             cfg_write,
  input      [3:0]  cfg_addr,
  input      [31:0] cfg_wdata,
  output reg        cfg_rvalid,
  output reg [31:0] cfg_rdata,

  output reg        ready,
  output reg        clear_active,
  output reg [7:0]  clear_address,
  output            scrub_enable,
  output     [15:0] scrub_interval,
  input      [19:0] scrub_set,

  output            init_valid,
  output     [19:0] init_set,
  input             init_take,
  input      [5:0]  live_count,
  input             q0_empty,

  input             count_corrected,
  input      [7:0]  count_uncorrectable,
  input             count_drop,

  output reg [10:0] region_select,
  output            map_read,
  input             map_read_grant,
  input             map_data_valid,
  input      [7:0]  map_bits,
  output            retire_valid,
  output     [7:0]  retire_mask,
  input             retire_ack,
  output            counts_read,
  input             counts_read_grant,
  input             counts_data_valid,
  input      [15:0] counts
);

  localparam CTRL              = 4'd0;
  localparam STATUS            = 4'd1;
  localparam INIT_FIRST        = 4'd2;
  localparam INIT_LAST         = 4'd3;
  localparam SCRUB_INTERVAL    = 4'd4;
  localparam SCRUB_SET         = 4'd5;
  localparam CORRECTED_COUNT   = 4'd6;
  localparam UNCORR_COUNT      = 4'd7;
  localparam RETIRE_DROP_COUNT = 4'd8;
  localparam REGION_SELECT     = 4'd9;
  localparam REGION_WAYS       = 4'd10;
  localparam REGION_COUNTS     = 4'd11;

  // REGISTERS
  reg        scrub_on;
  reg [19:0] init_first;
  reg [19:0] init_last;
  reg [15:0] interval;
  reg [15:0] corrected_count;
  reg [15:0] uncorrectable_count;
  reg [15:0] drop_count;
  reg        init_active;
  reg        cursor_done;
  reg [19:0] cursor;

  assign scrub_interval = (interval == 16'd0) ? 16'd1 : interval;
  assign scrub_enable = scrub_on & ready;

  // ACCESS
  // An access is held for one cycle before it is decoded. Region reads wait
  // for their SRAM, and a region write waits until its retirement is
  // registered.
  reg        busy;
  reg        requested;
  reg        access_write;
  reg [3:0]  access_addr;
  reg [19:0] access_data;

  wire ways_read;
  wire ways_write;
  wire counts_access;
  wire waits;
  wire finish;

  assign ways_read = busy & ~access_write & (access_addr == REGION_WAYS);
  assign ways_write = busy & access_write & (access_addr == REGION_WAYS) & (|access_data[7:0]);
  assign counts_access = busy & ~access_write & (access_addr == REGION_COUNTS);
  assign waits = ways_read | ways_write | counts_access;

  assign map_read = ways_read & ~requested;
  assign counts_read = counts_access & ~requested;
  assign retire_valid = ways_write;
  assign retire_mask = access_data[7:0];

  assign finish = busy & (~waits |
                          (ways_read & map_data_valid) |
                          (ways_write & retire_ack) |
                          (counts_access & counts_data_valid));

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      requested <= 1'b0;
    end
    else begin
      if (cfg_valid)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;

      if (cfg_valid)
        requested <= 1'b0;
      else if ((map_read & map_read_grant) | (counts_read & counts_read_grant))
        requested <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_data <= cfg_wdata[19:0];
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @* begin
    case (access_addr)
      CTRL:              read_value = {31'd0, scrub_on};
      STATUS:            read_value = {18'd0, live_count, 5'd0, clear_active, init_active, ready};
      INIT_FIRST:        read_value = {12'd0, init_first};
      INIT_LAST:         read_value = {12'd0, init_last};
      SCRUB_INTERVAL:    read_value = {16'd0, scrub_interval};
      SCRUB_SET:         read_value = {12'd0, scrub_set};
      CORRECTED_COUNT:   read_value = {16'd0, corrected_count};
      UNCORR_COUNT:      read_value = {16'd0, uncorrectable_count};
      RETIRE_DROP_COUNT: read_value = {16'd0, drop_count};
      REGION_SELECT:     read_value = {21'd0, region_select};
      REGION_WAYS:       read_value = {24'd0, map_bits};
      REGION_COUNTS:     read_value = {16'd0, counts};
      default:           read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      cfg_rvalid <= 1'b0;
    else
      cfg_rvalid <= finish;
  end

  always @(posedge clk) begin
    if (finish)
      cfg_rdata <= access_write ? 32'd0 : read_value;
  end

  // REGISTER WRITES
  wire write_now;
  wire start_init;

  assign write_now = finish & access_write;
  assign start_init = write_now & (access_addr == CTRL) & access_data[1] & ~init_active & ~clear_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      scrub_on <= 1'b0;
      init_first <= 20'd0;
      init_last <= 20'hFFFFF;
      interval <= 16'd64;
      region_select <= 11'd0;
    end
    else if (write_now) begin
      case (access_addr)
        CTRL:           scrub_on <= access_data[0];
        INIT_FIRST:     init_first <= access_data[19:0];
        INIT_LAST:      init_last <= access_data[19:0];
        SCRUB_INTERVAL: interval <= access_data[15:0];
        REGION_SELECT:  region_select <= access_data[10:0];
        default:        ;
      endcase
    end
  end

  // COUNTERS
  // Increments are registered first to keep the decision timing off the adders.
  reg        corrected_event;
  reg [7:0]  uncorrectable_ways;
  reg        drop_event;
  wire [3:0] uncorrectable_total;
  wire [16:0] corrected_sum;
  wire [16:0] uncorrectable_sum;
  wire [16:0] drop_sum;

  assign uncorrectable_total = {3'd0, uncorrectable_ways[0]} + {3'd0, uncorrectable_ways[1]} +
                               {3'd0, uncorrectable_ways[2]} + {3'd0, uncorrectable_ways[3]} +
                               {3'd0, uncorrectable_ways[4]} + {3'd0, uncorrectable_ways[5]} +
                               {3'd0, uncorrectable_ways[6]} + {3'd0, uncorrectable_ways[7]};
  assign corrected_sum = {1'b0, corrected_count} + {16'd0, corrected_event};
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + {13'd0, uncorrectable_total};
  assign drop_sum = {1'b0, drop_count} + {16'd0, drop_event};

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= 1'b0;
      uncorrectable_ways <= 8'd0;
      drop_event <= 1'b0;
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
      drop_count <= 16'd0;
    end
    else begin
      corrected_event <= count_corrected;
      uncorrectable_ways <= count_uncorrectable;
      drop_event <= count_drop;
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // SRAM CLEAR, INITIALIZATION AND READY
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= 8'd0;
      init_active <= 1'b0;
      cursor_done <= 1'b0;
      ready <= 1'b0;
    end
    else begin
      if (clear_active) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'hFF)
          clear_active <= 1'b0;
      end

      if (start_init) begin
        init_active <= 1'b1;
        cursor_done <= 1'b0;
        ready <= 1'b0;
      end
      else if (init_active & cursor_done & q0_empty & (live_count == 6'd0)) begin
        init_active <= 1'b0;
        ready <= 1'b1;
      end
      else if (init_take & (cursor == init_last)) begin
        cursor_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_init)
      cursor <= init_first;
    else if (init_take)
      cursor <= cursor + 20'd1;
  end

  assign init_valid = init_active & ~cursor_done;
  assign init_set = cursor;

endmodule
