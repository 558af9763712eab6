// Queue of entry indices that keeps outputs in decision order.
module index_fifo #(
  parameter DEPTH = 40
) (
  input            clk,
  input            rst_n,
  input            push,
  input      [5:0] push_index,
  input            pop,
  output reg       head_valid,
  output reg [5:0] head_index
);

  reg [6*DEPTH-1:0] slots;
  reg [5:0]         write_pointer;
  reg [5:0]         read_pointer;
  reg [6:0]         count;

  wire [5:0] write_next;
  wire [5:0] read_next;
  wire [6:0] count_next;
  wire [5:0] after_pop;
  wire [5:0] head_next;

  assign write_next = (write_pointer == DEPTH - 1) ? 6'd0 : write_pointer + 6'd1;
  assign read_next = (read_pointer == DEPTH - 1) ? 6'd0 : read_pointer + 6'd1;
  assign count_next = count + {6'd0, push} - {6'd0, pop};

  // The head is kept in its own register so that readers need no slot
  // multiplexer.
  assign after_pop = (push && write_pointer == read_next) ? push_index : slots[6*read_next +: 6];
  assign head_next = pop ? after_pop : head_valid ? head_index : push_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
      head_valid <= 1'b0;
    end
    else begin
      if (push)
        write_pointer <= write_next;
      if (pop)
        read_pointer <= read_next;
      count <= count_next;
      head_valid <= (count_next != 7'd0);
    end
  end

  // The slot write is decoded per slot. A part-select at a variable offset
  // comes out of Yosys as a shift of push_index as wide as slots, and the
  // bench simulates that shift wrongly when it runs on the synthesized netlist.
  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < DEPTH; slot = slot + 1)
      if (push && write_pointer == slot[5:0])
        slots[6*slot +: 6] <= push_index;
    head_index <= head_next;
  end

endmodule
