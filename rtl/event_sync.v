// Slice event collector and its transfer to the fabric clock.
module event_sync (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         core_up,
    input  wire         hclk,
    input  wire         fabric_rst_n,
    input  wire [7:0]   evt_valid,
    input  wire [23:0]  evt_kind,
    input  wire [159:0] evt_set,
    input  wire [23:0]  evt_way,
    output wire         event_valid,          // hclk, one cycle
    output wire [6:0]   event_kinds,
    output wire         event_log_valid,
    output wire         event_log_overflow,
    output wire [2:0]   event_log_slice,
    output wire [19:0]  event_log_set,
    output wire [2:0]   event_log_way
);

reg  [7:0]   evt_valid_reg;
reg  [23:0]  evt_kind_reg;
reg  [159:0] evt_set_reg;
reg  [23:0]  evt_way_reg;
reg  [6:0]   new_kinds;
reg  [7:0]   new_logged;
reg  [2:0]   new_slice;
reg  [19:0]  new_set;
reg  [2:0]   new_way;
wire         new_log;
wire         new_multiple;

reg  [6:0]   collect_kinds_reg;
reg          collect_log_reg;
reg          collect_overflow_reg;
reg  [2:0]   collect_slice_reg;
reg  [19:0]  collect_set_reg;
reg  [2:0]   collect_way_reg;

reg          request_reg;
wire         acknowledge_sync;
wire         load;
reg  [34:0]  held_reg;               // {kinds, log, overflow, slice, set, way}

wire         request_sync;
reg          acknowledge_reg;
wire         take;
reg          event_valid_reg;
reg  [34:0]  word_reg;

integer s;
integer k;

// SLICE EVENT REGISTERS
always @(posedge clk) begin
    if (!core_rst_n) begin
        evt_valid_reg <= 8'd0;
    end else begin
        evt_valid_reg <= evt_valid;
    end
end

always @(posedge clk) begin
    evt_kind_reg <= evt_kind;
    evt_set_reg <= evt_set;
    evt_way_reg <= evt_way;
end

// KIND DECODE
always @(*) begin
    new_kinds = 7'd0;
    new_logged = 8'd0;
    for (s = 0; s < 8; s = s + 1) begin
        for (k = 0; k < 7; k = k + 1) begin
            if (evt_valid_reg[s] && evt_kind_reg[3*s +: 3] == k[2:0]) begin
                new_kinds[k] = 1'b1;
            end
        end
        new_logged[s] = evt_valid_reg[s] & (evt_kind_reg[3*s+1 +: 2] == 2'b00);
    end
end

// FIRST LOGGED EVENT
// The lowest-numbered slice wins when several report an uncorrectable way together.
always @(*) begin
    new_slice = 3'd0;
    new_set = 20'd0;
    new_way = 3'd0;
    for (s = 7; s >= 0; s = s - 1) begin
        if (new_logged[s]) begin
            new_slice = s[2:0];
            new_set = evt_set_reg[20*s +: 20];
            new_way = evt_way_reg[3*s +: 3];
        end
    end
end

assign new_log = |new_logged;
assign new_multiple = |(new_logged & (new_logged - 8'd1));

// COLLECTOR
assign load = core_up & ~request_reg & ~acknowledge_sync & (|collect_kinds_reg);

always @(posedge clk) begin
    if (!core_rst_n) begin
        collect_kinds_reg <= 7'd0;
        collect_log_reg <= 1'b0;
        collect_overflow_reg <= 1'b0;
    end else if (load) begin
        collect_kinds_reg <= new_kinds;
        collect_log_reg <= new_log;
        collect_overflow_reg <= new_multiple;
    end else begin
        collect_kinds_reg <= collect_kinds_reg | new_kinds;
        collect_log_reg <= collect_log_reg | new_log;
        collect_overflow_reg <= collect_overflow_reg | (collect_log_reg & new_log) | new_multiple;
    end
end

always @(posedge clk) begin
    if (load || !collect_log_reg) begin
        collect_slice_reg <= new_slice;
        collect_set_reg <= new_set;
        collect_way_reg <= new_way;
    end
end

// TRANSFER, CORE SIDE
// Four-phase handshake. The held word changes only while both request and
// acknowledge are low, so it is stable whenever the fabric side samples it.
// After a core reset nothing is loaded until core_up, by which time a request
// cut off by the reset has been taken or dropped on the fabric side.
always @(posedge clk) begin
    if (!core_rst_n) begin
        request_reg <= 1'b0;
    end else if (load) begin
        request_reg <= 1'b1;
    end else if (acknowledge_sync) begin
        request_reg <= 1'b0;
    end
end

always @(posedge clk) begin
    if (load) begin
        held_reg <= {collect_kinds_reg, collect_log_reg, collect_overflow_reg, collect_slice_reg, collect_set_reg, collect_way_reg};
    end
end

sync_2ff u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge_reg),
    .q   (acknowledge_sync)
);

// TRANSFER, FABRIC SIDE
sync_2ff u_sync_request (
    .clk (hclk),
    .d   (request_reg),
    .q   (request_sync)
);

assign take = fabric_rst_n & request_sync & ~acknowledge_reg;

// The acknowledge has no reset of its own. It falls with the request, so a
// fabric reset neither repeats nor loses a word: a word taken before the reset
// stays acknowledged, and one not yet taken waits for the reset to end.
always @(posedge hclk) begin
    if (take) begin
        acknowledge_reg <= 1'b1;
    end else if (!request_sync) begin
        acknowledge_reg <= 1'b0;
    end
end

always @(posedge hclk) begin
    if (take) begin
        word_reg <= held_reg;
    end
end

always @(posedge hclk) begin
    if (!fabric_rst_n) begin
        event_valid_reg <= 1'b0;
    end else begin
        event_valid_reg <= take;
    end
end

assign event_valid = event_valid_reg;
assign event_kinds = word_reg[34:28];
assign event_log_valid = word_reg[27];
assign event_log_overflow = word_reg[26];
assign event_log_slice = word_reg[25:23];
assign event_log_set = word_reg[22:3];
assign event_log_way = word_reg[2:0];

endmodule
