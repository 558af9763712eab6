`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_shift_chains.svh"

// DUT
// Every clock input gets the same 100 MHz clock and every other input is
// tied low, resets included, since shifting depends on neither.
logic             clock = 1'b0;
logic             scan_enable = 1'b1;
logic [WIDTH-1:0] scan_in = '0;
wire  [WIDTH-1:0] scan_out;

`include "scan_shift_dut.svh"

always #5 clock = ~clock;

// STIMULUS
logic        sent [CHAINS][CYCLES];
logic        seen [CHAINS][CYCLES];
logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

function automatic logic [63:0] xorshift(logic [63:0] value);
  value ^= value << 13;
  value ^= value >> 7;
  value ^= value << 17;
  return value;
endfunction

// The output is sampled and the next bit driven on the falling edge, so a
// chain of n flops returns the bit driven n cycles before.
initial begin
  for (int cycle = 0; cycle < CYCLES; cycle++) begin
    @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycle] = scan_out[chain_out(chain)];
      random_state = xorshift(random_state);
      sent[chain][cycle] = random_state[63];
      scan_in[chain_in(chain)] = random_state[63];
    end
  end
  check_chains();
  $finish;
end

// CHECK
function automatic int follows(int chain, int length, logic invert);
  for (int cycle = length; cycle < CYCLES; cycle++)
    if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ invert))
      return cycle;
  return -1;
endfunction

// A failing chain is searched for the length and polarity its output does
// follow, with at least 64 cycles compared.
function automatic string diagnose(int chain);
  string text;
  text = "output follows no length";
  for (int length = CYCLES - 64; length >= 0; length--)
    for (int invert = 0; invert < 2; invert++)
      if (follows(chain, length, invert[0]) < 0) begin
        if (invert != length % 2)
          text = $sformatf("output follows %0d flops with the wrong polarity", length);
        else
          text = $sformatf("output follows %0d flops", length);
      end
  return text;
endfunction

task automatic check_chains();
  int    failed;
  int    length;
  int    mismatch;
  logic  output_bit;
  string result;
  failed = 0;
  $display("%s   flops  result", HEADER);
  for (int chain = 0; chain < CHAINS; chain++) begin
    length = chain_length(chain);
    mismatch = follows(chain, length, length[0]);
    result = "PASS";
    if (mismatch >= 0) begin
      failed++;
      // Copied first, since Icarus gets $isunknown of an array element wrong.
      output_bit = seen[chain][mismatch];
      if ($isunknown(output_bit))
        result = $sformatf("FAIL at cycle %0d, X at scan_out", mismatch);
      else
        result = $sformatf("FAIL at cycle %0d, %s", mismatch, diagnose(chain));
    end
    $display("%s  %6d  %s", chain_label(chain), length, result);
  end
  if (failed == 0)
    $display("SCAN SHIFT PASS: %0d of %0d chains, %0d cycles", CHAINS, CHAINS, CYCLES);
  else
    $display("SCAN SHIFT FAIL: %0d of %0d chains failed, %0d cycles", failed, CHAINS, CYCLES);
endtask

endmodule
