// Snoop input and credit return

module sf_port_in #(
  parameter PORT = 0
) (
  input  wire        clk,
  input  wire        rst,

  input  wire        snoop_valid,
  input  wire [37:0] snoop_addr,
  input  wire [3:0]  snoop_opcode,
  input  wire [7:0]  snoop_rid,
  output reg         snoop_credit,

  input  wire        release_response,
  input  wire        release_queue,

  output reg  [37:0] s1_addr,
  output wire [2:0]  s1_opcode,
  output reg  [7:0]  s1_rid,
  output wire        s1_snoop,
  output wire        s1_invalidate,
  output wire        s1_config,
  output wire        s1_error
);

  localparam [0:0] CONFIG_PORT = (PORT == 0);

  reg        s1_valid;
  reg  [3:0] s1_raw_opcode;
  reg  [3:0] return_count;
  wire       return_owed;
  wire [3:0] count_less;
  wire [3:0] count_more;
  reg  [3:0] count_next;

  // register the channel
  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= snoop_valid;
    end
  end

  always @(posedge clk) begin
    s1_addr <= snoop_addr;
    s1_raw_opcode <= snoop_opcode;
    s1_rid <= snoop_rid;
  end

  // decode
  assign s1_opcode = s1_raw_opcode[2:0];
  assign s1_snoop = s1_valid & ~s1_raw_opcode[3];
  assign s1_invalidate = s1_snoop & (s1_raw_opcode[2:0] == 3'd0);
  assign s1_config = s1_valid & s1_raw_opcode[3] & (s1_raw_opcode[2:1] == 2'b00) & CONFIG_PORT;
  assign s1_error = s1_valid & s1_raw_opcode[3] & ~s1_config;

  // count released credits, selecting on the late releases last
  assign return_owed = return_count != 4'd0;
  assign count_less = return_count - 4'd1;
  assign count_more = return_count + 4'd1;

  always @(*) begin
    if (release_response & release_queue) begin
      count_next = return_owed ? count_more : 4'd1;
    end else if (release_response | release_queue) begin
      count_next = return_count;
    end else begin
      count_next = return_owed ? count_less : 4'd0;
    end
  end

  // pulse once a cycle while any are owed
  always @(posedge clk) begin
    if (rst) begin
      return_count <= 4'd0;
      snoop_credit <= 1'b0;
    end else begin
      return_count <= count_next;
      snoop_credit <= return_owed | release_response | release_queue;
    end
  end

endmodule
