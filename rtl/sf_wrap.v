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

    // Decode the fill slot into its copy
    // Set and way are held one-hot, so no address bit drives the whole tracker.
    reg        f2_valid;
    reg [7:0]  f2_set_high;
    reg [15:0] f2_set_low;
    reg [7:0]  f2_way;

    always @(posedge clk) begin
        if (rst) begin
            f2_valid <= 1'b0;
        end else begin
            f2_valid <= f1_valid;
        end
    end

    always @(posedge clk) begin
        f2_set_high <= 8'd1 << f1_set[6:4];
        f2_set_low <= 16'd1 << f1_set[3:0];
        f2_way <= 8'd1 << f1_way;
    end

    // Read the slot bit
    wire [1023:0] tracker_bits;
    wire [127:0]  row_read;
    wire [7:0]    way_seen;
    wire          slot_seen;
    wire          count_full;
    wire          slot_new;

    generate
        for (set = 0; set < 128; set = set + 1) begin : read_row
            assign row_read[set] = f2_set_high[set / 16] & f2_set_low[set % 16];
        end

        for (way = 0; way < 8; way = way + 1) begin : read_way
            wire [127:0] column;

            for (set = 0; set < 128; set = set + 1) begin : read_bit
                assign column[set] = tracker_bits[set*8 + way];
            end

            assign way_seen[way] = |(column & row_read);
        end
    endgenerate

    assign slot_seen = |(way_seen & f2_way);
    assign count_full = &tracker_count;
    assign slot_new = f2_valid & ~slot_seen;

    // Register the slot write and the wrap
    reg        write_f3;
    reg [7:0]  f3_set_high;
    reg [15:0] f3_set_low;
    reg [7:0]  f3_way;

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
        f3_set_high <= f2_set_high;
        f3_set_low <= f2_set_low;
        f3_way <= f2_way;
    end

    // Select the row to write
    wire         clear;
    wire [127:0] set_select;
    wire [7:0]   way_select;

    assign clear = rst | wrap_complete_f3;
    assign way_select = {8{~clear}} & f3_way;

    generate
        for (set = 0; set < 128; set = set + 1) begin : write_row
            assign set_select[set] = write_f3 & f3_set_high[set / 16] & f3_set_low[set % 16];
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
