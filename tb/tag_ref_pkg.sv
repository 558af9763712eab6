package tag_ref_pkg;

  // CODE VALUES
  localparam int STATUS_OK            = 0;
  localparam int STATUS_CORRECTED     = 1;
  localparam int STATUS_UNCORRECTABLE = 2;
  localparam int STATUS_NO_WAY        = 3;

  localparam int OP_FILL      = 0;
  localparam int OP_REFETCH   = 1;
  localparam int OP_WRITEBACK = 2;

  localparam int DECODE_CLEAN         = 0;
  localparam int DECODE_CORRECTED     = 1;
  localparam int DECODE_UNCORRECTABLE = 2;

  localparam int EVENT_LOOKUP_UNCORRECTABLE = 0;
  localparam int EVENT_SCRUB_UNCORRECTABLE  = 1;
  localparam int EVENT_RETIRE_DROPPED       = 2;
  localparam int EVENT_NO_WAY               = 3;
  localparam int EVENT_WAY_RETIRED          = 4;
  localparam int EVENT_WAY_CORRECTED        = 5;
  localparam int EVENT_SCRUB_PASS           = 6;

  // WAY FIELDS
  localparam int VALID_BIT = 23;
  localparam int DIRTY_BIT = 24;
  localparam int PLRU_BIT  = 25;

  typedef struct packed {
    logic         hit;
    logic [2:0]   way;
    logic [1:0]   status;
    logic         allocate;           // a victim receives the line
    logic [1:0]   fill_op;
    logic         retired_writeback;
    logic [2:0]   retired_way;
    logic         victim_writeback;
    logic [22:0]  victim_tag;
    logic         write;              // tag write, else release
    logic [7:0]   retire_ways;        // retirements the lookup queues
    logic [7:0]   uncorrectable_ways;
    logic [7:0]   corrected_ways;
    logic         corrected;
    logic [255:0] block;              // written block
  } decision_t;

  // SEC-DED (32,26)

  // Hamming position of data bit i: the positions 3, 5, 6, 7, 9 and so on that
  // are not powers of two, in ascending order.
  function automatic int data_position(int index);
    /*verilator no_inline_task*/
    int count;
    count = -1;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        count++;
        if (count == index)
          return position;
      end
    end
    return 0;
  endfunction

  // Positions are taken into a variable before indexing: Verilator mis-evaluates
  // a function call used as an index on the left of an assignment in a
  // function that is not inlined.
  function automatic logic [31:0] secded_encode(logic [25:0] data);
    /*verilator no_inline_task*/
    logic [31:0] hamming;
    logic [31:0] word;
    hamming = '0;
    for (int i = 0; i < 26; i++) begin
      int position;
      position = data_position(i);
      hamming[position] = data[i];
    end
    word = '0;
    word[25:0] = data;
    for (int k = 0; k < 5; k++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 32; position++)
        if (position[k])
          parity ^= hamming[position];
      word[26 + k] = parity;
    end
    word[31] = ^word[30:0];
    return word;
  endfunction

  function automatic void secded_decode(input logic [31:0] word, output logic [25:0] data, output int result);
    /*verilator no_inline_task*/
    logic [31:0] hamming;
    logic [4:0]  syndrome;
    logic        overall;
    hamming = '0;
    for (int i = 0; i < 26; i++) begin
      int position;
      position = data_position(i);
      hamming[position] = word[i];
    end
    for (int k = 0; k < 5; k++)
      hamming[1 << k] = word[26 + k];
    for (int k = 0; k < 5; k++) begin
      syndrome[k] = 1'b0;
      for (int position = 1; position < 32; position++)
        if (position[k])
          syndrome[k] ^= hamming[position];
    end
    overall = ^word;
    data = word[25:0];
    if (syndrome == 0 && !overall) begin
      result = DECODE_CLEAN;
    end else if (overall) begin
      result = DECODE_CORRECTED;
      if (syndrome != 0) begin
        hamming[syndrome] = ~hamming[syndrome];
        for (int i = 0; i < 26; i++) begin
          int position;
          position = data_position(i);
          data[i] = hamming[position];
        end
      end
    end else begin
      result = DECODE_UNCORRECTABLE;
    end
  endfunction

  function automatic logic [25:0] way_data(logic [22:0] tag, logic valid, logic dirty, logic node);
    /*verilator no_inline_task*/
    return {node, dirty, valid, tag};
  endfunction

  // TREE PSEUDO-LRU

  function automatic logic [6:0] plru_touch(logic [6:0] tree, int way);
    /*verilator no_inline_task*/
    int node;
    int low;
    int size;
    node = 0;
    low = 0;
    size = 8;
    while (size > 1) begin
      int  half;
      bit  upper;
      half = size / 2;
      upper = (way >= low + half);
      tree[node] = !upper;
      node = 2 * node + 1 + int'(upper);
      if (upper)
        low += half;
      size = half;
    end
    return tree;
  endfunction

  function automatic int plru_victim(logic [6:0] tree, logic [7:0] candidates);
    /*verilator no_inline_task*/
    int node;
    int low;
    int size;
    node = 0;
    low = 0;
    size = 8;
    while (size > 1) begin
      int         half;
      bit         upper;
      logic [7:0] lower_ways;
      logic [7:0] upper_ways;
      half = size / 2;
      lower_ways = '0;
      upper_ways = '0;
      for (int w = 0; w < half; w++) begin
        lower_ways[low + w] = 1'b1;
        upper_ways[low + half + w] = 1'b1;
      end
      upper = tree[node];
      if (upper && (candidates & upper_ways) == 0)
        upper = 1'b0;
      else if (!upper && (candidates & lower_ways) == 0)
        upper = 1'b1;
      node = 2 * node + 1 + int'(upper);
      if (upper)
        low += half;
      size = half;
    end
    return low;
  endfunction

  // LOOKUP DECISION

  function automatic decision_t decide(logic [255:0] block, logic [22:0] tag, logic write, logic [7:0] retired);
    /*verilator no_inline_task*/
    decision_t   decision;
    logic [25:0] data [8];
    int          result [8];
    logic [7:0]  participating;
    logic [7:0]  invalid_ways;
    logic [6:0]  tree;
    logic [6:0]  new_tree;
    logic [25:0] new_data [8];
    logic [7:0]  empty_ways;
    int          found;

    decision = '0;
    for (int w = 0; w < 8; w++) begin
      secded_decode(block[32 * w +: 32], data[w], result[w]);
      participating[w] = !retired[w] && result[w] != DECODE_UNCORRECTABLE;
      decision.uncorrectable_ways[w] = (result[w] == DECODE_UNCORRECTABLE);
      decision.corrected_ways[w] = (result[w] == DECODE_CORRECTED);
      invalid_ways[w] = participating[w] && !data[w][VALID_BIT];
    end
    decision.retire_ways = decision.uncorrectable_ways & ~retired;
    decision.corrected = |decision.corrected_ways;

    // An uncorrectable way's tree bit is unknown and reads as 0. Every
    // uncorrectable way, retired or not, is written back empty.
    for (int k = 0; k < 7; k++)
      tree[k] = decision.uncorrectable_ways[k] ? 1'b0 : data[k][PLRU_BIT];
    for (int w = 0; w < 8; w++)
      new_data[w] = data[w];
    empty_ways = decision.uncorrectable_ways;

    // hit
    found = -1;
    for (int w = 7; w >= 0; w--)
      if (participating[w] && data[w][VALID_BIT] && data[w][22:0] == tag)
        found = w;

    if (found >= 0) begin
      decision.hit = 1'b1;
      decision.way = 3'(found);
      decision.status = decision.corrected ? 2'(STATUS_CORRECTED) : 2'(STATUS_OK);
      if (write)
        new_data[found][DIRTY_BIT] = 1'b1;
      new_tree = plru_touch(tree, found);
    end else begin
      int victim;
      int copy;

      // the lowest retired way holding the line is emptied, and written back
      // when dirty, whether or not a victim is found
      copy = -1;
      for (int w = 7; w >= 0; w--)
        if (retired[w] && result[w] != DECODE_UNCORRECTABLE && data[w][VALID_BIT] && data[w][22:0] == tag)
          copy = w;
      if (copy >= 0) begin
        empty_ways[copy] = 1'b1;
        if (data[copy][DIRTY_BIT]) begin
          decision.retired_writeback = 1'b1;
          decision.retired_way = 3'(copy);
        end
      end

      if (participating == 0) begin
        decision.status = 2'(STATUS_NO_WAY);
        new_tree = tree;
      end else begin
        decision.allocate = 1'b1;
        if (invalid_ways != 0) begin
          victim = 0;
          for (int w = 7; w >= 0; w--)
            if (invalid_ways[w])
              victim = w;
        end else begin
          victim = plru_victim(tree, participating);
        end
        decision.way = 3'(victim);
        if (decision.retire_ways != 0)
          decision.status = 2'(STATUS_UNCORRECTABLE);
        else
          decision.status = decision.corrected ? 2'(STATUS_CORRECTED) : 2'(STATUS_OK);
        decision.fill_op = (decision.retire_ways != 0 || copy >= 0) ? 2'(OP_REFETCH) : 2'(OP_FILL);
        if (data[victim][VALID_BIT] && data[victim][DIRTY_BIT]) begin
          decision.victim_writeback = 1'b1;
          decision.victim_tag = data[victim][22:0];
        end
        new_data[victim] = way_data(tag, 1'b1, write, 1'b0);
        new_tree = plru_touch(tree, victim);
      end
    end

    // written block
    for (int w = 0; w < 8; w++) begin
      if (empty_ways[w])
        new_data[w] = '0;
      new_data[w][PLRU_BIT] = (w < 7) ? new_tree[w] : 1'b0;
      decision.block[32 * w +: 32] = secded_encode(new_data[w]);
    end
    decision.write = (decision.block != block);
    if (!decision.write)
      decision.block = '0;
    return decision;
  endfunction

  // SCRUB READ

  // A scrub read keeps the tree, repairs corrected ways and empties every
  // uncorrectable way. An uncorrectable way's tree bit reads as 0, so the
  // emptied way is the all-zero codeword.
  function automatic logic [255:0] scrub_block(logic [255:0] block);
    /*verilator no_inline_task*/
    logic [255:0] repaired;
    for (int w = 0; w < 8; w++) begin
      logic [25:0] data;
      int          result;
      secded_decode(block[32 * w +: 32], data, result);
      if (result == DECODE_UNCORRECTABLE)
        repaired[32 * w +: 32] = '0;
      else
        repaired[32 * w +: 32] = secded_encode(data);
    end
    return repaired;
  endfunction

  // POWER-UP CONTENTS

  function automatic logic [63:0] mix64(logic [63:0] value);
    /*verilator no_inline_task*/
    value ^= value >> 33;
    value *= 64'hff51afd7ed558ccd;
    value ^= value >> 33;
    value *= 64'hc4ceb9fe1a85ec53;
    value ^= value >> 33;
    return value;
  endfunction

  function automatic logic [255:0] garbage_block(int slice, int set, int seed);
    /*verilator no_inline_task*/
    logic [255:0] block;
    for (int part = 0; part < 4; part++)
      block[64 * part +: 64] = mix64({8'(seed), 8'(slice), 8'(part), 20'(set), 20'h5A7A1});
    return block;
  endfunction

endpackage
