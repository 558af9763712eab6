// Home-agent response port: round-robin over the slices' response buffers.
module ha_egress #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  buffer_valid,
    input  wire [7:0]  buffer_port,
    input  wire [63:0] buffer_id,
    input  wire [7:0]  buffer_hit,
    input  wire [23:0] buffer_way,
    input  wire [15:0] buffer_status,
    output wire [7:0]  buffer_grant,   // the buffer's head is taken this cycle
    input  wire [7:0]  other_holding,  // the other port keeps an older response of the slice
    output reg  [7:0]  holding,
    input  wire [7:0]  oldest_port,    // port of each slice's oldest granted response
    output wire [7:0]  released,       // a response of the slice leaves this cycle
    output wire        rsp_valid,
    input  wire        rsp_ready,
    output wire [7:0]  rsp_id,
    output wire        rsp_hit,
    output wire [2:0]  rsp_way,
    output wire [1:0]  rsp_status
);

wire [7:0]  request;
wire [7:0]  grant;
wire        output_ready;
reg  [16:0] selected;
wire        output_valid;
wire [16:0] output_data;
wire [2:0]  output_slice;
wire        oldest;
wire        leave;
reg  [15:0] held_reg;             // responses of each slice in the output register, two bits a slice
reg         ready_reg;

integer s;

// SLICE SELECT
// A slice's head waits while the other port keeps an older response of that
// slice, so that one port's stall does not hold up the other port's other
// slices. The flags come from flops, which keeps hax_rsp_ready away from the
// grants and the shared buffers' reads.
assign request = buffer_valid & (PORT != 0 ? buffer_port : ~buffer_port) & ~other_holding;
assign buffer_grant = grant & {8{output_ready}};

rr_arbiter #(
    .N (8)
) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (|buffer_grant),
    .grant   (grant)
);

always @(*) begin
    selected = 17'd0;
    for (s = 0; s < 8; s = s + 1) begin
        selected = selected | ({17{grant[s]}} & {s[2:0], buffer_id[8*s +: 8], buffer_hit[s], buffer_way[3*s +: 3], buffer_status[2*s +: 2]});
    end
end

// OUTPUT REGISTER
// A response is offered only while it is its slice's oldest granted one,
// which keeps the decision order across the ports.
skid_buffer #(
    .WIDTH (17)
) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|request),
    .in_ready  (output_ready),
    .in_data   (selected),
    .out_valid (output_valid),
    .out_ready (rsp_ready & oldest),
    .out_data  (output_data)
);

assign output_slice = output_data[16:14];
assign oldest = oldest_port[output_slice] == (PORT != 0);
assign rsp_valid = output_valid & oldest;
assign rsp_id = output_data[13:6];
assign rsp_hit = output_data[5];
assign rsp_way = output_data[4:2];
assign rsp_status = output_data[1:0];

// HELD RESPONSES
assign leave = rsp_valid & rsp_ready;
assign released = {8{leave}} & (8'd1 << output_slice);

always @(posedge clk) begin
    if (!rst_n) begin
        held_reg <= 16'd0;
        ready_reg <= 1'b0;
    end else begin
        for (s = 0; s < 8; s = s + 1) begin
            held_reg[2*s +: 2] <= held_reg[2*s +: 2] + {1'b0, buffer_grant[s]} - {1'b0, released[s]};
        end
        ready_reg <= rsp_ready;
    end
end

// A lone response of the slice at the head, after a cycle with the home
// agent ready, is expected to leave now, so the other port may take the
// slice's next response and keep one response a cycle when the slice
// alternates between the ports. If it stays, that response waits in the
// other port's output register.
always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
        holding[s] = |held_reg[2*s +: 2]
            & ~(held_reg[2*s +: 2] == 2'd1 && output_valid && output_slice == s[2:0] && ready_reg);
    end
end

endmodule
