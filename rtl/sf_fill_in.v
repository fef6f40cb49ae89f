// Fill input

module sf_fill_in (
    input  wire        clk,
    input  wire        rst,
    input  wire        fill_valid,
    input  wire [37:0] fill_addr,
    input  wire [6:0]  fill_set,
    input  wire [2:0]  fill_way,
    output reg         f1_valid,
    output reg  [37:0] f1_addr,
    output reg  [6:0]  f1_set,
    output reg  [2:0]  f1_way,
    output reg         f2_valid,
    output reg  [37:0] f2_addr,
    output reg         f3_valid,
    output reg  [37:0] f3_addr,
    output reg         f4_valid,
    output reg  [37:0] f4_addr
);

    // Shift valid bits
    always @(posedge clk) begin
        if (rst) begin
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
            f4_valid <= 1'b0;
        end else begin
            f1_valid <= fill_valid;
            f2_valid <= f1_valid;
            f3_valid <= f2_valid;
            f4_valid <= f3_valid;
        end
    end

    // Shift addresses
    always @(posedge clk) begin
        f1_addr <= fill_addr;
        f1_set <= fill_set;
        f1_way <= fill_way;
        f2_addr <= f1_addr;
        f3_addr <= f2_addr;
        f4_addr <= f3_addr;
    end

endmodule
