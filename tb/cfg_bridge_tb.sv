`timescale 1ns / 1ps

module cfg_bridge_tb;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit   hclk_run = 1'b0;
  real  hclk_phase = 0.05;             // hclk rising edge after a clk rising edge, ns

  initial
    forever begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end

  // hclk stops low and starts again at its phase after the next clk edge.
  initial
    forever begin
      wait (hclk_run);
      hclk = 1'b1;
      #1.0 hclk = 1'b0;
      #1.0;
    end

  task automatic align_hclk(input real phase);
    hclk_run = 1'b0;
    wait (!hclk);
    #2.0;
    @(posedge clk);
    #(phase);
    hclk_phase = phase;
    hclk_run = 1'b1;
  endtask

  // DUT

  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         host_valid = 1'b0;
  logic         host_write = 1'b0;
  logic [2:0]   host_slice = '0;
  logic [3:0]   host_reg = '0;
  logic [31:0]  host_wdata = '0;
  logic         host_done;
  logic         host_error;
  logic [31:0]  host_rdata;
  logic         core_ready;
  logic         core_up;
  logic [7:0]   cfg_valid;
  logic         cfg_write;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_rvalid = '0;
  logic [255:0] cfg_rdata = '0;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (fabric_rst_n)
  );

  cfg_bridge u_bridge (
    .hclk         (hclk),
    .fabric_rst_n (fabric_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_slice   (host_slice),
    .host_reg     (host_reg),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .core_ready   (core_ready),
    .core_up      (core_up),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

  // RUN CONTROL

  int          error_count = 0;
  int          accesses = 0;
  int          scenarios = 0;
  int          failed_scenarios = 0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  // Only the first errors are printed, so that every scenario still runs.
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 12)
      $display("ERROR %0d (%0.3f ns, hclk phase %0.2f ns): %s", error_count, $realtime, hclk_phase, message);
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0] % 32'(limit));
  endfunction

  initial begin
    #400000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // SLICE SIDE
  // Each slice answers its access 2 to 5 cycles after cfg_valid, with data
  // made from the register number, and forgets it in a core reset.

  typedef struct packed {
    logic        write;
    logic [2:0]  slice;
    logic [3:0]  register;
    logic [31:0] wdata;
  } access_t;

  int          answer_due [8];
  int          cycle = 0;

  function automatic logic [31:0] slice_data(int slice, int register);
    return 32'hA500_0000 | 32'(slice << 8) | 32'(register);
  endfunction

  initial
    for (int s = 0; s < 8; s++)
      answer_due[s] = -1;

  always @(posedge clk) begin
    cycle++;
    cfg_rvalid <= '0;
    if (!core_rst_n) begin
      for (int s = 0; s < 8; s++)
        answer_due[s] = -1;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (answer_due[s] == cycle) begin
          cfg_rvalid[s] <= 1'b1;
          cfg_rdata[32 * s +: 32] <= cfg_write ? 32'd0 : slice_data(s, int'(cfg_addr));
          answer_due[s] = -1;
        end
        if (cfg_valid[s]) begin
          if (answer_due[s] >= 0)
            fail($sformatf("cfg_valid to slice %0d while its previous access is unanswered", s));
          answer_due[s] = cycle + 2 + random_below(4);
        end
      end
    end
  end

  // ACCESS CHECK
  // Every cfg_valid must belong to the access that the host holds, and an
  // access that completes OKAY has had exactly one.

  bit      access_open = 1'b0;
  access_t open_access;
  int      valid_count = 0;

  always @(posedge clk)
    if (core_rst_n && cfg_valid != 0) begin
      access_t seen;
      seen = {cfg_write, 3'd0, cfg_addr, cfg_wdata};
      for (int s = 0; s < 8; s++)
        if (cfg_valid[s])
          seen.slice = 3'(s);
      if ($countones(cfg_valid) != 1)
        fail($sformatf("cfg_valid %b selects more than one slice", cfg_valid));
      if (!access_open)
        fail($sformatf("cfg_valid with no access open: %s to slice %0d register %0d data %h",
                       seen.write ? "write" : "read", seen.slice, seen.register, seen.wdata));
      else if (valid_count > 0)
        fail($sformatf("second cfg_valid for one access: %s to slice %0d register %0d data %h",
                       seen.write ? "write" : "read", seen.slice, seen.register, seen.wdata));
      else if (seen.write != open_access.write || seen.slice != open_access.slice || seen.register != open_access.register
               || (seen.write && seen.wdata != open_access.wdata))
        fail($sformatf("cfg_valid carries %s slice %0d register %0d data %h, the access is %s slice %0d register %0d data %h",
                       seen.write ? "write" : "read", seen.slice, seen.register, seen.wdata,
                       open_access.write ? "write" : "read", open_access.slice, open_access.register, open_access.wdata));
      valid_count++;
    end

  // HOST SIDE
  // The host drives from hclk edges as the register block does, and offers a
  // slice access only while core_ready is 1.

  task automatic access(input bit write, input int slice, input int register, input logic [31:0] wdata,
                        input bit expect_okay);
    access_t request;
    int      waited;
    request = {write, 3'(slice), 4'(register), wdata};
    accesses++;
    open_access = request;
    valid_count = 0;
    access_open = 1'b1;
    host_valid <= 1'b1;
    host_write <= write;
    host_slice <= 3'(slice);
    host_reg <= 4'(register);
    host_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!host_done && waited < 200);
    host_valid <= 1'b0;
    if (!host_done) begin
      fail($sformatf("access to slice %0d register %0d never completed", slice, register));
    end else if (expect_okay && host_error) begin
      fail($sformatf("access to slice %0d register %0d completed with ERROR", slice, register));
    end else if (!host_error) begin
      if (valid_count != 1)
        fail($sformatf("access to slice %0d register %0d completed OKAY after %0d cfg_valid pulses", slice, register, valid_count));
      if (!write && host_rdata != slice_data(slice, register))
        fail($sformatf("read of slice %0d register %0d returned %h, the slice answered %h", slice, register, host_rdata,
                       slice_data(slice, register)));
    end
    access_open = 1'b0;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!core_ready && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    if (!core_ready)
      fail("core_ready never rose");
  endtask

  // SCENARIOS

  int since_reset = 0;                 // accesses since the toggles were last cleared

  // An odd count leaves the request and acknowledge toggles at 1.
  task automatic odd_accesses();
    if (since_reset % 2 == 1) begin
      access(1'b0, 5, 6, '0, 1'b1);
      since_reset++;
    end
    access(1'b1, 0, 0, 32'd3, 1'b1);
    since_reset++;
  endtask

  task automatic power_on(input real phase);
    rst_n = 1'b0;
    hresetn = 1'b0;
    align_hclk(phase);
    repeat (8) @(posedge hclk);
    #0.7 rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    wait_core_ready();
    repeat (12) @(posedge hclk);
    since_reset = 0;
  endtask

  // hresetn alone, offset ns after the last access: the first access once
  // the fabric side is out of reset is served normally, and nothing else
  // reaches a slice.
  task automatic fabric_reset_alone(input real offset);
    int errors_before;
    errors_before = error_count;
    odd_accesses();
    #(offset);
    hresetn = 1'b0;
    #40.0;
    hresetn = 1'b1;
    @(posedge fabric_rst_n);
    access(1'b0, 2, 1, '0, 1'b1);
    since_reset = 1;
    repeat (30) @(posedge hclk);
    scenarios++;
    if (error_count > errors_before) begin
      failed_scenarios++;
      $display("hresetn alone, hclk phase %0.2f ns, offset %0.1f ns: failed", hclk_phase, offset);
    end
  endtask

  // rst_n alone: slice accesses are refused until core_ready, and the first
  // one offered then is served normally.
  task automatic core_reset_alone(input real offset);
    int errors_before;
    errors_before = error_count;
    odd_accesses();
    #(offset);
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    @(posedge hclk);
    wait_core_ready();
    access(1'b0, 7, 4, '0, 1'b1);
    since_reset = 1;
    repeat (30) @(posedge hclk);
    scenarios++;
    if (error_count > errors_before) begin
      failed_scenarios++;
      $display("rst_n alone, hclk phase %0.2f ns, offset %0.1f ns: failed", hclk_phase, offset);
    end
  endtask

  real phases [] = '{0.05, 0.15, 0.25, 0.35, 0.45, 0.55, 0.65, 0.75, 0.85, 0.95, 0.98};

  initial begin
    #0.1;
    foreach (skew_pkg::requested[name])
      if (skew_pkg::requested[name] < 0)
        fail($sformatf("+delay entry %s has no delay in ps", name));
      else if (!skew_pkg::found.exists(name))
        fail($sformatf("no sync_2ff instance named %s in the bridge to delay", name));
      else
        $display("input of %s delayed by %0d ps", name, skew_pkg::requested[name]);

    foreach (phases[p]) begin
      power_on(phases[p]);
      for (int offset = 0; offset < 8; offset++)
        fabric_reset_alone(1.0 + 1.3 * real'(offset));
      for (int offset = 0; offset < 8; offset++)
        core_reset_alone(1.0 + 1.3 * real'(offset));
    end

    error_count += skew_pkg::errors;
    $display("%0d of %0d scenarios failed, %0d accesses", failed_scenarios, scenarios, accesses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
