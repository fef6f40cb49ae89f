// Configuration registers

module sf_cfg (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,
    input  wire            req_valid,
    input  wire            req_write,
    input  wire [5:0]      req_index,
    input  wire [31:0]     req_data,
    input  wire [7:0]      req_rid,
    input  wire [3:0]      err_set,
    input  wire            bist_busy,
    input  wire            bist_done,
    input  wire [7:0]      bist_fail,
    input  wire            init_busy,
    input  wire            stream_on,
    input  wire            active_set,
    input  wire [9:0]      tracker_count,
    output reg             cfg_valid,
    output reg  [7:0]      cfg_rid,
    output reg  [31:0]     cfg_data,
    output reg             filter_en,
    output reg             affinity_hamming,
    output reg  [3:0]      range_en,
    output reg  [5:0]      threshold,
    output wire [4*38-1:0] range_base,
    output wire [4*38-1:0] range_limit,
    output reg             bist_start
);

    localparam [5:0] INDEX_CTRL = 6'h00;
    localparam [5:0] INDEX_STATUS = 6'h01;
    localparam [5:0] INDEX_BIST = 6'h02;
    localparam [5:0] INDEX_STREAM = 6'h03;

    genvar range;

    // Decode the request
    wire write;
    wire read;
    wire write_ctrl;
    wire write_status;
    wire write_bist;

    assign write = req_valid & req_write;
    assign read = req_valid & ~req_write;
    assign write_ctrl = write & (req_index == INDEX_CTRL);
    assign write_status = write & (req_index == INDEX_STATUS);
    assign write_bist = write & (req_index == INDEX_BIST);

    // Control register
    wire ctrl_clk;

    sf_clock_gate ctrl_gate (
        .clk       (clk),
        .enable    (rst | write_ctrl),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (rst) begin
            filter_en <= 1'b0;
            affinity_hamming <= 1'b0;
            range_en <= 4'd0;
            threshold <= 6'd32;
        end else begin
            filter_en <= req_data[0];
            affinity_hamming <= req_data[1];
            range_en <= req_data[7:4];
            threshold <= req_data[13:8];
        end
    end

    // Error bits
    // A new error wins over a clear at the same edge, so no error is lost.
    reg [3:0] error;

    always @(posedge clk) begin
        if (rst) begin
            error <= 4'd0;
        end else begin
            error <= (error & ~({4{write_status}} & req_data[7:4])) | err_set;
        end
    end

    // Start pulse
    // A start that is already on its way counts as busy, so two writes in a row start one test.
    always @(posedge clk) begin
        if (rst) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= write_bist & req_data[0] & ~bist_busy & ~bist_start;
        end
    end

    // Range registers, one gated word per index
    wire [4*32-1:0] base_low;
    wire [4*6-1:0]  base_high;
    wire [4*32-1:0] limit_low;
    wire [4*6-1:0]  limit_high;

    generate
        for (range = 0; range < 4; range = range + 1) begin : range_words
            localparam [5:0] INDEX_BASE_LOW = 6'h10 + 4 * range;
            localparam [5:0] INDEX_BASE_HIGH = 6'h11 + 4 * range;
            localparam [5:0] INDEX_LIMIT_LOW = 6'h12 + 4 * range;
            localparam [5:0] INDEX_LIMIT_HIGH = 6'h13 + 4 * range;
            wire       base_low_clk;
            wire       base_high_clk;
            wire       limit_low_clk;
            wire       limit_high_clk;
            reg [31:0] base_low_word;
            reg [5:0]  base_high_word;
            reg [31:0] limit_low_word;
            reg [5:0]  limit_high_word;

            sf_clock_gate base_low_gate (
                .clk       (clk),
                .enable    (rst | (write & (req_index == INDEX_BASE_LOW))),
                .scan_en   (scan_en),
                .gated_clk (base_low_clk)
            );

            sf_clock_gate base_high_gate (
                .clk       (clk),
                .enable    (rst | (write & (req_index == INDEX_BASE_HIGH))),
                .scan_en   (scan_en),
                .gated_clk (base_high_clk)
            );

            sf_clock_gate limit_low_gate (
                .clk       (clk),
                .enable    (rst | (write & (req_index == INDEX_LIMIT_LOW))),
                .scan_en   (scan_en),
                .gated_clk (limit_low_clk)
            );

            sf_clock_gate limit_high_gate (
                .clk       (clk),
                .enable    (rst | (write & (req_index == INDEX_LIMIT_HIGH))),
                .scan_en   (scan_en),
                .gated_clk (limit_high_clk)
            );

            always @(posedge base_low_clk) begin
                base_low_word <= {32{~rst}} & req_data;
            end

            always @(posedge base_high_clk) begin
                base_high_word <= {6{~rst}} & req_data[5:0];
            end

            always @(posedge limit_low_clk) begin
                limit_low_word <= {32{~rst}} & req_data;
            end

            always @(posedge limit_high_clk) begin
                limit_high_word <= {6{~rst}} & req_data[5:0];
            end

            assign base_low[range*32 +: 32] = base_low_word;
            assign base_high[range*6 +: 6] = base_high_word;
            assign limit_low[range*32 +: 32] = limit_low_word;
            assign limit_high[range*6 +: 6] = limit_high_word;
            assign range_base[range*38 +: 38] = {base_high_word, base_low_word};
            assign range_limit[range*38 +: 38] = {limit_high_word, limit_low_word};
        end
    endgenerate

    // Select the read value
    reg [31:0] read_value;

    always @(*) begin
        case (req_index)
            INDEX_CTRL: read_value = {18'd0, threshold, range_en, 2'd0, affinity_hamming, filter_en};
            INDEX_STATUS: read_value = {16'd0, bist_fail, error, stream_on, init_busy, bist_done, bist_busy};
            INDEX_STREAM: read_value = {20'd0, tracker_count, 1'b0, active_set};
            6'h10: read_value = base_low[0*32 +: 32];
            6'h11: read_value = {26'd0, base_high[0*6 +: 6]};
            6'h12: read_value = limit_low[0*32 +: 32];
            6'h13: read_value = {26'd0, limit_high[0*6 +: 6]};
            6'h14: read_value = base_low[1*32 +: 32];
            6'h15: read_value = {26'd0, base_high[1*6 +: 6]};
            6'h16: read_value = limit_low[1*32 +: 32];
            6'h17: read_value = {26'd0, limit_high[1*6 +: 6]};
            6'h18: read_value = base_low[2*32 +: 32];
            6'h19: read_value = {26'd0, base_high[2*6 +: 6]};
            6'h1a: read_value = limit_low[2*32 +: 32];
            6'h1b: read_value = {26'd0, limit_high[2*6 +: 6]};
            6'h1c: read_value = base_low[3*32 +: 32];
            6'h1d: read_value = {26'd0, base_high[3*6 +: 6]};
            6'h1e: read_value = limit_low[3*32 +: 32];
            6'h1f: read_value = {26'd0, limit_high[3*6 +: 6]};
            default: read_value = 32'd0;
        endcase
    end

    // Respond one cycle later
    always @(posedge clk) begin
        if (rst) begin
            cfg_valid <= 1'b0;
            cfg_rid <= 8'd0;
            cfg_data <= 32'd0;
        end else begin
            cfg_valid <= req_valid;
            cfg_rid <= req_rid;
            cfg_data <= {32{read}} & read_value;
        end
    end

endmodule
