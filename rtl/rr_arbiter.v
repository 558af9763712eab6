// Round-robin arbiter that searches upwards from the requester after the last grant.
module rr_arbiter #(
    parameter N = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [N-1:0] request,
    input  wire         advance,     // the granted request is taken this cycle
    output wire [N-1:0] grant
);

localparam [N-1:0] ONE = {{(N-1){1'b0}}, 1'b1};

reg  [N-1:0] above_reg;            // requesters after the last grant
wire [N-1:0] masked;
wire [N-1:0] masked_first;
wire [N-1:0] plain_first;
wire [N-1:0] grant_shifted;

assign masked = request & above_reg;
assign masked_first = masked & (~masked + ONE);
assign plain_first = request & (~request + ONE);
assign grant = (|masked) ? masked_first : plain_first;
assign grant_shifted = {grant[N-2:0], 1'b0};

// POINTER
always @(posedge clk) begin
    if (!rst_n) begin
        above_reg <= {N{1'b1}};
    end else if (advance) begin
        above_reg <= ~(grant_shifted - ONE);
    end
end

endmodule
