// Two-entry valid/ready register stage whose ready is a flop output.
module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

reg             out_valid_reg;
reg             spare_valid_reg;
reg             in_ready_reg;      // 0 in reset, else spare empty
reg [WIDTH-1:0] out_data_reg;
reg [WIDTH-1:0] spare_data_reg;

wire out_load;
wire in_take;

assign out_load = out_ready | ~out_valid_reg;
assign in_take = in_valid & in_ready_reg;

// CONTROL
always @(posedge clk) begin
    if (!rst_n) begin
        out_valid_reg <= 1'b0;
        spare_valid_reg <= 1'b0;
        in_ready_reg <= 1'b0;
    end else if (out_load) begin
        out_valid_reg <= spare_valid_reg | in_take;
        spare_valid_reg <= 1'b0;
        in_ready_reg <= 1'b1;
    end else if (in_take) begin
        spare_valid_reg <= 1'b1;
        in_ready_reg <= 1'b0;
    end
end

// DATA
always @(posedge clk) begin
    if (out_load) begin
        out_data_reg <= spare_valid_reg ? spare_data_reg : in_data;
    end
    if (in_ready_reg) begin
        spare_data_reg <= in_data;
    end
end

assign in_ready = in_ready_reg;
assign out_valid = out_valid_reg;
assign out_data = out_data_reg;

endmodule
