// Scrub state: per-region correctable counts held in the 256x128 SRAM.
module scrub_state (
  input              clk,
  input              rst_n,

  input              clear_active,
  input      [7:0]   clear_address,

  input              update_valid,
  input      [10:0]  update_region,
  input              update_halve,
  input      [7:0]   update_increment,
  output             update_done,
  output     [10:0]  count_region,
  output     [15:0]  count_value,

  input              cfg_read,
  input      [10:0]  cfg_region,
  output             cfg_read_grant,
  output reg         cfg_data_valid,
  output     [15:0]  cfg_counts
);

  localparam IDLE  = 2'd0;
  localparam READ  = 2'd1;
  localparam DATA  = 2'd2;
  localparam WRITE = 2'd3;

  // UPDATE QUEUE
  // Two slots are enough because the walker keeps at most two scrub reads
  // outstanding.
  reg [1:0]  queued;
  reg [19:0] head;                     // region, halve, increment
  reg [19:0] second;
  reg [1:0]  state;

  wire [19:0] incoming;
  wire        pop;

  assign incoming = {update_region, update_halve, update_increment};
  assign pop = (state == WRITE);

  always @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
    end
    else begin
      queued[0] <= queued[1] | (queued[0] & ~pop) | update_valid;
      queued[1] <= (queued[1] & ~pop) | (update_valid & queued[0] & ~pop) | (update_valid & queued[1]);
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      head <= queued[1] ? second : incoming;
      second <= incoming;
    end
    else if (!queued[0]) begin
      head <= incoming;
    end
    else if (!queued[1]) begin
      second <= incoming;
    end
  end

  // PORT REGISTERS
  // Order of the port: clear, update write, register read, update read.
  reg         ram_enable;
  reg         ram_write;
  reg [7:0]   ram_address;
  reg [127:0] ram_data;
  reg         read_cfg;
  reg         read_blank;
  reg [2:0]   data_slice;
  reg         data_blank;

  wire [127:0] read_word;
  wire         start;

  assign cfg_read_grant = cfg_read & (state != DATA);
  assign start = (state == IDLE) & queued[0] & ~clear_active & ~cfg_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_cfg <= 1'b0;
      cfg_data_valid <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start)
            state <= READ;
        end
        READ: begin
          state <= DATA;
        end
        DATA: begin
          state <= WRITE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      ram_enable <= clear_active | (state == DATA) | cfg_read_grant | start;
      ram_write <= clear_active | (state == DATA);
      read_cfg <= cfg_read_grant;
      cfg_data_valid <= read_cfg;
    end
  end

  // NEW COUNTS
  wire [15:0]  old_counts;
  wire [15:0]  new_counts;
  wire [127:0] slice_mask;
  wire [127:0] new_word;

  assign old_counts = read_word[16*head[11:9] +: 16];

  genvar way;
  generate
    for (way = 0; way < 8; way = way + 1) begin : g_count
      wire [1:0] kept;
      assign kept = head[8] ? {1'b0, old_counts[2*way+1]} : old_counts[2*way +: 2];
      assign new_counts[2*way +: 2] = (head[way] && kept != 2'd3) ? kept + 2'd1 : kept;
    end
  endgenerate

  assign slice_mask = {112'd0, 16'hFFFF} << {head[11:9], 4'd0};
  assign new_word = (read_word & ~slice_mask) | ({112'd0, new_counts} << {head[11:9], 4'd0});

  always @(posedge clk) begin
    if (clear_active)
      ram_address <= clear_address;
    else if (state == DATA)
      ram_address <= head[19:12];
    else if (cfg_read_grant)
      ram_address <= cfg_region[10:3];
    else
      ram_address <= head[19:12];

    ram_data <= clear_active ? 128'd0 : new_word;
    read_blank <= clear_active;
    data_slice <= cfg_region[2:0];
    data_blank <= read_blank;
  end

  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (read_word)
  );

  // RESULTS
  assign update_done = pop;
  assign count_region = head[19:9];
  assign count_value = ram_data[16*head[11:9] +: 16];
  assign cfg_counts = data_blank ? 16'd0 : read_word[16*data_slice +: 16];

endmodule
