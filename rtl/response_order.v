// Ports that hold each slice's granted responses, oldest first.
module response_order (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] ha0_grant,
    input  wire [7:0] ha1_grant,
    input  wire [7:0] ha0_release,   // a response of the slice leaves port 0
    input  wire [7:0] ha1_release,
    output wire [7:0] oldest_port    // port of the slice's oldest response
);

reg  [31:0] port_reg;                // four entries a slice, oldest in the low bit
reg  [23:0] count_reg;
reg  [31:0] port_next;
reg  [23:0] count_next;
reg  [3:0]  ports;
reg  [2:0]  count;

integer s;

// QUEUES
// The two output registers hold at most four responses of a slice. A slice
// has one head, so it is granted to one port at most in a cycle, and only
// its oldest response can leave.
always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
        ports = port_reg[4*s +: 4];
        count = count_reg[3*s +: 3];
        if (ha0_release[s] | ha1_release[s]) begin
            ports = {1'b0, ports[3:1]};
            count = count - 3'd1;
        end
        if (ha0_grant[s] | ha1_grant[s]) begin
            ports[count[1:0]] = ha1_grant[s];
            count = count + 3'd1;
        end
        port_next[4*s +: 4] = ports;
        count_next[3*s +: 3] = count;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        port_reg <= 32'd0;
        count_reg <= 24'd0;
    end else begin
        port_reg <= port_next;
        count_reg <= count_next;
    end
end

generate
    genvar slice;
    for (slice = 0; slice < 8; slice = slice + 1) begin : gen_oldest
        assign oldest_port[slice] = port_reg[4*slice];
    end
endgenerate

endmodule
