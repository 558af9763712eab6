// Re-encodes a decided tag block and drives the tag write boundary register.
module tag_update (
  input              clk,
  input              rst_n,

  input              t2_valid,
  input              t2_write_block,
  input      [19:0]  t2_set,
  input      [207:0] t2_data,

  output reg         tag_wr_valid,
  output reg [19:0]  tag_wr_set,
  output reg [255:0] tag_wr_data,
  output reg         tag_wr_release
);

  wire [255:0] block;

  genvar way;
  generate
    for (way = 0; way < 8; way = way + 1) begin : g_way
      secded_enc32 u_enc (
        .data (t2_data[26*way +: 26]),
        .code (block[32*way +: 32])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_wr_valid <= 1'b0;
      tag_wr_release <= 1'b0;
    end
    else begin
      tag_wr_valid <= t2_valid & t2_write_block;
      tag_wr_release <= t2_valid & ~t2_write_block;
    end
  end

  always @(posedge clk) begin
    tag_wr_set <= t2_set;
    tag_wr_data <= block;
  end

endmodule
