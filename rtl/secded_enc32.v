// Extended Hamming (32,26) encoder for one tag way.
module secded_enc32 (
  input  [25:0] data,
  output [31:0] code
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
  function [4:0] position;
    input integer index;
    begin
      if (index < 1)
        position = index[4:0] + 5'd3;
      else if (index < 4)
        position = index[4:0] + 5'd4;
      else if (index < 11)
        position = index[4:0] + 5'd5;
      else
        position = index[4:0] + 5'd6;
    end
  endfunction

  function [25:0] coverage;
    input [2:0] check;
    integer index;
    reg [4:0] place;
    begin
      coverage = 26'd0;
      for (index = 0; index < 26; index = index + 1) begin
        place = position(index);
        coverage[index] = place[check];
      end
    end
  endfunction

  wire [4:0] check;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_check
      assign check[bit_index] = ^(data & coverage(bit_index[2:0]));
    end
  endgenerate

  assign code = {^{check, data}, check, data};

endmodule
