// Memory BIST

module sf_mbist (
    input  wire            clk,
    input  wire            rst,
    input  wire            bist_start,
    input  wire [8*64-1:0] rdata_all,
    output reg             bist_busy,
    output reg             bist_done,
    output reg  [7:0]      bist_fail,
    output reg             bist_end,
    output reg             bist_ren,
    output wire [6:0]      bist_raddr,
    output reg             bist_wen,
    output wire [6:0]      bist_waddr,
    output wire [63:0]     bist_wdata,
    output wire [63:0]     bist_wmask
);

    // March C- elements
    // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
    localparam [2:0] ELEMENT_FIRST = 3'd0;
    localparam [2:0] ELEMENT_LAST = 3'd5;

    genvar macro;

    // Sequence state
    reg       running;
    reg [2:0] element;
    reg [6:0] count;
    reg       second_op;
    wire      start;

    assign start = bist_start & ~bist_busy;

    // Decode the operation
    wire       paired;
    wire       address_done;
    wire       element_done;
    wire       op_read;
    wire       op_write;
    wire       op_last;
    wire       op_down;
    wire [6:0] op_address;
    wire       op_value;
    wire       op_expect;

    assign paired = (element != ELEMENT_FIRST) & (element != ELEMENT_LAST);
    assign address_done = ~paired | second_op;
    assign element_done = address_done & (&count);
    assign op_read = running & (paired ? ~second_op : (element == ELEMENT_LAST));
    assign op_write = running & (paired ? second_op : (element == ELEMENT_FIRST));
    assign op_last = running & element_done & (element == ELEMENT_LAST);
    assign op_down = (element == 3'd3) | (element == 3'd4);
    assign op_address = op_down ? ~count : count;
    assign op_value = (element == 3'd1) | (element == 3'd3);
    assign op_expect = (element == 3'd2) | (element == 3'd4);

    // Step through the test
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (op_last) begin
            running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst | start) begin
            element <= ELEMENT_FIRST;
            count <= 7'd0;
            second_op <= 1'b0;
        end else if (running) begin
            element <= element + {2'd0, element_done};
            count <= count + {6'd0, address_done};
            second_op <= paired & ~second_op;
        end
    end

    // Issue the operation from registers
    reg [6:0] address;
    reg       write_value;
    reg       read_expect;
    reg       read_last;

    always @(posedge clk) begin
        if (rst) begin
            bist_ren <= 1'b0;
            bist_wen <= 1'b0;
            address <= 7'd0;
            write_value <= 1'b0;
            read_expect <= 1'b0;
            read_last <= 1'b0;
        end else begin
            bist_ren <= op_read;
            bist_wen <= op_write;
            address <= op_address;
            write_value <= op_value;
            read_expect <= op_expect;
            read_last <= op_last;
        end
    end

    assign bist_raddr = address;
    assign bist_waddr = address;
    assign bist_wdata = {64{write_value}};
    assign bist_wmask = {64{1'b1}};

    // Track the read in flight
    reg check;
    reg check_value;

    always @(posedge clk) begin
        if (rst) begin
            check <= 1'b0;
            check_value <= 1'b0;
            bist_end <= 1'b0;
        end else begin
            check <= bist_ren;
            check_value <= read_expect;
            bist_end <= read_last;
        end
    end

    // Compare read data straight from the macros
    // Every row holds all zeros or all ones, so each macro needs one AND tree and one OR tree instead of a data register.
    wire [7:0] mismatch;

    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : compare
            wire [63:0] data;
            assign data = rdata_all[macro*64 +: 64];
            assign mismatch[macro] = check_value ? ~(&data) : (|data);
        end
    endgenerate

    // Status
    always @(posedge clk) begin
        if (rst) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 8'd0;
        end else if (start) begin
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 8'd0;
        end else begin
            bist_busy <= bist_busy & ~bist_end;
            bist_done <= bist_done | bist_end;
            bist_fail <= bist_fail | ({8{check}} & mismatch);
        end
    end

endmodule
