// Extended Hamming (32,26) decoder for one tag way.
module secded_dec32 (
  input  [31:0] code,
  output [25:0] data,
  output        corrected,
  output        uncorrectable
);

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

  wire [31:0] expected;
  wire [4:0]  syndrome;
  wire        parity_error;

  secded_enc32 u_check (
    .data (code[25:0]),
    .code (expected)
  );

  assign syndrome = code[30:26] ^ expected[30:26];

  // Same as the XOR of all 32 received bits, sharing the encoder's data tree.
  assign parity_error = expected[31] ^ code[31] ^ (^syndrome);

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin : g_flip
      assign data[bit_index] = code[bit_index] ^ (syndrome == position(bit_index));
    end
  endgenerate

  assign corrected = parity_error;
  assign uncorrectable = ~parity_error & (|syndrome);

endmodule
