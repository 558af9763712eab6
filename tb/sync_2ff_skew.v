`timescale 1ns / 1ps

package skew_pkg;
  int requested [string];              // instance name to delay in ps
  int found [string];                  // instances that took their delay
  int errors = 0;

  function automatic void read_delays();
    string text;
    int    first;
    if (!$value$plusargs("delay=%s", text))
      return;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        string item;
        int    colon;
        item = text.substr(first, i - 1);
        colon = -1;
        for (int j = 0; j < item.len(); j++)
          if (item.getc(j) == ":")
            colon = j;
        if (colon > 0)
          requested[item.substr(0, colon - 1)] = item.substr(colon + 1, item.len() - 1).atoi();
        else
          requested[item] = -1;
        first = i + 1;
      end
  endfunction

  function automatic int delay_of(string path);
    string name;
    int    dot;
    if (requested.num() == 0)
      read_delays();
    dot = -1;
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) == ".")
        dot = i;
    name = path.substr(dot + 1, path.len() - 1);
    if (!requested.exists(name))
      return 0;
    found[name] = requested[name];
    return requested[name];
  endfunction
endpackage

// Two-flop synchronizer whose input arrives late by a delay chosen per instance.
module sync_2ff (
    input  wire clk,
    input  wire d,
    output wire q
);

reg stage1_reg;
reg stage2_reg;
reg d_late;
int delay_ps;
real last_change;

initial begin
    delay_ps = skew_pkg::delay_of($sformatf("%m"));
    if (delay_ps < 0)
        delay_ps = 0;
end

always @(d)
    last_change = $realtime;

// The delay is a transport delay only while the input holds for longer.
initial begin
    forever begin
        logic value;
        real  changed;
        @(d);
        value = d;
        changed = $realtime;
        if (delay_ps > 0)
            #(real'(delay_ps) / 1000.0);
        if (last_change > changed) begin
            $display("ERROR: %m: input changed again within its %0d ps delay", delay_ps);
            skew_pkg::errors++;
        end
        d_late = value;
    end
end

always @(posedge clk) begin
    stage1_reg <= d_late;
    stage2_reg <= stage1_reg;
end

assign q = stage2_reg;

endmodule
