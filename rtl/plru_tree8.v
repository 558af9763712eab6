// Eight-way tree pseudo-LRU: victim search over candidate ways and update.
module plru_tree8 (
  input  [6:0] node,
  input  [7:0] candidate,
  input        access,
  input  [2:0] access_way,
  output [2:0] victim,
  output       victim_valid,
  output [6:0] node_next
);

  // VICTIM SEARCH
  wire       lower_any;
  wire       upper_any;
  wire [3:0] half;
  wire       half_node;
  wire [1:0] pair;
  wire       pair_node;

  assign lower_any = |candidate[3:0];
  assign upper_any = |candidate[7:4];
  assign victim[2] = node[0] ? upper_any : ~lower_any;

  assign half = victim[2] ? candidate[7:4] : candidate[3:0];
  assign half_node = victim[2] ? node[2] : node[1];
  assign victim[1] = half_node ? |half[3:2] : ~|half[1:0];

  assign pair = victim[1] ? half[3:2] : half[1:0];
  assign pair_node = node[3 + victim[2:1]];
  assign victim[0] = pair_node ? pair[1] : ~pair[0];

  assign victim_valid = lower_any | upper_any;

  // UPDATE
  assign node_next[0] = access ? ~access_way[2] : node[0];
  assign node_next[1] = (access & ~access_way[2]) ? ~access_way[1] : node[1];
  assign node_next[2] = (access & access_way[2]) ? ~access_way[1] : node[2];

  genvar pair_index;
  generate
    for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin : g_pair
      assign node_next[3 + pair_index] = (access & (access_way[2:1] == pair_index)) ? ~access_way[0] : node[3 + pair_index];
    end
  endgenerate

endmodule
