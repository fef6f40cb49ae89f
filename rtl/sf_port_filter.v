// Port filter pipeline

module sf_port_filter (
  input  wire        clk,
  input  wire        rst,

  input  wire        s1_snoop,
  input  wire        s1_invalidate,
  input  wire        s1_config,
  input  wire        s1_error,
  input  wire [37:0] s1_addr,
  input  wire [2:0]  s1_opcode,
  input  wire [7:0]  s1_rid,

  input  wire        fill_valid,
  input  wire [37:0] fill_addr,
  input  wire        f1_valid,
  input  wire [37:0] f1_addr,
  input  wire        f2_valid,
  input  wire [37:0] f2_addr,
  input  wire        f3_valid,
  input  wire [37:0] f3_addr,
  input  wire        f4_valid,
  input  wire [37:0] f4_addr,

  input  wire        filter_en,
  input  wire        stream_on,
  input  wire        range_hit_s2,
  input  wire        stream_match_s3,
  input  wire        cache_hit_s4,
  input  wire [1:0]  cache_ways_s4,

  output wire [30:0] s3_tag,

  output reg         rsp_valid,
  output reg  [7:0]  rsp_rid,
  output reg         rsp_forwarded,
  output wire        release_response,

  output wire        queue_slot_enable,
  output wire        queue_write,
  output wire [51:0] queue_data,

  output wire        config_valid,
  output wire        error_set
);

  reg        s2_snoop;
  reg        s2_invalidate;
  reg        s2_config;
  reg        s2_error;
  reg [37:0] s2_addr;
  reg [2:0]  s2_opcode;
  reg [7:0]  s2_rid;
  reg        s2_must_pass;

  reg        s3_snoop;
  reg        s3_invalidate;
  reg        s3_config;
  reg        s3_error;
  reg [37:0] s3_addr;
  reg [2:0]  s3_opcode;
  reg [7:0]  s3_rid;
  reg        s3_must_pass;
  reg        s3_range_hit;
  reg        s3_stream_on;

  reg        s4_snoop;
  reg        s4_config;
  reg        s4_error;
  reg [37:0] s4_addr;
  reg [2:0]  s4_opcode;
  reg [7:0]  s4_rid;
  reg        s4_eligible;
  reg        s4_absent;

  reg        s5_packet;

  wire       s1_fill_match;
  wire       s2_fill_match;
  wire       s3_fill_match;
  wire       s4_fill_match;
  wire       s4_pin_match;
  wire       s4_filtered;
  wire       s3_absent;

  // compare S1 with fills of the last four cycles
  assign s1_fill_match = (f1_valid & (s1_addr == f1_addr)) | (f2_valid & (s1_addr == f2_addr)) | (f3_valid & (s1_addr == f3_addr)) | (f4_valid & (s1_addr == f4_addr));

  // S2 control
  always @(posedge clk) begin
    if (rst) begin
      s2_snoop <= 1'b0;
      s2_invalidate <= 1'b0;
      s2_config <= 1'b0;
      s2_error <= 1'b0;
    end else begin
      s2_snoop <= s1_snoop;
      s2_invalidate <= s1_invalidate;
      s2_config <= s1_config;
      s2_error <= s1_error;
    end
  end

  // S2 data
  always @(posedge clk) begin
    s2_addr <= s1_addr;
    s2_opcode <= s1_opcode;
    s2_rid <= s1_rid;
    s2_must_pass <= s1_fill_match;
  end

  // compare S2 with the newest fill
  assign s2_fill_match = f1_valid & (s2_addr == f1_addr);

  // S3 control
  always @(posedge clk) begin
    if (rst) begin
      s3_snoop <= 1'b0;
      s3_invalidate <= 1'b0;
      s3_config <= 1'b0;
      s3_error <= 1'b0;
    end else begin
      s3_snoop <= s2_snoop;
      s3_invalidate <= s2_invalidate;
      s3_config <= s2_config;
      s3_error <= s2_error;
    end
  end

  // S3 data
  always @(posedge clk) begin
    s3_addr <= s2_addr;
    s3_opcode <= s2_opcode;
    s3_rid <= s2_rid;
    s3_must_pass <= s2_must_pass | s2_fill_match;
    s3_range_hit <= range_hit_s2;
    s3_stream_on <= stream_on;
  end

  assign s3_tag = s3_addr[37:7];

  // compare S3 with the newest fill
  assign s3_fill_match = f1_valid & (s3_addr == f1_addr);

  // combine range and stream proofs
  assign s3_absent = s3_range_hit | (s3_stream_on & ~stream_match_s3);

  // S4 control
  always @(posedge clk) begin
    if (rst) begin
      s4_snoop <= 1'b0;
      s4_config <= 1'b0;
      s4_error <= 1'b0;
      s4_eligible <= 1'b0;
    end else begin
      s4_snoop <= s3_snoop;
      s4_config <= s3_config;
      s4_error <= s3_error;
      s4_eligible <= s3_invalidate & ~s3_must_pass & ~s3_fill_match;
    end
  end

  // S4 data
  always @(posedge clk) begin
    s4_addr <= s3_addr;
    s4_opcode <= s3_opcode;
    s4_rid <= s3_rid;
    s4_absent <= s3_absent;
  end

  // compare S4 with the newest fill and with the fill at the pins
  assign s4_fill_match = f1_valid & (s4_addr == f1_addr);
  assign s4_pin_match = fill_valid & (s4_addr == fill_addr);

  // decide
  assign s4_filtered = filter_en & s4_eligible & (s4_absent | cache_hit_s4) & ~s4_fill_match & ~s4_pin_match;

  // register the response
  always @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_rid <= 8'd0;
      rsp_forwarded <= 1'b0;
      s5_packet <= 1'b0;
    end else begin
      rsp_valid <= s4_snoop;
      rsp_rid <= s4_snoop ? s4_rid : 8'd0;
      rsp_forwarded <= s4_snoop & ~s4_filtered;
      s5_packet <= s4_config | s4_error;
    end
  end

  // release credits of filtered snoops and packets
  assign release_response = (rsp_valid & ~rsp_forwarded) | s5_packet;

  // write every snoop into the tail slot, then count it in only if it passed
  // Only the registered decision reaches the queue pointers, so the fill at the pins ends in one flip-flop.
  assign queue_slot_enable = s4_snoop;
  assign queue_write = rsp_forwarded;
  assign queue_data = {cache_ways_s4, cache_hit_s4, s4_rid, s4_opcode, s4_addr};

  // slice packets, whose fields travel in the queue record
  assign config_valid = s4_config;
  assign error_set = s4_error;

endmodule
