// AHB-Lite slave for the top registers and the slice register window.
module ahb_regs (
    input  wire        hclk,
    input  wire        rst_n,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output reg  [31:0] ahb_hrdata,
    output wire        cause_write,
    output wire        mask_write,
    output wire        errlog_write,
    output wire [31:0] write_data,
    input  wire [6:0]  cause_pending,
    input  wire [6:0]  cause_mask,
    input  wire        cause_active,
    input  wire [2:0]  cause_top,
    input  wire        errlog_valid,
    input  wire        errlog_overflow,
    input  wire [2:0]  errlog_slice,
    input  wire [19:0] errlog_set,
    input  wire [2:0]  errlog_way,
    input  wire        core_ready,
    output wire        host_valid,
    output wire        host_write,
    output wire [2:0]  host_slice,
    output wire [3:0]  host_reg,
    output wire [31:0] host_wdata,
    input  wire        host_done,
    input  wire        host_error,
    input  wire [31:0] host_rdata
);

localparam [7:0] REVISION = 8'd1;
localparam [7:0] SLICES = 8'd8;

localparam STATE_IDLE        = 3'd0;
localparam STATE_TOP         = 3'd1;   // data phase of a top register
localparam STATE_SLICE_WAIT  = 3'd2;
localparam STATE_SLICE_DONE  = 3'd3;
localparam STATE_ERROR_FIRST = 3'd4;
localparam STATE_ERROR_LAST  = 3'd5;

localparam REG_ID         = 3'd0;
localparam REG_CAUSE      = 3'd1;
localparam REG_CAUSE_MASK = 3'd2;
localparam REG_CAUSE_TOP  = 3'd3;
localparam REG_ERRLOG     = 3'd4;
localparam REG_ERRLOG_SET = 3'd5;
localparam REG_STATUS     = 3'd6;

reg  [2:0] state_reg;
reg  [2:0] state_next;
reg        readyout_reg;
reg        resp_reg;
reg        write_reg;
reg  [2:0] index_reg;       // top register number
reg  [2:0] slice_reg;
reg  [3:0] number_reg;      // slice register number
wire       access;
wire       top_hit;
wire       slice_hit;
wire       refused;
wire       top_write;
reg [31:0] top_rdata;

// ADDRESS PHASE
assign access = ahb_hsel & ahb_hready & ahb_htrans[1];
assign top_hit = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] != 3'd7);
assign slice_hit = (ahb_haddr[11:9] == 3'b010);
assign refused = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00) | ~(top_hit | slice_hit) | (slice_hit & ~core_ready);

always @(posedge hclk) begin
    if (access) begin
        write_reg <= ahb_hwrite;
        index_reg <= ahb_haddr[4:2];
        slice_reg <= ahb_haddr[8:6];
        number_reg <= ahb_haddr[5:2];
    end
end

// TRANSFER SEQUENCE
always @(*) begin
    case (state_reg)
        STATE_SLICE_WAIT: begin
            if (!host_done) begin
                state_next = STATE_SLICE_WAIT;
            end else if (host_error) begin
                state_next = STATE_ERROR_FIRST;
            end else begin
                state_next = STATE_SLICE_DONE;
            end
        end
        STATE_ERROR_FIRST: begin
            state_next = STATE_ERROR_LAST;
        end
        default: begin
            if (!access) begin
                state_next = STATE_IDLE;
            end else if (refused) begin
                state_next = STATE_ERROR_FIRST;
            end else if (slice_hit) begin
                state_next = STATE_SLICE_WAIT;
            end else begin
                state_next = STATE_TOP;
            end
        end
    endcase
end

always @(posedge hclk) begin
    if (!rst_n) begin
        state_reg <= STATE_IDLE;
        readyout_reg <= 1'b1;
        resp_reg <= 1'b0;
    end else begin
        state_reg <= state_next;
        readyout_reg <= (state_next != STATE_SLICE_WAIT) && (state_next != STATE_ERROR_FIRST);
        resp_reg <= (state_next == STATE_ERROR_FIRST) || (state_next == STATE_ERROR_LAST);
    end
end

assign ahb_hreadyout = readyout_reg;
assign ahb_hresp = resp_reg;

// TOP REGISTER WRITES
assign top_write = (state_reg == STATE_TOP) & write_reg;
assign cause_write = top_write & (index_reg == REG_CAUSE);
assign mask_write = top_write & (index_reg == REG_CAUSE_MASK);
assign errlog_write = top_write & (index_reg == REG_ERRLOG);
assign write_data = ahb_hwdata;

// READ DATA
always @(*) begin
    case (index_reg)
        REG_ID: top_rdata = {16'h5A7A, REVISION, SLICES};
        REG_CAUSE: top_rdata = {25'd0, cause_pending};
        REG_CAUSE_MASK: top_rdata = {25'd0, cause_mask};
        REG_CAUSE_TOP: top_rdata = {cause_active, 28'd0, cause_top};
        REG_ERRLOG: top_rdata = {errlog_valid, errlog_overflow, 3'd0, errlog_slice, 5'd0, errlog_way, 16'd0};
        REG_ERRLOG_SET: top_rdata = {12'd0, errlog_set};
        REG_STATUS: top_rdata = {31'd0, core_ready};
        default: top_rdata = 32'd0;
    endcase
end

always @(*) begin
    case (state_reg)
        STATE_TOP: ahb_hrdata = write_reg ? 32'd0 : top_rdata;
        STATE_SLICE_DONE: ahb_hrdata = write_reg ? 32'd0 : host_rdata;
        default: ahb_hrdata = 32'd0;
    endcase
end

// SLICE ACCESS
assign host_valid = (state_reg == STATE_SLICE_WAIT);
assign host_write = write_reg;
assign host_slice = slice_reg;
assign host_reg = number_reg;
assign host_wdata = ahb_hwdata;

endmodule
