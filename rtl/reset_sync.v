// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

reg stage1_sync_reg;
reg stage2_sync_reg;

always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
        stage1_sync_reg <= 1'b0;
        stage2_sync_reg <= 1'b0;
    end else begin
        stage1_sync_reg <= 1'b1;
        stage2_sync_reg <= stage1_sync_reg;
    end
end

assign rst_out_n = stage2_sync_reg;

endmodule
