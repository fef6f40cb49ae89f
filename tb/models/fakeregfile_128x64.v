// Register file model, 128 x 64

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] rows [0:127];
  reg [63:0] stuck_one;
  reg [63:0] stuck_zero;
  reg        coupled;
  string     path;
  string     pattern;

  // Return 1 when the text is a part of this instance's path
  function automatic bit selected(string text);
    if (text.len() == 0 || text.len() > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // arm the faults on matching instances
  initial begin
    path = $sformatf("%m");
    stuck_one = 64'd0;
    stuck_zero = 64'd0;
    coupled = 1'b0;
    if ($value$plusargs("sram_fault=%s", pattern) && selected(pattern)) begin
      stuck_one = 64'd1 << 5;
      $display("%m: read bit 5 stuck at 1");
    end
    if ($value$plusargs("sram_stuck0=%s", pattern) && selected(pattern)) begin
      stuck_zero = 64'd1 << 5;
      $display("%m: read bit 5 stuck at 0");
    end
    if ($value$plusargs("sram_coupling=%s", pattern) && selected(pattern)) begin
      coupled = 1'b1;
      $display("%m: bit 5 rising in row a+1 clears bit 5 of row a");
    end
  end

  // read old row on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (rows[raddr_in] | stuck_one) & ~stuck_zero;
    end
  end

  // write under mask
  // A coupled instance also clears bit 5 of row a when bit 5 of row a+1 rises, which only a March that reads row a
  // after its upper neighbour was written, as the upward elements of March C- do, can see.
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (coupled && waddr_in != 7'd0 && wmask_in[5] && wdata_in[5] && !rows[waddr_in][5]) begin
        rows[waddr_in - 7'd1][5] <= 1'b0;
      end
    end
  end

endmodule
