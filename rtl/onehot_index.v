// Binary index of a one-hot vector.
module onehot_index #(
  parameter WIDTH       = 8,
  parameter INDEX_WIDTH = 3
) (
  input  [WIDTH-1:0]       onehot,
  output [INDEX_WIDTH-1:0] index
);

  genvar bit_index;
  genvar position;
  generate
    for (bit_index = 0; bit_index < INDEX_WIDTH; bit_index = bit_index + 1) begin : g_bit
      wire [WIDTH-1:0] members;
      for (position = 0; position < WIDTH; position = position + 1) begin : g_member
        if ((position >> bit_index) % 2 == 1) begin : g_in
          assign members[position] = onehot[position];
        end
        else begin : g_out
          assign members[position] = 1'b0;
        end
      end
      assign index[bit_index] = |members;
    end
  endgenerate

endmodule
