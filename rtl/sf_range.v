// Range filter

module sf_range (
    input  wire            clk,
    input  wire [3:0]      range_en,
    input  wire [4*38-1:0] range_base,
    input  wire [4*38-1:0] range_limit,
    input  wire [4*38-1:0] snoop_addr_s1,
    output reg  [3:0]      range_hit_s2
);

    genvar port;
    genvar range;

    // Compare every snoop with every range
    wire [15:0] range_inside;
    wire [3:0]  range_hit_s1;

    generate
        for (port = 0; port < 4; port = port + 1) begin : snoop_port
            for (range = 0; range < 4; range = range + 1) begin : bounds
                wire [37:0] address;
                wire        above_base;
                wire        below_limit;

                assign address = snoop_addr_s1[port*38 +: 38];
                assign above_base = address >= range_base[range*38 +: 38];
                assign below_limit = address <= range_limit[range*38 +: 38];
                assign range_inside[port*4 + range] = range_en[range] & above_base & below_limit;
            end

            assign range_hit_s1[port] = |range_inside[port*4 +: 4];
        end
    endgenerate

    always @(posedge clk) begin
        range_hit_s2 <= range_hit_s1;
    end

endmodule
