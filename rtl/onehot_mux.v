// AND-OR selection of one field among many by a one-hot select.
module onehot_mux #(
  parameter WIDTH = 8,
  parameter COUNT = 4
) (
  input  [COUNT-1:0]       select,
  input  [COUNT*WIDTH-1:0] data,
  output reg [WIDTH-1:0]   result
);

  integer item;

  always @* begin
    result = {WIDTH{1'b0}};
    for (item = 0; item < COUNT; item = item + 1)
      result = result | (data[item*WIDTH +: WIDTH] & {WIDTH{select[item]}});
  end

endmodule
