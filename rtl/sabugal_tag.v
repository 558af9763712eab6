// Sabugal-TAG top: eight tag slices, home-agent and backing-memory steering, and RAS registers.
module sabugal_tag (
    // HBM tag ports
    output wire [7:0]    tag_rd_valid,
    input  wire [7:0]    tag_rd_ready,
    output wire [159:0]  tag_rd_set,
    output wire [47:0]   tag_rd_id,
    output wire [7:0]    tag_wr_valid,
    output wire [159:0]  tag_wr_set,
    output wire [2047:0] tag_wr_data,
    output wire [7:0]    tag_wr_release,
    input  wire [7:0]    tag_rsp_valid,
    input  wire [47:0]   tag_rsp_id,
    input  wire [2047:0] tag_rsp_data,
    // home agent 0
    input  wire          ha0_req_valid,
    output wire          ha0_req_ready,
    input  wire          ha0_req_write,
    input  wire [45:0]   ha0_req_addr,
    input  wire [7:0]    ha0_req_id,
    output wire          ha0_rsp_valid,
    input  wire          ha0_rsp_ready,
    output wire [7:0]    ha0_rsp_id,
    output wire          ha0_rsp_hit,
    output wire [2:0]    ha0_rsp_way,
    output wire [1:0]    ha0_rsp_status,
    // home agent 1
    input  wire          ha1_req_valid,
    output wire          ha1_req_ready,
    input  wire          ha1_req_write,
    input  wire [45:0]   ha1_req_addr,
    input  wire [7:0]    ha1_req_id,
    output wire          ha1_rsp_valid,
    input  wire          ha1_rsp_ready,
    output wire [7:0]    ha1_rsp_id,
    output wire          ha1_rsp_hit,
    output wire [2:0]    ha1_rsp_way,
    output wire [1:0]    ha1_rsp_status,
    // backing memory
    output wire          bm_req_valid,
    input  wire          bm_req_ready,
    output wire [1:0]    bm_req_op,
    output wire [45:0]   bm_req_addr,
    output wire [2:0]    bm_req_way,
    // AHB-Lite and interrupt
    input  wire          ahb_hsel,
    input  wire [11:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [2:0]    ahb_hburst,
    input  wire [3:0]    ahb_hprot,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output wire [31:0]   ahb_hrdata,
    output wire          ras_irq,
    // clocks, resets and scan
    input  wire          clk,
    input  wire          hclk,
    input  wire          rst_n,
    input  wire          hresetn,
    input  wire          scan_en,
    input  wire [35:0]   scan_in,
    output wire [35:0]   scan_out
);

// RESETS
wire core_rst_n;
wire fabric_rst_n;

// SLICE LOOKUPS
wire [7:0]   ha0_head_slice;
wire         ha0_head_write;
wire [42:0]  ha0_head_line;
wire [7:0]   ha0_head_id;
wire [7:0]   ha0_head_grant;
wire [7:0]   ha1_head_slice;
wire         ha1_head_write;
wire [42:0]  ha1_head_line;
wire [7:0]   ha1_head_id;
wire [7:0]   ha1_head_grant;
wire [7:0]   slice_req_valid;
wire [7:0]   slice_req_ready;
wire [7:0]   slice_req_write;
wire [183:0] slice_req_tag;
wire [159:0] slice_req_set;
wire [7:0]   slice_req_port;
wire [63:0]  slice_req_id;

// SLICE RESPONSES
wire [7:0]   slice_rsp_valid;
wire [7:0]   slice_rsp_ready;
wire [7:0]   slice_rsp_port;
wire [63:0]  slice_rsp_id;
wire [7:0]   slice_rsp_hit;
wire [23:0]  slice_rsp_way;
wire [15:0]  slice_rsp_status;
wire [7:0]   buffer_valid;
wire [7:0]   buffer_port;
wire [63:0]  buffer_id;
wire [7:0]   buffer_hit;
wire [23:0]  buffer_way;
wire [15:0]  buffer_status;
wire [7:0]   ha0_buffer_grant;
wire [7:0]   ha1_buffer_grant;
wire [7:0]   ha0_holding;
wire [7:0]   ha1_holding;
wire [7:0]   ha0_released;
wire [7:0]   ha1_released;
wire [7:0]   oldest_port;

// FILL RECORDS
wire [7:0]   fill_valid;
wire [7:0]   fill_ready;
wire [15:0]  fill_op;
wire [183:0] fill_tag;
wire [159:0] fill_set;
wire [23:0]  fill_way;

// CONFIGURATION AND EVENTS
wire [7:0]   cfg_valid;
wire         cfg_write;
wire [3:0]   cfg_addr;
wire [31:0]  cfg_wdata;
wire [7:0]   cfg_rvalid;
wire [255:0] cfg_rdata;
wire [7:0]   evt_valid;
wire [23:0]  evt_kind;
wire [159:0] evt_set;
wire [23:0]  evt_way;
wire         core_up;
wire         core_ready;
wire         host_valid;
wire         host_write;
wire [2:0]   host_slice;
wire [3:0]   host_reg;
wire [31:0]  host_wdata;
wire         host_done;
wire         host_error;
wire [31:0]  host_rdata;
wire         event_valid;
wire [6:0]   event_kinds;
wire         event_log_valid;
wire         event_log_overflow;
wire [2:0]   event_log_slice;
wire [19:0]  event_log_set;
wire [2:0]   event_log_way;
wire         cause_write;
wire         mask_write;
wire         errlog_write;
wire [31:0]  write_data;
wire [6:0]   cause_pending;
wire [6:0]   cause_mask;
wire         cause_active;
wire [2:0]   cause_top;
wire         errlog_valid;
wire         errlog_overflow;
wire [2:0]   errlog_slice;
wire [19:0]  errlog_set;
wire [2:0]   errlog_way;

genvar s;

// RESET SYNCHRONIZERS
reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
);

reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (fabric_rst_n)
);

// HOME-AGENT REQUESTS
ha_ingress u_ha0_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_valid  (ha0_req_valid),
    .req_ready  (ha0_req_ready),
    .req_write  (ha0_req_write),
    .req_addr   (ha0_req_addr),
    .req_id     (ha0_req_id),
    .head_slice (ha0_head_slice),
    .head_write (ha0_head_write),
    .head_line  (ha0_head_line),
    .head_id    (ha0_head_id),
    .head_grant (ha0_head_grant)
);

ha_ingress u_ha1_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_valid  (ha1_req_valid),
    .req_ready  (ha1_req_ready),
    .req_write  (ha1_req_write),
    .req_addr   (ha1_req_addr),
    .req_id     (ha1_req_id),
    .head_slice (ha1_head_slice),
    .head_write (ha1_head_write),
    .head_line  (ha1_head_line),
    .head_id    (ha1_head_id),
    .head_grant (ha1_head_grant)
);

generate
    for (s = 0; s < 8; s = s + 1) begin : gen_request
        req_arbiter u_req_arbiter (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .port0_valid (ha0_head_slice[s]),
            .port0_write (ha0_head_write),
            .port0_line  (ha0_head_line),
            .port0_id    (ha0_head_id),
            .port0_grant (ha0_head_grant[s]),
            .port1_valid (ha1_head_slice[s]),
            .port1_write (ha1_head_write),
            .port1_line  (ha1_head_line),
            .port1_id    (ha1_head_id),
            .port1_grant (ha1_head_grant[s]),
            .req_valid   (slice_req_valid[s]),
            .req_ready   (slice_req_ready[s]),
            .req_write   (slice_req_write[s]),
            .req_tag     (slice_req_tag[23*s +: 23]),
            .req_set     (slice_req_set[20*s +: 20]),
            .req_port    (slice_req_port[s]),
            .req_id      (slice_req_id[8*s +: 8])
        );
    end
endgenerate

// HOME-AGENT RESPONSES
generate
    for (s = 0; s < 8; s = s + 1) begin : gen_response
        skid_buffer #(
            .WIDTH (15)
        ) u_rsp_buffer (
            .clk       (clk),
            .rst_n     (core_rst_n),
            .in_valid  (slice_rsp_valid[s]),
            .in_ready  (slice_rsp_ready[s]),
            .in_data   ({slice_rsp_port[s], slice_rsp_id[8*s +: 8], slice_rsp_hit[s], slice_rsp_way[3*s +: 3], slice_rsp_status[2*s +: 2]}),
            .out_valid (buffer_valid[s]),
            .out_ready (ha0_buffer_grant[s] | ha1_buffer_grant[s]),
            .out_data  ({buffer_port[s], buffer_id[8*s +: 8], buffer_hit[s], buffer_way[3*s +: 3], buffer_status[2*s +: 2]})
        );
    end
endgenerate

ha_egress #(
    .PORT (0)
) u_ha0_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .buffer_valid  (buffer_valid),
    .buffer_port   (buffer_port),
    .buffer_id     (buffer_id),
    .buffer_hit    (buffer_hit),
    .buffer_way    (buffer_way),
    .buffer_status (buffer_status),
    .buffer_grant  (ha0_buffer_grant),
    .other_holding (ha1_holding),
    .holding       (ha0_holding),
    .oldest_port   (oldest_port),
    .released      (ha0_released),
    .rsp_valid     (ha0_rsp_valid),
    .rsp_ready     (ha0_rsp_ready),
    .rsp_id        (ha0_rsp_id),
    .rsp_hit       (ha0_rsp_hit),
    .rsp_way       (ha0_rsp_way),
    .rsp_status    (ha0_rsp_status)
);

ha_egress #(
    .PORT (1)
) u_ha1_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .buffer_valid  (buffer_valid),
    .buffer_port   (buffer_port),
    .buffer_id     (buffer_id),
    .buffer_hit    (buffer_hit),
    .buffer_way    (buffer_way),
    .buffer_status (buffer_status),
    .buffer_grant  (ha1_buffer_grant),
    .other_holding (ha0_holding),
    .holding       (ha1_holding),
    .oldest_port   (oldest_port),
    .released      (ha1_released),
    .rsp_valid     (ha1_rsp_valid),
    .rsp_ready     (ha1_rsp_ready),
    .rsp_id        (ha1_rsp_id),
    .rsp_hit       (ha1_rsp_hit),
    .rsp_way       (ha1_rsp_way),
    .rsp_status    (ha1_rsp_status)
);

response_order u_response_order (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ha0_grant   (ha0_buffer_grant),
    .ha1_grant   (ha1_buffer_grant),
    .ha0_release (ha0_released),
    .ha1_release (ha1_released),
    .oldest_port (oldest_port)
);

// BACKING MEMORY
bm_arbiter u_bm_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_op      (fill_op),
    .fill_tag     (fill_tag),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .bm_req_valid (bm_req_valid),
    .bm_req_ready (bm_req_ready),
    .bm_req_op    (bm_req_op),
    .bm_req_addr  (bm_req_addr),
    .bm_req_way   (bm_req_way)
);

// CONFIGURATION BRIDGE
cfg_bridge u_cfg_bridge (
    .hclk         (hclk),
    .fabric_rst_n (fabric_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_slice   (host_slice),
    .host_reg     (host_reg),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .core_ready   (core_ready),
    .core_up      (core_up),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
);

// EVENTS
event_sync u_event_sync (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_up            (core_up),
    .hclk               (hclk),
    .fabric_rst_n       (fabric_rst_n),
    .evt_valid          (evt_valid),
    .evt_kind           (evt_kind),
    .evt_set            (evt_set),
    .evt_way            (evt_way),
    .event_valid        (event_valid),
    .event_kinds        (event_kinds),
    .event_log_valid    (event_log_valid),
    .event_log_overflow (event_log_overflow),
    .event_log_slice    (event_log_slice),
    .event_log_set      (event_log_set),
    .event_log_way      (event_log_way)
);

ras_cause u_ras_cause (
    .hclk               (hclk),
    .rst_n              (fabric_rst_n),
    .scan_en            (scan_en),
    .event_valid        (event_valid),
    .event_kinds        (event_kinds),
    .event_log_valid    (event_log_valid),
    .event_log_overflow (event_log_overflow),
    .event_log_slice    (event_log_slice),
    .event_log_set      (event_log_set),
    .event_log_way      (event_log_way),
    .cause_write        (cause_write),
    .mask_write         (mask_write),
    .errlog_write       (errlog_write),
    .write_data         (write_data),
    .cause_pending      (cause_pending),
    .cause_mask         (cause_mask),
    .cause_active       (cause_active),
    .cause_top          (cause_top),
    .errlog_valid       (errlog_valid),
    .errlog_overflow    (errlog_overflow),
    .errlog_slice       (errlog_slice),
    .errlog_set         (errlog_set),
    .errlog_way         (errlog_way),
    .ras_irq            (ras_irq)
);

// AHB-LITE REGISTERS
// ahb_hburst and ahb_hprot are not decoded: every beat is handled on its own.
ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .rst_n           (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .cause_write     (cause_write),
    .mask_write      (mask_write),
    .errlog_write    (errlog_write),
    .write_data      (write_data),
    .cause_pending   (cause_pending),
    .cause_mask      (cause_mask),
    .cause_active    (cause_active),
    .cause_top       (cause_top),
    .errlog_valid    (errlog_valid),
    .errlog_overflow (errlog_overflow),
    .errlog_slice    (errlog_slice),
    .errlog_set      (errlog_set),
    .errlog_way      (errlog_way),
    .core_ready      (core_ready),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_slice      (host_slice),
    .host_reg        (host_reg),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_rdata      (host_rdata)
);

// SLICES
// Slice s is placed in column s mod 4 from the west, row s div 4 from the south.
// The chains of the top's own registers are stitched after placement.
assign scan_out[35:32] = 4'd0;

tag_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .tag_rd_valid   (tag_rd_valid[0]),
    .tag_rd_ready   (tag_rd_ready[0]),
    .tag_rd_set     (tag_rd_set[19:0]),
    .tag_rd_id      (tag_rd_id[5:0]),
    .tag_wr_valid   (tag_wr_valid[0]),
    .tag_wr_set     (tag_wr_set[19:0]),
    .tag_wr_data    (tag_wr_data[255:0]),
    .tag_wr_release (tag_wr_release[0]),
    .tag_rsp_valid  (tag_rsp_valid[0]),
    .tag_rsp_id     (tag_rsp_id[5:0]),
    .tag_rsp_data   (tag_rsp_data[255:0]),
    .req_valid      (slice_req_valid[0]),
    .req_ready      (slice_req_ready[0]),
    .req_write      (slice_req_write[0]),
    .req_tag        (slice_req_tag[22:0]),
    .req_set        (slice_req_set[19:0]),
    .req_port       (slice_req_port[0]),
    .req_id         (slice_req_id[7:0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_ready      (slice_rsp_ready[0]),
    .rsp_port       (slice_rsp_port[0]),
    .rsp_id         (slice_rsp_id[7:0]),
    .rsp_hit        (slice_rsp_hit[0]),
    .rsp_way        (slice_rsp_way[2:0]),
    .rsp_status     (slice_rsp_status[1:0]),
    .fill_valid     (fill_valid[0]),
    .fill_ready     (fill_ready[0]),
    .fill_op        (fill_op[1:0]),
    .fill_tag       (fill_tag[22:0]),
    .fill_set       (fill_set[19:0]),
    .fill_way       (fill_way[2:0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .evt_valid      (evt_valid[0]),
    .evt_kind       (evt_kind[2:0]),
    .evt_set        (evt_set[19:0]),
    .evt_way        (evt_way[2:0])
);

tag_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .tag_rd_valid   (tag_rd_valid[1]),
    .tag_rd_ready   (tag_rd_ready[1]),
    .tag_rd_set     (tag_rd_set[39:20]),
    .tag_rd_id      (tag_rd_id[11:6]),
    .tag_wr_valid   (tag_wr_valid[1]),
    .tag_wr_set     (tag_wr_set[39:20]),
    .tag_wr_data    (tag_wr_data[511:256]),
    .tag_wr_release (tag_wr_release[1]),
    .tag_rsp_valid  (tag_rsp_valid[1]),
    .tag_rsp_id     (tag_rsp_id[11:6]),
    .tag_rsp_data   (tag_rsp_data[511:256]),
    .req_valid      (slice_req_valid[1]),
    .req_ready      (slice_req_ready[1]),
    .req_write      (slice_req_write[1]),
    .req_tag        (slice_req_tag[45:23]),
    .req_set        (slice_req_set[39:20]),
    .req_port       (slice_req_port[1]),
    .req_id         (slice_req_id[15:8]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_ready      (slice_rsp_ready[1]),
    .rsp_port       (slice_rsp_port[1]),
    .rsp_id         (slice_rsp_id[15:8]),
    .rsp_hit        (slice_rsp_hit[1]),
    .rsp_way        (slice_rsp_way[5:3]),
    .rsp_status     (slice_rsp_status[3:2]),
    .fill_valid     (fill_valid[1]),
    .fill_ready     (fill_ready[1]),
    .fill_op        (fill_op[3:2]),
    .fill_tag       (fill_tag[45:23]),
    .fill_set       (fill_set[39:20]),
    .fill_way       (fill_way[5:3]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .evt_valid      (evt_valid[1]),
    .evt_kind       (evt_kind[5:3]),
    .evt_set        (evt_set[39:20]),
    .evt_way        (evt_way[5:3])
);

tag_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .tag_rd_valid   (tag_rd_valid[2]),
    .tag_rd_ready   (tag_rd_ready[2]),
    .tag_rd_set     (tag_rd_set[59:40]),
    .tag_rd_id      (tag_rd_id[17:12]),
    .tag_wr_valid   (tag_wr_valid[2]),
    .tag_wr_set     (tag_wr_set[59:40]),
    .tag_wr_data    (tag_wr_data[767:512]),
    .tag_wr_release (tag_wr_release[2]),
    .tag_rsp_valid  (tag_rsp_valid[2]),
    .tag_rsp_id     (tag_rsp_id[17:12]),
    .tag_rsp_data   (tag_rsp_data[767:512]),
    .req_valid      (slice_req_valid[2]),
    .req_ready      (slice_req_ready[2]),
    .req_write      (slice_req_write[2]),
    .req_tag        (slice_req_tag[68:46]),
    .req_set        (slice_req_set[59:40]),
    .req_port       (slice_req_port[2]),
    .req_id         (slice_req_id[23:16]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_ready      (slice_rsp_ready[2]),
    .rsp_port       (slice_rsp_port[2]),
    .rsp_id         (slice_rsp_id[23:16]),
    .rsp_hit        (slice_rsp_hit[2]),
    .rsp_way        (slice_rsp_way[8:6]),
    .rsp_status     (slice_rsp_status[5:4]),
    .fill_valid     (fill_valid[2]),
    .fill_ready     (fill_ready[2]),
    .fill_op        (fill_op[5:4]),
    .fill_tag       (fill_tag[68:46]),
    .fill_set       (fill_set[59:40]),
    .fill_way       (fill_way[8:6]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .evt_valid      (evt_valid[2]),
    .evt_kind       (evt_kind[8:6]),
    .evt_set        (evt_set[59:40]),
    .evt_way        (evt_way[8:6])
);

tag_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .tag_rd_valid   (tag_rd_valid[3]),
    .tag_rd_ready   (tag_rd_ready[3]),
    .tag_rd_set     (tag_rd_set[79:60]),
    .tag_rd_id      (tag_rd_id[23:18]),
    .tag_wr_valid   (tag_wr_valid[3]),
    .tag_wr_set     (tag_wr_set[79:60]),
    .tag_wr_data    (tag_wr_data[1023:768]),
    .tag_wr_release (tag_wr_release[3]),
    .tag_rsp_valid  (tag_rsp_valid[3]),
    .tag_rsp_id     (tag_rsp_id[23:18]),
    .tag_rsp_data   (tag_rsp_data[1023:768]),
    .req_valid      (slice_req_valid[3]),
    .req_ready      (slice_req_ready[3]),
    .req_write      (slice_req_write[3]),
    .req_tag        (slice_req_tag[91:69]),
    .req_set        (slice_req_set[79:60]),
    .req_port       (slice_req_port[3]),
    .req_id         (slice_req_id[31:24]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_ready      (slice_rsp_ready[3]),
    .rsp_port       (slice_rsp_port[3]),
    .rsp_id         (slice_rsp_id[31:24]),
    .rsp_hit        (slice_rsp_hit[3]),
    .rsp_way        (slice_rsp_way[11:9]),
    .rsp_status     (slice_rsp_status[7:6]),
    .fill_valid     (fill_valid[3]),
    .fill_ready     (fill_ready[3]),
    .fill_op        (fill_op[7:6]),
    .fill_tag       (fill_tag[91:69]),
    .fill_set       (fill_set[79:60]),
    .fill_way       (fill_way[11:9]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .evt_valid      (evt_valid[3]),
    .evt_kind       (evt_kind[11:9]),
    .evt_set        (evt_set[79:60]),
    .evt_way        (evt_way[11:9])
);

tag_slice u_slice4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .tag_rd_valid   (tag_rd_valid[4]),
    .tag_rd_ready   (tag_rd_ready[4]),
    .tag_rd_set     (tag_rd_set[99:80]),
    .tag_rd_id      (tag_rd_id[29:24]),
    .tag_wr_valid   (tag_wr_valid[4]),
    .tag_wr_set     (tag_wr_set[99:80]),
    .tag_wr_data    (tag_wr_data[1279:1024]),
    .tag_wr_release (tag_wr_release[4]),
    .tag_rsp_valid  (tag_rsp_valid[4]),
    .tag_rsp_id     (tag_rsp_id[29:24]),
    .tag_rsp_data   (tag_rsp_data[1279:1024]),
    .req_valid      (slice_req_valid[4]),
    .req_ready      (slice_req_ready[4]),
    .req_write      (slice_req_write[4]),
    .req_tag        (slice_req_tag[114:92]),
    .req_set        (slice_req_set[99:80]),
    .req_port       (slice_req_port[4]),
    .req_id         (slice_req_id[39:32]),
    .rsp_valid      (slice_rsp_valid[4]),
    .rsp_ready      (slice_rsp_ready[4]),
    .rsp_port       (slice_rsp_port[4]),
    .rsp_id         (slice_rsp_id[39:32]),
    .rsp_hit        (slice_rsp_hit[4]),
    .rsp_way        (slice_rsp_way[14:12]),
    .rsp_status     (slice_rsp_status[9:8]),
    .fill_valid     (fill_valid[4]),
    .fill_ready     (fill_ready[4]),
    .fill_op        (fill_op[9:8]),
    .fill_tag       (fill_tag[114:92]),
    .fill_set       (fill_set[99:80]),
    .fill_way       (fill_way[14:12]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[4]),
    .cfg_rdata      (cfg_rdata[159:128]),
    .evt_valid      (evt_valid[4]),
    .evt_kind       (evt_kind[14:12]),
    .evt_set        (evt_set[99:80]),
    .evt_way        (evt_way[14:12])
);

tag_slice u_slice5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .tag_rd_valid   (tag_rd_valid[5]),
    .tag_rd_ready   (tag_rd_ready[5]),
    .tag_rd_set     (tag_rd_set[119:100]),
    .tag_rd_id      (tag_rd_id[35:30]),
    .tag_wr_valid   (tag_wr_valid[5]),
    .tag_wr_set     (tag_wr_set[119:100]),
    .tag_wr_data    (tag_wr_data[1535:1280]),
    .tag_wr_release (tag_wr_release[5]),
    .tag_rsp_valid  (tag_rsp_valid[5]),
    .tag_rsp_id     (tag_rsp_id[35:30]),
    .tag_rsp_data   (tag_rsp_data[1535:1280]),
    .req_valid      (slice_req_valid[5]),
    .req_ready      (slice_req_ready[5]),
    .req_write      (slice_req_write[5]),
    .req_tag        (slice_req_tag[137:115]),
    .req_set        (slice_req_set[119:100]),
    .req_port       (slice_req_port[5]),
    .req_id         (slice_req_id[47:40]),
    .rsp_valid      (slice_rsp_valid[5]),
    .rsp_ready      (slice_rsp_ready[5]),
    .rsp_port       (slice_rsp_port[5]),
    .rsp_id         (slice_rsp_id[47:40]),
    .rsp_hit        (slice_rsp_hit[5]),
    .rsp_way        (slice_rsp_way[17:15]),
    .rsp_status     (slice_rsp_status[11:10]),
    .fill_valid     (fill_valid[5]),
    .fill_ready     (fill_ready[5]),
    .fill_op        (fill_op[11:10]),
    .fill_tag       (fill_tag[137:115]),
    .fill_set       (fill_set[119:100]),
    .fill_way       (fill_way[17:15]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[5]),
    .cfg_rdata      (cfg_rdata[191:160]),
    .evt_valid      (evt_valid[5]),
    .evt_kind       (evt_kind[17:15]),
    .evt_set        (evt_set[119:100]),
    .evt_way        (evt_way[17:15])
);

tag_slice u_slice6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .tag_rd_valid   (tag_rd_valid[6]),
    .tag_rd_ready   (tag_rd_ready[6]),
    .tag_rd_set     (tag_rd_set[139:120]),
    .tag_rd_id      (tag_rd_id[41:36]),
    .tag_wr_valid   (tag_wr_valid[6]),
    .tag_wr_set     (tag_wr_set[139:120]),
    .tag_wr_data    (tag_wr_data[1791:1536]),
    .tag_wr_release (tag_wr_release[6]),
    .tag_rsp_valid  (tag_rsp_valid[6]),
    .tag_rsp_id     (tag_rsp_id[41:36]),
    .tag_rsp_data   (tag_rsp_data[1791:1536]),
    .req_valid      (slice_req_valid[6]),
    .req_ready      (slice_req_ready[6]),
    .req_write      (slice_req_write[6]),
    .req_tag        (slice_req_tag[160:138]),
    .req_set        (slice_req_set[139:120]),
    .req_port       (slice_req_port[6]),
    .req_id         (slice_req_id[55:48]),
    .rsp_valid      (slice_rsp_valid[6]),
    .rsp_ready      (slice_rsp_ready[6]),
    .rsp_port       (slice_rsp_port[6]),
    .rsp_id         (slice_rsp_id[55:48]),
    .rsp_hit        (slice_rsp_hit[6]),
    .rsp_way        (slice_rsp_way[20:18]),
    .rsp_status     (slice_rsp_status[13:12]),
    .fill_valid     (fill_valid[6]),
    .fill_ready     (fill_ready[6]),
    .fill_op        (fill_op[13:12]),
    .fill_tag       (fill_tag[160:138]),
    .fill_set       (fill_set[139:120]),
    .fill_way       (fill_way[20:18]),
    .cfg_valid      (cfg_valid[6]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[6]),
    .cfg_rdata      (cfg_rdata[223:192]),
    .evt_valid      (evt_valid[6]),
    .evt_kind       (evt_kind[20:18]),
    .evt_set        (evt_set[139:120]),
    .evt_way        (evt_way[20:18])
);

tag_slice u_slice7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .tag_rd_valid   (tag_rd_valid[7]),
    .tag_rd_ready   (tag_rd_ready[7]),
    .tag_rd_set     (tag_rd_set[159:140]),
    .tag_rd_id      (tag_rd_id[47:42]),
    .tag_wr_valid   (tag_wr_valid[7]),
    .tag_wr_set     (tag_wr_set[159:140]),
    .tag_wr_data    (tag_wr_data[2047:1792]),
    .tag_wr_release (tag_wr_release[7]),
    .tag_rsp_valid  (tag_rsp_valid[7]),
    .tag_rsp_id     (tag_rsp_id[47:42]),
    .tag_rsp_data   (tag_rsp_data[2047:1792]),
    .req_valid      (slice_req_valid[7]),
    .req_ready      (slice_req_ready[7]),
    .req_write      (slice_req_write[7]),
    .req_tag        (slice_req_tag[183:161]),
    .req_set        (slice_req_set[159:140]),
    .req_port       (slice_req_port[7]),
    .req_id         (slice_req_id[63:56]),
    .rsp_valid      (slice_rsp_valid[7]),
    .rsp_ready      (slice_rsp_ready[7]),
    .rsp_port       (slice_rsp_port[7]),
    .rsp_id         (slice_rsp_id[63:56]),
    .rsp_hit        (slice_rsp_hit[7]),
    .rsp_way        (slice_rsp_way[23:21]),
    .rsp_status     (slice_rsp_status[15:14]),
    .fill_valid     (fill_valid[7]),
    .fill_ready     (fill_ready[7]),
    .fill_op        (fill_op[15:14]),
    .fill_tag       (fill_tag[183:161]),
    .fill_set       (fill_set[159:140]),
    .fill_way       (fill_way[23:21]),
    .cfg_valid      (cfg_valid[7]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[7]),
    .cfg_rdata      (cfg_rdata[255:224]),
    .evt_valid      (evt_valid[7]),
    .evt_kind       (evt_kind[23:21]),
    .evt_set        (evt_set[159:140]),
    .evt_way        (evt_way[23:21])
);

endmodule
