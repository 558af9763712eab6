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
reg  [13:0] selected;
wire [13:0] output_data;

integer s;

// SLICE SELECT
assign request = buffer_valid & (PORT != 0 ? buffer_port : ~buffer_port);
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
    selected = 14'd0;
    for (s = 0; s < 8; s = s + 1) begin
        selected = selected | ({14{grant[s]}} & {buffer_id[8*s +: 8], buffer_hit[s], buffer_way[3*s +: 3], buffer_status[2*s +: 2]});
    end
end

// OUTPUT REGISTER
skid_buffer #(
    .WIDTH (14)
) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|request),
    .in_ready  (output_ready),
    .in_data   (selected),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (output_data)
);

assign rsp_id = output_data[13:6];
assign rsp_hit = output_data[5];
assign rsp_way = output_data[4:2];
assign rsp_status = output_data[1:0];

endmodule
