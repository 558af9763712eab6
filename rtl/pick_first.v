// Lowest-numbered set bit of a request vector, found with a prefix-OR tree.
module pick_first #(
  parameter WIDTH       = 8,
  parameter INDEX_WIDTH = 3
) (
  input  [WIDTH-1:0]       request,
  output [WIDTH-1:0]       grant,
  output [INDEX_WIDTH-1:0] index,
  output                   any
);

  function integer stage_count;
    input integer width;
    integer span;
    begin
      stage_count = 0;
      for (span = 1; span < width; span = span * 2)
        stage_count = stage_count + 1;
    end
  endfunction

  localparam STAGES = stage_count(WIDTH);

  wire [WIDTH-1:0] prefix [0:STAGES];  // OR of the request at and below each bit

  assign prefix[0] = request;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_prefix
      assign prefix[stage+1] = prefix[stage] | (prefix[stage] << (1 << stage));
    end
  endgenerate

  assign grant = request & ~(prefix[STAGES] << 1);
  assign any = prefix[STAGES][WIDTH-1];

  onehot_index #(
    .WIDTH       (WIDTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_index (
    .onehot (grant),
    .index  (index)
  );

endmodule
