// RAS event collection: one pending bit per kind, sent one a cycle by priority.
module slice_events (
  input             clk,
  input             rst_n,

  input      [6:0]  raise,
  input      [19:0] raise_set,
  input      [2:0]  raise_way,

  output reg        evt_valid,
  output reg [2:0]  evt_kind,
  output reg [19:0] evt_set,
  output reg [2:0]  evt_way
);

  reg [6:0]  pending;
  reg [19:0] lookup_set;
  reg [2:0]  lookup_way;
  reg [19:0] scrub_set;
  reg [2:0]  scrub_way;

  wire [6:0] send;
  wire [2:0] send_kind;
  wire       send_any;

  pick_first #(
    .WIDTH       (7),
    .INDEX_WIDTH (3)
  ) u_pick (
    .request (pending),
    .grant   (send),
    .index   (send_kind),
    .any     (send_any)
  );

  // A kind raised again while held is merged. Kinds 0 and 1 keep the set and
  // way of the first event since they were last sent.
  wire capture_lookup;
  wire capture_scrub;

  assign capture_lookup = raise[0] & (~pending[0] | send[0]);
  assign capture_scrub = raise[1] & (~pending[1] | send[1]);

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 7'd0;
      evt_valid <= 1'b0;
    end
    else begin
      pending <= (pending & ~send) | raise;
      evt_valid <= send_any;
    end
  end

  always @(posedge clk) begin
    if (capture_lookup) begin
      lookup_set <= raise_set;
      lookup_way <= raise_way;
    end

    if (capture_scrub) begin
      scrub_set <= raise_set;
      scrub_way <= raise_way;
    end

    if (send_any) begin
      evt_kind <= send_kind;
      evt_set <= send[0] ? lookup_set : send[1] ? scrub_set : 20'd0;
      evt_way <= send[0] ? lookup_way : send[1] ? scrub_way : 3'd0;
    end
  end

endmodule
