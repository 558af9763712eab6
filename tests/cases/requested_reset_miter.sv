// Equivalence miter of slice_cfg against a copy with one injected fault.
module requested_reset_miter (
  input        clk,
  input        rst_n,
  input        cfg_valid,
  input        cfg_write,
  input [3:0]  cfg_addr,
  input [31:0] cfg_wdata,
  input [19:0] scrub_set,
  input        init_take,
  input [5:0]  live_count,
  input        q0_empty,
  input        count_corrected,
  input [7:0]  count_uncorrectable,
  input        count_drop,
  input        map_read_grant,
  input        map_data_valid,
  input [7:0]  map_bits,
  input        retire_ack,
  input        counts_read_grant,
  input        counts_data_valid,
  input [15:0] counts
);

  // OUTPUTS
  wire        good_cfg_rvalid,     fault_cfg_rvalid;
  wire [31:0] good_cfg_rdata,      fault_cfg_rdata;
  wire        good_ready,          fault_ready;
  wire        good_clear_active,   fault_clear_active;
  wire [7:0]  good_clear_address,  fault_clear_address;
  wire        good_scrub_enable,   fault_scrub_enable;
  wire [15:0] good_scrub_interval, fault_scrub_interval;
  wire        good_init_valid,     fault_init_valid;
  wire [19:0] good_init_set,       fault_init_set;
  wire [10:0] good_region_select,  fault_region_select;
  wire        good_map_read,       fault_map_read;
  wire        good_retire_valid,   fault_retire_valid;
  wire [7:0]  good_retire_mask,    fault_retire_mask;
  wire        good_counts_read,    fault_counts_read;

  // COPIES
  slice_cfg good (
    .clk(clk), .rst_n(rst_n),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_rvalid(good_cfg_rvalid), .cfg_rdata(good_cfg_rdata),
    .ready(good_ready), .clear_active(good_clear_active), .clear_address(good_clear_address),
    .scrub_enable(good_scrub_enable), .scrub_interval(good_scrub_interval), .scrub_set(scrub_set),
    .init_valid(good_init_valid), .init_set(good_init_set), .init_take(init_take),
    .live_count(live_count), .q0_empty(q0_empty),
    .count_corrected(count_corrected), .count_uncorrectable(count_uncorrectable), .count_drop(count_drop),
    .region_select(good_region_select), .map_read(good_map_read), .map_read_grant(map_read_grant),
    .map_data_valid(map_data_valid), .map_bits(map_bits),
    .retire_valid(good_retire_valid), .retire_mask(good_retire_mask), .retire_ack(retire_ack),
    .counts_read(good_counts_read), .counts_read_grant(counts_read_grant),
    .counts_data_valid(counts_data_valid), .counts(counts)
  );

  slice_cfg_fault fault (
    .clk(clk), .rst_n(rst_n),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_rvalid(fault_cfg_rvalid), .cfg_rdata(fault_cfg_rdata),
    .ready(fault_ready), .clear_active(fault_clear_active), .clear_address(fault_clear_address),
    .scrub_enable(fault_scrub_enable), .scrub_interval(fault_scrub_interval), .scrub_set(scrub_set),
    .init_valid(fault_init_valid), .init_set(fault_init_set), .init_take(init_take),
    .live_count(live_count), .q0_empty(q0_empty),
    .count_corrected(count_corrected), .count_uncorrectable(count_uncorrectable), .count_drop(count_drop),
    .region_select(fault_region_select), .map_read(fault_map_read), .map_read_grant(map_read_grant),
    .map_data_valid(map_data_valid), .map_bits(map_bits),
    .retire_valid(fault_retire_valid), .retire_mask(fault_retire_mask), .retire_ack(retire_ack),
    .counts_read(fault_counts_read), .counts_read_grant(counts_read_grant),
    .counts_data_valid(counts_data_valid), .counts(counts)
  );

  // FIRST CYCLE
  // Both copies power up in the same, otherwise free, state. Reset is only
  // sampled at the end of the first cycle, so registers without a reset can
  // still load from power-up state in that cycle.
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first) begin
      assume (!rst_n);
      assume (good.busy == fault.busy);
      assume (good.requested == fault.requested);
      assume (good.access_write == fault.access_write);
      assume (good.access_addr == fault.access_addr);
      assume (good.access_data == fault.access_data);
      assume (good.cfg_rvalid == fault.cfg_rvalid);
      assume (good.cfg_rdata == fault.cfg_rdata);
      assume (good.scrub_on == fault.scrub_on);
      assume (good.init_first == fault.init_first);
      assume (good.init_last == fault.init_last);
      assume (good.interval == fault.interval);
      assume (good.region_select == fault.region_select);
      assume (good.corrected_event == fault.corrected_event);
      assume (good.uncorrectable_ways == fault.uncorrectable_ways);
      assume (good.drop_event == fault.drop_event);
      assume (good.corrected_count == fault.corrected_count);
      assume (good.uncorrectable_count == fault.uncorrectable_count);
      assume (good.drop_count == fault.drop_count);
      assume (good.clear_active == fault.clear_active);
      assume (good.clear_address == fault.clear_address);
      assume (good.init_active == fault.init_active);
      assume (good.cursor_done == fault.cursor_done);
      assume (good.ready == fault.ready);
      assume (good.cursor == fault.cursor);
    end
  end

  // OUTPUTS EQUAL
  always @* begin
    if (!first) begin
      assert (good_cfg_rvalid == fault_cfg_rvalid);
      assert (good_cfg_rdata == fault_cfg_rdata);
      assert (good_ready == fault_ready);
      assert (good_clear_active == fault_clear_active);
      assert (good_clear_address == fault_clear_address);
      assert (good_scrub_enable == fault_scrub_enable);
      assert (good_scrub_interval == fault_scrub_interval);
      assert (good_init_valid == fault_init_valid);
      assert (good_init_set == fault_init_set);
      assert (good_region_select == fault_region_select);
      assert (good_map_read == fault_map_read);
      assert (good_retire_valid == fault_retire_valid);
      assert (good_retire_mask == fault_retire_mask);
      assert (good_counts_read == fault_counts_read);
    end
  end

  // STRENGTHENING
  // The copies may differ in requested only while no access is open.
  always @* begin
    if (!first) begin
      assert (good.busy == fault.busy);
      assert (good.access_write == fault.access_write);
      assert (good.access_addr == fault.access_addr);
      assert (good.access_data == fault.access_data);
      assert (good.requested == fault.requested || !good.busy);
    end
  end

endmodule
