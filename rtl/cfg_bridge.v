// Slice register accesses carried from the fabric clock to the core clock and back.
module cfg_bridge (
    input  wire         hclk,
    input  wire         fabric_rst_n,
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         host_valid,        // held until host_done
    input  wire         host_write,
    input  wire [2:0]   host_slice,
    input  wire [3:0]   host_reg,
    input  wire [31:0]  host_wdata,
    output wire         host_done,         // one cycle
    output wire         host_error,
    output wire [31:0]  host_rdata,
    output wire         core_ready,        // hclk view of core_up
    output wire         core_up,
    output wire [7:0]   cfg_valid,
    output wire         cfg_write,
    output wire [3:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [7:0]   cfg_rvalid,
    input  wire [255:0] cfg_rdata
);

localparam HOST_IDLE = 2'd0;
localparam HOST_WAIT = 2'd1;
localparam HOST_DONE = 2'd2;

// An access still waiting in its 60th cycle is ended with ERROR. With the done
// cycle and the first error cycle, ahb_hreadyout is then low for 62 cycles.
localparam [5:0] WATCHDOG_LIMIT = 6'd59;

// FABRIC SIDE
reg  [2:0]  fabric_count_reg;
reg         fabric_up_reg;
reg  [1:0]  host_state_reg;
reg  [1:0]  host_state_next;
reg         request_reg;
reg  [5:0]  watchdog_reg;
reg         done_reg;
reg         error_reg;
reg  [31:0] rdata_reg;
reg  [39:0] hold_reg;             // {write, slice, reg, wdata}
wire        hold_clk;
wire        acknowledge_sync;
wire        link_idle;
wire        launch;
wire        answer;
wire        abort;

// CORE SIDE
reg  [3:0]  core_count_reg;
reg         core_up_reg;
wire        fabric_ready;
wire        request_sync;
reg         acknowledge_reg;
reg         busy_reg;
reg         core_error_reg;
reg  [31:0] core_rdata_reg;
reg  [7:0]  cfg_valid_reg;
reg  [36:0] access_reg;           // {write, reg, wdata}
reg  [7:0]  select_reg;           // one-hot slice of the access
wire        access_clk;
wire        start;
wire        finish;
reg  [31:0] selected_rdata;

integer s;

// FABRIC STATUS
// fabric_up rises 8 cycles after the fabric reset ends. The core side starts
// no access until then.
always @(posedge hclk) begin
    if (!fabric_rst_n) begin
        fabric_count_reg <= 3'd0;
        fabric_up_reg <= 1'b0;
    end else if (!fabric_up_reg) begin
        fabric_count_reg <= fabric_count_reg + 3'd1;
        fabric_up_reg <= (fabric_count_reg == 3'd7);
    end
end

sync_2ff u_sync_core_up (
    .clk (hclk),
    .d   (core_up_reg),
    .q   (core_ready)
);

sync_2ff u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge_reg),
    .q   (acknowledge_sync)
);

// HOST SEQUENCE
// A new access is launched only when the link is idle, so an access abandoned
// after a timeout or cut off by a fabric reset is finished by the core side
// before the hold register changes.
assign link_idle = (request_reg == acknowledge_sync);
assign launch = (host_state_reg == HOST_IDLE) & host_valid & core_ready & link_idle;
assign answer = (host_state_reg == HOST_WAIT) & link_idle;
assign abort = host_valid & (host_state_reg != HOST_DONE) & ~answer & ~launch & (~core_ready | (watchdog_reg == WATCHDOG_LIMIT));

always @(*) begin
    host_state_next = host_state_reg;
    case (host_state_reg)
        HOST_IDLE: begin
            if (launch) begin
                host_state_next = HOST_WAIT;
            end else if (abort) begin
                host_state_next = HOST_DONE;
            end
        end
        HOST_WAIT: begin
            if (answer || abort) begin
                host_state_next = HOST_DONE;
            end
        end
        default: begin
            host_state_next = HOST_IDLE;
        end
    endcase
end

always @(posedge hclk) begin
    if (!fabric_rst_n) begin
        host_state_reg <= HOST_IDLE;
        done_reg <= 1'b0;
        error_reg <= 1'b0;
        watchdog_reg <= 6'd0;
    end else begin
        host_state_reg <= host_state_next;
        done_reg <= answer | abort;
        if (answer) begin
            error_reg <= core_error_reg;
        end else if (abort) begin
            error_reg <= 1'b1;
        end
        if (!host_valid || host_state_reg == HOST_DONE) begin
            watchdog_reg <= 6'd0;
        end else begin
            watchdog_reg <= watchdog_reg + 6'd1;
        end
    end
end

always @(posedge hclk) begin
    if (answer) begin
        rdata_reg <= core_rdata_reg;
    end
end

// The request toggle is cleared only while the core side is down, as the core
// side clears its acknowledge then. A fabric reset must leave it alone, because
// clearing it would itself be a toggle that the core side could take for a new
// access. An access launched before that reset is carried out once, and its
// answer finds the host sequence idle.
always @(posedge hclk) begin
    if (!core_ready) begin
        request_reg <= 1'b0;
    end else if (launch) begin
        request_reg <= ~request_reg;
    end
end

clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
);

always @(posedge hold_clk) begin
    hold_reg <= {host_write, host_slice, host_reg, host_wdata};
end

assign host_done = done_reg;
assign host_error = error_reg;
assign host_rdata = rdata_reg;

// CORE STATUS
// core_up rises 16 cycles after the core reset ends. The low time lets the
// fabric side see every core reset and clear its request toggle before the
// link runs again.
always @(posedge clk) begin
    if (!core_rst_n) begin
        core_count_reg <= 4'd0;
        core_up_reg <= 1'b0;
    end else if (!core_up_reg) begin
        core_count_reg <= core_count_reg + 4'd1;
        core_up_reg <= (core_count_reg == 4'd15);
    end
end

assign core_up = core_up_reg;

sync_2ff u_sync_fabric_up (
    .clk (clk),
    .d   (fabric_up_reg),
    .q   (fabric_ready)
);

sync_2ff u_sync_request (
    .clk (clk),
    .d   (request_reg),
    .q   (request_sync)
);

// SLICE ACCESS
assign start = ~busy_reg & core_up_reg & fabric_ready & (request_sync != acknowledge_reg);
assign finish = busy_reg & (|(cfg_rvalid & select_reg));

always @(*) begin
    selected_rdata = 32'd0;
    for (s = 0; s < 8; s = s + 1) begin
        selected_rdata = selected_rdata | ({32{select_reg[s]}} & cfg_rdata[32*s +: 32]);
    end
end

clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
);

always @(posedge access_clk) begin
    access_reg <= {hold_reg[39], hold_reg[35:0]};
    select_reg <= 8'd1 << hold_reg[38:36];
end

always @(posedge clk) begin
    if (!core_rst_n) begin
        cfg_valid_reg <= 8'd0;
        busy_reg <= 1'b0;
    end else begin
        cfg_valid_reg <= {8{start}} & (8'd1 << hold_reg[38:36]);
        if (start) begin
            busy_reg <= 1'b1;
        end else if (finish) begin
            busy_reg <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (!core_up_reg) begin
        acknowledge_reg <= 1'b0;
        core_error_reg <= 1'b1;
    end else if (finish) begin
        acknowledge_reg <= ~acknowledge_reg;
        core_error_reg <= 1'b0;
    end
end

always @(posedge clk) begin
    if (finish) begin
        core_rdata_reg <= selected_rdata;
    end
end

assign cfg_valid = cfg_valid_reg;
assign cfg_write = access_reg[36];
assign cfg_addr = access_reg[35:32];
assign cfg_wdata = access_reg[31:0];

endmodule
