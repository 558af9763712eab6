// Home-agent lookup port with its boundary register and slice decode.
module ha_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [45:0] req_addr,
    input  wire [7:0]  req_id,
    output wire [7:0]  head_slice,   // one-hot slice of the waiting lookup, 0 when none
    output wire        head_write,
    output wire [42:0] head_line,    // addr[45:3]
    output wire [7:0]  head_id,
    input  wire [7:0]  head_grant    // slice that takes the lookup this cycle
);

wire [7:0]  decoded_slice;
wire [59:0] boundary_in;
wire [59:0] boundary_out;
wire        head_valid;
wire        head_taken;

// SLICE DECODE
// The target is decoded before the boundary register so that every slice arbiter
// sees a flop output.
assign decoded_slice = 8'd1 << req_addr[2:0];
assign boundary_in = {decoded_slice, req_write, req_addr[45:3], req_id};

// BOUNDARY REGISTER
assign head_taken = |head_grant;

skid_buffer #(
    .WIDTH (60)
) u_boundary (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   (boundary_in),
    .out_valid (head_valid),
    .out_ready (head_taken),
    .out_data  (boundary_out)
);

assign head_slice = boundary_out[59:52] & {8{head_valid}};
assign head_write = boundary_out[51];
assign head_line = boundary_out[50:8];
assign head_id = boundary_out[7:0];

endmodule
