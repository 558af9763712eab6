// Tag return boundary register, SEC-DED decoding and the entry read by id.
module tag_decode #(
  parameter DEPTH = 40
) (
  input                     clk,
  input                     rst_n,

  input                     tag_rsp_valid,
  input      [5:0]          tag_rsp_id,
  input      [255:0]        tag_rsp_data,

  input      [DEPTH*2-1:0]  entry_kind,
  input      [DEPTH-1:0]    entry_replay,
  input      [DEPTH-1:0]    entry_write,
  input      [DEPTH*23-1:0] entry_tag,
  input      [DEPTH*20-1:0] entry_set,
  input      [DEPTH*8-1:0]  entry_retired,

  input                     reg_valid,
  input      [10:0]         reg_region,

  output reg                t0_valid,
  output reg [5:0]          t0_id,

  output reg                t1_valid,
  output reg [5:0]          t1_index,
  output reg [1:0]          t1_kind,
  output reg                t1_replay,
  output reg                t1_write,
  output reg [22:0]         t1_tag,
  output reg [19:0]         t1_set,
  output reg [7:0]          t1_retired,
  output reg [207:0]        t1_data,
  output reg [7:0]          t1_corrected,
  output reg [7:0]          t1_uncorrectable
);

  localparam KIND_INIT = 2'd2;

  // T0 BOUNDARY REGISTER
  reg [255:0] t0_data;

  always @(posedge clk) begin
    if (!rst_n)
      t0_valid <= 1'b0;
    else
      t0_valid <= tag_rsp_valid;
  end

  always @(posedge clk) begin
    t0_id <= tag_rsp_id;
    t0_data <= tag_rsp_data;
  end

  // DECODERS
  wire [207:0] way_data;
  wire [7:0]   way_corrected;
  wire [7:0]   way_uncorrectable;

  genvar way;
  generate
    for (way = 0; way < 8; way = way + 1) begin : g_way
      secded_dec32 u_dec (
        .code          (t0_data[32*way +: 32]),
        .data          (way_data[26*way +: 26]),
        .corrected     (way_corrected[way]),
        .uncorrectable (way_uncorrectable[way])
      );
    end
  endgenerate

  // ENTRY READ BY ID
  wire [DEPTH-1:0]    select;
  wire [DEPTH*55-1:0] packed_fields;
  wire [54:0]         fields;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      assign select[entry] = (t0_id == entry);
      assign packed_fields[55*entry +: 55] = {entry_kind[2*entry +: 2], entry_replay[entry], entry_write[entry],
                                              entry_tag[23*entry +: 23], entry_set[20*entry +: 20], entry_retired[8*entry +: 8]};
    end
  endgenerate

  onehot_mux #(
    .WIDTH (55),
    .COUNT (DEPTH)
  ) u_fields (
    .select (select),
    .data   (packed_fields),
    .result (fields)
  );

  // A retirement of the region registered while this block sits in T0 missed
  // the entry's replay marking, so the mark is added here.
  wire [19:0] entry_set_read;
  wire        overtaken;

  assign entry_set_read = fields[27:8];
  assign overtaken = reg_valid & (entry_set_read[19:9] == reg_region) & (fields[54:53] != KIND_INIT);

  // T1 REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      t1_valid <= 1'b0;
    else
      t1_valid <= t0_valid;
  end

  always @(posedge clk) begin
    t1_index <= t0_id;
    t1_kind <= fields[54:53];
    t1_replay <= fields[52] | overtaken;
    t1_write <= fields[51];
    t1_tag <= fields[50:28];
    t1_set <= entry_set_read;
    t1_retired <= fields[7:0];
    t1_data <= way_data;
    t1_corrected <= way_corrected;
    t1_uncorrectable <= way_uncorrectable;
  end

endmodule
