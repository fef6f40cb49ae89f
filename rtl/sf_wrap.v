// Wrap tracker

module sf_wrap (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       f1_valid,
    input  wire [6:0] f1_set,
    input  wire [2:0] f1_way,
    output reg        wrap_complete_f3,
    output reg  [9:0] tracker_count
);

    genvar set;
    genvar way;

    // Fill slot copy
    reg       f2_valid;
    reg [6:0] f2_set;
    reg [2:0] f2_way;

    always @(posedge clk) begin
        if (rst) begin
            f2_valid <= 1'b0;
        end else begin
            f2_valid <= f1_valid;
        end
    end

    always @(posedge clk) begin
        f2_set <= f1_set;
        f2_way <= f1_way;
    end

    // Read the slot bit
    wire [1023:0] tracker_bits;
    wire          slot_seen;
    wire          count_full;
    wire          slot_new;

    assign slot_seen = tracker_bits[{f2_set, f2_way}];
    assign count_full = &tracker_count;
    assign slot_new = f2_valid & ~slot_seen;

    // Register the slot write and the wrap
    reg       write_f3;
    reg [6:0] f3_set;
    reg [2:0] f3_way;

    always @(posedge clk) begin
        if (rst) begin
            write_f3 <= 1'b0;
            wrap_complete_f3 <= 1'b0;
        end else begin
            write_f3 <= slot_new;
            wrap_complete_f3 <= slot_new & count_full;
        end
    end

    always @(posedge clk) begin
        f3_set <= f2_set;
        f3_way <= f2_way;
    end

    // Decode the slot
    wire         clear;
    wire [127:0] set_select;
    wire [7:0]   way_select;

    assign clear = rst | wrap_complete_f3;

    generate
        for (set = 0; set < 128; set = set + 1) begin : set_decode
            assign set_select[set] = write_f3 & (f3_set == set);
        end

        for (way = 0; way < 8; way = way + 1) begin : way_decode
            assign way_select[way] = ~clear & (f3_way == way);
        end
    endgenerate

    // Hold one row of eight ways per set
    // Only the written row, or every row on a clear, is clocked, so a row loads its own bits with the new way.
    generate
        for (set = 0; set < 128; set = set + 1) begin : row
            wire      row_clk;
            reg [7:0] bits;

            sf_clock_gate row_gate (
                .clk       (clk),
                .enable    (clear | set_select[set]),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk) begin
                bits <= ({8{~clear}} & bits) | way_select;
            end

            assign tracker_bits[set*8 +: 8] = bits;
        end
    endgenerate

    // Count slots seen
    always @(posedge clk) begin
        if (clear) begin
            tracker_count <= 10'd0;
        end else if (write_f3) begin
            tracker_count <= tracker_count + 10'd1;
        end
    end

endmodule
