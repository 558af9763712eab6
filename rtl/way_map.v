// Way-disable map: 256x64 SRAM port sequencing and the retired ways of a region.
module way_map (
  input             clk,
  input             rst_n,

  input             clear_active,
  input      [7:0]  clear_address,

  input             queue_write,
  input             queue_read,
  input      [7:0]  queue_address,
  input      [63:0] queue_data,
  output            queue_read_grant,
  output     [63:0] read_word,

  input             cfg_read,
  input      [10:0] cfg_region,
  output            cfg_read_grant,
  output reg        cfg_data_valid,

  input             lookup_request,
  input      [10:0] lookup_request_region,
  output reg        lookup_read,
  output reg [10:0] read_region,

  output     [10:0] probe_region,
  input      [7:0]  probe_mask,

  input             reg_valid,
  input      [10:0] reg_region,
  input      [7:0]  reg_mask,

  output     [7:0]  map_bits
);

  // PORT REGISTERS
  // Order of the port: clear, queue write, register read, queue read, lookup.
  // A register read during the clear takes no SRAM cycle and reads as cleared.
  reg        ram_enable;
  reg        ram_write;
  reg [7:0]  ram_address;
  reg [63:0] ram_data;
  reg        read_cfg;
  reg        read_blank;
  reg [10:0] data_region;
  reg        data_blank;

  assign cfg_read_grant = cfg_read & ~queue_write;
  assign queue_read_grant = queue_read & ~clear_active & ~queue_write & ~cfg_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      lookup_read <= 1'b0;
      read_cfg <= 1'b0;
      cfg_data_valid <= 1'b0;
    end
    else begin
      ram_enable <= clear_active | queue_write | cfg_read | queue_read | lookup_request;
      ram_write <= clear_active | queue_write;
      lookup_read <= lookup_request & ~clear_active & ~queue_write & ~cfg_read & ~queue_read;
      read_cfg <= cfg_read_grant;
      cfg_data_valid <= read_cfg;
    end
  end

  always @(posedge clk) begin
    if (clear_active)
      ram_address <= clear_address;
    else if (queue_write)
      ram_address <= queue_address;
    else if (cfg_read)
      ram_address <= cfg_region[10:3];
    else if (queue_read)
      ram_address <= queue_address;
    else
      ram_address <= lookup_request_region[10:3];

    ram_data <= clear_active ? 64'd0 : queue_data;
    read_region <= cfg_read_grant ? cfg_region : lookup_request_region;
    read_blank <= clear_active;
    data_region <= read_region;
    data_blank <= read_blank;
  end

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (read_word)
  );

  // READ RESULT
  // Retirements still queued, or registered in this cycle, are added to the
  // word read from the SRAM.
  wire [7:0] stored;
  wire [7:0] bypass;

  assign stored = data_blank ? 8'd0 : read_word[8*data_region[2:0] +: 8];
  assign bypass = (reg_valid && reg_region == data_region) ? reg_mask : 8'd0;
  assign probe_region = data_region;
  assign map_bits = stored | probe_mask | bypass;

endmodule
