// Scrub walker: paces background tag reads over every set and files their counts.
module scrub_walker (
  input             clk,
  input             rst_n,

  input             enable,
  input      [15:0] interval,          // at least 1

  output reg        request_valid,
  output     [1:0]  request_kind,
  output reg [19:0] scrub_set,
  input             take,
  output reg        pass_done,

  input             decided,
  input      [19:0] decided_set,
  input      [7:0]  decided_corrected,

  output            update_valid,
  output     [10:0] update_region,
  output            update_halve,
  output     [7:0]  update_increment,
  input             update_done,

  input      [1:0]  retire_threshold,
  input      [10:0] count_region,
  input      [15:0] count_value,
  output            retire_valid,
  output     [10:0] retire_region,
  output     [7:0]  retire_mask,
  input             retire_ack
);

  localparam KIND_SCRUB = 2'd1;
  localparam LIMIT      = 2'd2;        // scrub reads in flight, sized to the count queue

  // PACING
  // The interval runs free of the takes, so a read that waits for its turn
  // does not push back the next one. A read still waiting when the next
  // interval ends is owed once only.
  reg  [15:0] countdown;
  reg         owed;                    // interval ended, read not yet taken
  reg  [1:0]  outstanding;
  wire        tick;
  wire [15:0] countdown_next;
  wire        owed_next;
  wire [1:0]  outstanding_next;
  wire        finished;
  wire        needs_update;
  wire [19:0] following_set;

  assign tick = (countdown == 16'd0);
  assign countdown_next = (!enable || tick) ? interval - 16'd1 : countdown - 16'd1;
  assign owed_next = enable & ((owed & ~take) | tick);

  // HALVING
  // The read of a region's first set need not be decided first, since the HBM
  // may return out of order and a discarded read is decided only when read
  // again. The halving is therefore owed from the take of that read and goes
  // with the first update of the region, whichever read it comes from. Until
  // then the walker has not left the region, as two reads at most are in flight.
  reg         halve_owed;
  wire        halve;

  assign halve = halve_owed & (decided_set[19:9] == scrub_set[19:9]);

  assign following_set = scrub_set + 20'd1;
  assign needs_update = halve | (|decided_corrected);
  assign finished = decided & ~needs_update;
  assign outstanding_next = outstanding + {1'b0, take} - {1'b0, finished} - {1'b0, update_done};

  always @(posedge clk) begin
    if (!rst_n) begin
      countdown <= 16'd0;
      owed <= 1'b0;
      outstanding <= 2'd0;
      request_valid <= 1'b0;
      scrub_set <= 20'd0;
      pass_done <= 1'b0;
      halve_owed <= 1'b0;
    end
    else begin
      countdown <= countdown_next;
      owed <= owed_next;
      outstanding <= outstanding_next;
      halve_owed <= (take & (scrub_set[8:0] == 9'd0)) | (halve_owed & ~(decided & halve));
      request_valid <= owed_next & (outstanding_next < LIMIT);
      pass_done <= take & (scrub_set == 20'hFFFFF);
      if (take)
        scrub_set <= following_set;
    end
  end

  assign request_kind = KIND_SCRUB;

  // COUNTS
  assign update_valid = decided & needs_update;
  assign update_region = decided_set[19:9];
  assign update_halve = halve;
  assign update_increment = decided_corrected;

  // The base revision retires nothing on counts.
  assign retire_valid = 1'b0;
  assign retire_region = 11'd0;
  assign retire_mask = 8'd0;

endmodule
