// Lookup arbiter of one slice between the two home-agent ports, with its register stage.
module req_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port0_valid,
    input  wire        port0_write,
    input  wire [42:0] port0_line,
    input  wire [7:0]  port0_id,
    output wire        port0_grant,
    input  wire        port1_valid,
    input  wire        port1_write,
    input  wire [42:0] port1_line,
    input  wire [7:0]  port1_id,
    output wire        port1_grant,
    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [22:0] req_tag,
    output wire [19:0] req_set,
    output wire        req_port,
    output wire [7:0]  req_id
);

reg         turn_reg;         // 1 when port 1 wins a tie
wire        stage_ready;
wire        pick0;
wire        pick1;
wire [52:0] stage_in;
wire [52:0] stage_out;

// PORT TURN
assign pick0 = port0_valid & (~port1_valid | ~turn_reg);
assign pick1 = port1_valid & (~port0_valid | turn_reg);
assign port0_grant = pick0 & stage_ready;
assign port1_grant = pick1 & stage_ready;

always @(posedge clk) begin
    if (!rst_n) begin
        turn_reg <= 1'b0;
    end else if (port0_grant) begin
        turn_reg <= 1'b1;
    end else if (port1_grant) begin
        turn_reg <= 1'b0;
    end
end

// STAGE TOWARDS THE SLICE
assign stage_in = pick1 ? {port1_write, port1_line, 1'b1, port1_id} : {port0_write, port0_line, 1'b0, port0_id};

skid_buffer #(
    .WIDTH (53)
) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pick0 | pick1),
    .in_ready  (stage_ready),
    .in_data   (stage_in),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (stage_out)
);

assign req_write = stage_out[52];
assign req_tag = stage_out[51:29];
assign req_set = stage_out[28:9];
assign req_port = stage_out[8];
assign req_id = stage_out[7:0];

endmodule
