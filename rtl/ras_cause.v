// RAS cause register with mask, interrupt and error log.
module ras_cause (
    input  wire        hclk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        event_valid,
    input  wire [6:0]  event_kinds,
    input  wire        event_log_valid,
    input  wire        event_log_overflow,
    input  wire [2:0]  event_log_slice,
    input  wire [19:0] event_log_set,
    input  wire [2:0]  event_log_way,
    input  wire        cause_write,
    input  wire        mask_write,
    input  wire        errlog_write,
    input  wire [31:0] write_data,
    output wire [6:0]  cause_pending,
    output wire [6:0]  cause_mask,
    output wire        cause_active,      // an unmasked cause is pending
    output reg  [2:0]  cause_top,         // its lowest kind number
    output wire        errlog_valid,
    output wire        errlog_overflow,
    output wire [2:0]  errlog_slice,
    output wire [19:0] errlog_set,
    output wire [2:0]  errlog_way,
    output wire        ras_irq
);

reg  [6:0]  pending_reg;
reg  [6:0]  mask_reg;
reg         irq_reg;
wire [6:0]  arriving;
wire [6:0]  clearing;
wire [6:0]  pending_next;
wire [6:0]  mask_next;
wire [6:0]  active;

reg         log_valid_reg;
reg         log_overflow_reg;
reg  [25:0] log_record_reg;       // {slice, set, way}
wire        log_clk;
wire        log_clear;
wire        log_arrive;
wire        log_capture;
wire        log_enable;

integer k;

// CAUSE AND MASK
// An event delivered in the cycle of a write-one-to-clear sets its bit again.
assign arriving = event_valid ? event_kinds : 7'd0;
assign clearing = cause_write ? write_data[6:0] : 7'd0;
assign pending_next = (pending_reg & ~clearing) | arriving;
assign mask_next = mask_write ? write_data[6:0] : mask_reg;

always @(posedge hclk) begin
    if (!rst_n) begin
        pending_reg <= 7'd0;
        mask_reg <= 7'd0;
        irq_reg <= 1'b0;
    end else begin
        pending_reg <= pending_next;
        mask_reg <= mask_next;
        irq_reg <= |(pending_next & ~mask_next);
    end
end

// HIGHEST PRIORITY
assign active = pending_reg & ~mask_reg;
assign cause_active = |active;

always @(*) begin
    cause_top = 3'd0;
    for (k = 6; k >= 0; k = k - 1) begin
        if (active[k]) begin
            cause_top = k[2:0];
        end
    end
end

// ERROR LOG
// A record that arrives with a clearing write becomes the new log entry.
assign log_clear = errlog_write & write_data[31];
assign log_arrive = event_valid & event_log_valid;
assign log_capture = log_arrive & (~log_valid_reg | log_clear);
assign log_enable = ~rst_n | log_capture | log_clear;

always @(posedge hclk) begin
    if (!rst_n) begin
        log_valid_reg <= 1'b0;
        log_overflow_reg <= 1'b0;
    end else if (log_capture) begin
        log_valid_reg <= 1'b1;
        log_overflow_reg <= event_log_overflow;
    end else if (log_clear) begin
        log_valid_reg <= 1'b0;
        log_overflow_reg <= 1'b0;
    end else if (log_arrive) begin
        log_overflow_reg <= 1'b1;
    end
end

clock_gate u_log_gate (
    .clk         (hclk),
    .enable      (log_enable),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
);

always @(posedge log_clk) begin
    log_record_reg <= log_capture ? {event_log_slice, event_log_set, event_log_way} : 26'd0;
end

assign cause_pending = pending_reg;
assign cause_mask = mask_reg;
assign errlog_valid = log_valid_reg;
assign errlog_overflow = log_overflow_reg;
assign errlog_slice = log_record_reg[25:23];
assign errlog_set = log_record_reg[22:3];
assign errlog_way = log_record_reg[2:0];
assign ras_irq = irq_reg;

endmodule
