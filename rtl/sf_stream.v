// Stream registers

module sf_stream #(
    parameter STREAM_REGS = 8
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,
    input  wire            affinity_hamming,
    input  wire [5:0]      threshold,
    input  wire [4*38-1:0] snoop_addr_s1,
    input  wire            f1_valid,
    input  wire [37:0]     f1_addr,
    input  wire            wrap_complete_f3,
    output wire [3:0]      stream_match_s3,
    output reg             stream_on,
    output reg             active_set
);

    localparam ENTRIES = 2 * STREAM_REGS;
    localparam PAIRS = STREAM_REGS * (STREAM_REGS - 1) / 2;

    genvar port;
    genvar r;
    genvar i;
    genvar j;
    genvar g;

    // Place the active set in entries 0 to STREAM_REGS-1 and the history set above it
    // A swap moves the active set into the history entries and empties the active ones, so the fill path needs no set select.
    reg  [ENTRIES-1:0]    entry_valid;
    wire [ENTRIES-1:0]    valid_next;
    wire [ENTRIES*38-1:0] entry_base;
    wire [ENTRIES*38-1:0] entry_mask;

    // Snoop address copy
    reg [4*38-1:0] snoop_addr_s2;

    always @(posedge clk) begin
        snoop_addr_s2 <= snoop_addr_s1;
    end

    // Compare each snoop with every register
    wire [4*ENTRIES-1:0] snoop_match_s2;

    generate
        for (port = 0; port < 4; port = port + 1) begin : snoop_port
            for (r = 0; r < ENTRIES; r = r + 1) begin : snoop_entry
                wire [37:0] difference;
                assign difference = (snoop_addr_s2[port*38 +: 38] ^ entry_base[r*38 +: 38]) & entry_mask[r*38 +: 38];
                assign snoop_match_s2[port*ENTRIES + r] = entry_valid[r] & ~(|difference);
            end
        end
    endgenerate

    reg [4*ENTRIES-1:0] snoop_match_s3;

    always @(posedge clk) begin
        snoop_match_s3 <= snoop_match_s2;
    end

    // Reduce match bits per port
    generate
        for (port = 0; port < 4; port = port + 1) begin : match_port
            assign stream_match_s3[port] = |snoop_match_s3[port*ENTRIES +: ENTRIES];
        end
    endgenerate

    // Fill address copy
    // It stays loaded through cycle f+3 because fills are at least two cycles apart.
    reg        f2_valid;
    reg        f3_valid;
    reg [37:0] fill_addr_f2;
    wire       fill_addr_clk;

    sf_clock_gate fill_addr_gate (
        .clk       (clk),
        .enable    (f1_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (fill_addr_clk)
    );

    always @(posedge fill_addr_clk) begin
        fill_addr_f2 <= f1_addr;
    end

    always @(posedge clk) begin
        if (rst) begin
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
        end else begin
            f2_valid <= f1_valid;
            f3_valid <= f2_valid;
        end
    end

    // Compare the fill with the active set
    wire [STREAM_REGS-1:0]    active_valid;
    wire [STREAM_REGS*38-1:0] active_base;
    wire [STREAM_REGS*38-1:0] active_mask;
    wire [STREAM_REGS*38-1:0] active_xor;

    assign active_valid = entry_valid[0 +: STREAM_REGS];
    assign active_base = entry_base[0 +: STREAM_REGS*38];
    assign active_mask = entry_mask[0 +: STREAM_REGS*38];
    assign active_xor = {STREAM_REGS{fill_addr_f2}} ^ active_base;

    // Score every active register
    // The leading score is kept as 38 minus the zero run, so the lowest score wins in both modes.
    wire [STREAM_REGS*6-1:0] score_f2;
    reg  [STREAM_REGS*6-1:0] score_f3;

    generate
        for (r = 0; r < STREAM_REGS; r = r + 1) begin : score
            wire [37:0] difference;
            wire [25:0] sum_level1;
            wire [20:0] sum_level2;
            wire [15:0] sum_level3;
            wire [9:0]  sum_level4;
            wire [5:0]  hamming;
            wire [63:1] leading_input;
            wire [31:1] any_level1;
            wire [31:0] index_level1;
            wire [15:1] any_level2;
            wire [31:0] index_level2;
            wire [7:1]  any_level3;
            wire [23:0] index_level3;
            wire [3:1]  any_level4;
            wire [15:0] index_level4;
            wire        any_level5;
            wire [9:0]  index_level5;
            wire [5:0]  leading;

            assign difference = active_xor[r*38 +: 38] & active_mask[r*38 +: 38];

            // Add bits in threes
            for (g = 0; g < 12; g = g + 1) begin : triple
                assign sum_level1[g*2 +: 2] = {1'b0, difference[3*g]} + {1'b0, difference[3*g+1]} + {1'b0, difference[3*g+2]};
            end
            assign sum_level1[24 +: 2] = {1'b0, difference[36]} + {1'b0, difference[37]};

            // Add sums in pairs
            for (g = 0; g < 6; g = g + 1) begin : pair2
                assign sum_level2[g*3 +: 3] = {1'b0, sum_level1[4*g +: 2]} + {1'b0, sum_level1[4*g+2 +: 2]};
            end
            assign sum_level2[18 +: 3] = {1'b0, sum_level1[24 +: 2]};

            for (g = 0; g < 3; g = g + 1) begin : pair3
                assign sum_level3[g*4 +: 4] = {1'b0, sum_level2[6*g +: 3]} + {1'b0, sum_level2[6*g+3 +: 3]};
            end
            assign sum_level3[12 +: 4] = {1'b0, sum_level2[18 +: 3]};

            for (g = 0; g < 2; g = g + 1) begin : pair4
                assign sum_level4[g*5 +: 5] = {1'b0, sum_level3[8*g +: 4]} + {1'b0, sum_level3[8*g+4 +: 4]};
            end

            assign hamming = {1'b0, sum_level4[0 +: 5]} + {1'b0, sum_level4[5 +: 5]};

            // Find the highest one above a guard bit
            // A one is assumed at position 0, so the index is 38 minus the zero run, and 0 for no difference.
            // The lowest group of every level is then never empty and needs no flag.
            assign leading_input = {25'd0, difference};

            for (g = 1; g < 32; g = g + 1) begin : any1
                assign any_level1[g] = leading_input[2*g+1] | leading_input[2*g];
            end

            for (g = 1; g < 16; g = g + 1) begin : any2
                assign any_level2[g] = any_level1[2*g+1] | any_level1[2*g];
            end

            for (g = 1; g < 8; g = g + 1) begin : any3
                assign any_level3[g] = any_level2[2*g+1] | any_level2[2*g];
            end

            for (g = 1; g < 4; g = g + 1) begin : any4
                assign any_level4[g] = any_level3[2*g+1] | any_level3[2*g];
            end

            assign any_level5 = any_level4[3] | any_level4[2];

            for (g = 0; g < 32; g = g + 1) begin : leading1
                assign index_level1[g] = leading_input[2*g+1];
            end

            for (g = 0; g < 16; g = g + 1) begin : leading2
                assign index_level2[g*2 +: 2] = any_level1[2*g+1] ? {1'b1, index_level1[2*g+1]} : {1'b0, index_level1[2*g]};
            end

            for (g = 0; g < 8; g = g + 1) begin : leading3
                assign index_level3[g*3 +: 3] = any_level2[2*g+1] ? {1'b1, index_level2[(2*g+1)*2 +: 2]} : {1'b0, index_level2[2*g*2 +: 2]};
            end

            for (g = 0; g < 4; g = g + 1) begin : leading4
                assign index_level4[g*4 +: 4] = any_level3[2*g+1] ? {1'b1, index_level3[(2*g+1)*3 +: 3]} : {1'b0, index_level3[2*g*3 +: 3]};
            end

            for (g = 0; g < 2; g = g + 1) begin : leading5
                assign index_level5[g*5 +: 5] = any_level4[2*g+1] ? {1'b1, index_level4[(2*g+1)*4 +: 4]} : {1'b0, index_level4[2*g*4 +: 4]};
            end

            assign leading = any_level5 ? {1'b1, index_level5[5 +: 5]} : {1'b0, index_level5[0 +: 5]};

            // Keep the score of the selected mode
            assign score_f2[r*6 +: 6] = affinity_hamming ? hamming : leading;
        end
    endgenerate

    always @(posedge clk) begin
        score_f3 <= score_f2;
    end

    // Register the threshold as a score limit
    // Mode 0 wants at least threshold leading bits, so the limit is 38 minus threshold, and none passes above 38.
    reg       limit_none;
    reg [5:0] score_limit;

    always @(posedge clk) begin
        limit_none <= ~affinity_hamming & (threshold > 6'd38);
        score_limit <= affinity_hamming ? threshold : 6'd38 - threshold;
    end

    // Order scores pairwise
    wire [PAIRS-1:0] score_order;

    generate
        for (i = 0; i < STREAM_REGS; i = i + 1) begin : order_row
            for (j = i + 1; j < STREAM_REGS; j = j + 1) begin : order_column
                localparam integer PAIR = i * (2 * STREAM_REGS - i - 1) / 2 + j - i - 1;
                assign score_order[PAIR] = score_f3[i*6 +: 6] <= score_f3[j*6 +: 6];
            end
        end
    endgenerate

    // Pick the best register, lowest index on a tie
    wire [STREAM_REGS-1:0] best;
    wire [STREAM_REGS-1:0] worse;
    wire [STREAM_REGS-1:0] lowest_invalid;

    generate
        for (i = 0; i < STREAM_REGS; i = i + 1) begin : choice
            wire [STREAM_REGS-1:0] beats;

            for (j = 0; j < STREAM_REGS; j = j + 1) begin : rival
                if (j < i) begin : lower
                    localparam integer PAIR = j * (2 * STREAM_REGS - j - 1) / 2 + i - j - 1;
                    assign beats[j] = ~active_valid[j] | ~score_order[PAIR];
                end else if (j > i) begin : higher
                    localparam integer PAIR = i * (2 * STREAM_REGS - i - 1) / 2 + j - i - 1;
                    assign beats[j] = ~active_valid[j] | score_order[PAIR];
                end else begin : self
                    assign beats[j] = active_valid[j];
                end
            end

            assign best[i] = &beats;
            assign worse[i] = limit_none | (score_f3[i*6 +: 6] > score_limit);

            if (i == 0) begin : first
                assign lowest_invalid[i] = ~active_valid[0];
            end else begin : later
                assign lowest_invalid[i] = ~active_valid[i] & (&active_valid[i-1:0]);
            end
        end
    endgenerate

    // Apply the threshold rule
    // The best score is worse than the limit exactly when every valid score is, so no reduction waits for the choice.
    wire                   worse_all;
    wire                   any_invalid;
    wire [STREAM_REGS-1:0] take;
    wire [STREAM_REGS-1:0] extend;

    assign worse_all = &(worse | ~active_valid);
    assign any_invalid = ~(&active_valid);
    assign take = {STREAM_REGS{f3_valid & worse_all}} & lowest_invalid;
    assign extend = {STREAM_REGS{f3_valid & ~(worse_all & any_invalid)}} & best;

    // Form the new base and mask of each active register
    wire [STREAM_REGS*38-1:0] base_next;
    wire [STREAM_REGS*38-1:0] mask_next;

    generate
        for (r = 0; r < STREAM_REGS; r = r + 1) begin : narrow
            assign base_next[r*38 +: 38] = take[r] ? fill_addr_f2 : active_base[r*38 +: 38];
            assign mask_next[r*38 +: 38] = (active_mask[r*38 +: 38] & ~(active_xor[r*38 +: 38] & {38{extend[r]}})) | {38{take[r]}};
        end
    endgenerate

    // Write the active registers
    generate
        for (r = 0; r < STREAM_REGS; r = r + 1) begin : active_entry
            wire       base_clk;
            wire       mask_clk;
            reg [37:0] base;
            reg [37:0] mask;

            sf_clock_gate base_gate (
                .clk       (clk),
                .enable    (rst | take[r]),
                .scan_en   (scan_en),
                .gated_clk (base_clk)
            );

            sf_clock_gate mask_gate (
                .clk       (clk),
                .enable    (rst | take[r] | extend[r]),
                .scan_en   (scan_en),
                .gated_clk (mask_clk)
            );

            always @(posedge base_clk) begin
                base <= fill_addr_f2;
            end

            always @(posedge mask_clk) begin
                mask <= mask_next[r*38 +: 38];
            end

            assign entry_base[r*38 +: 38] = base;
            assign entry_mask[r*38 +: 38] = mask;

            // Empty the active set on a swap
            assign valid_next[r] = ~wrap_complete_f3 & (entry_valid[r] | take[r]);
        end
    endgenerate

    // Move the updated active set into the history set on a swap
    generate
        for (r = 0; r < STREAM_REGS; r = r + 1) begin : history_entry
            wire       history_clk;
            reg [37:0] base;
            reg [37:0] mask;

            sf_clock_gate history_gate (
                .clk       (clk),
                .enable    (rst | wrap_complete_f3),
                .scan_en   (scan_en),
                .gated_clk (history_clk)
            );

            always @(posedge history_clk) begin
                base <= base_next[r*38 +: 38];
                mask <= mask_next[r*38 +: 38];
            end

            assign entry_base[(STREAM_REGS + r)*38 +: 38] = base;
            assign entry_mask[(STREAM_REGS + r)*38 +: 38] = mask;
            assign valid_next[STREAM_REGS + r] = wrap_complete_f3 ? (entry_valid[r] | take[r]) : entry_valid[STREAM_REGS + r];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= {ENTRIES{1'b0}};
        end else begin
            entry_valid <= valid_next;
        end
    end

    // Swap set indices when the wrap completes
    always @(posedge clk) begin
        if (rst) begin
            active_set <= 1'b0;
            stream_on <= 1'b0;
        end else if (wrap_complete_f3) begin
            active_set <= ~active_set;
            stream_on <= 1'b1;
        end
    end

endmodule
