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
  reg [63:0] stuck_mask;
  string     pattern;
  string     path;
  integer    start;

  // arm the bit 5 fault on matching instances
  initial begin
    stuck_mask = 64'd0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      if (pattern.len() > 0 && pattern.len() <= path.len()) begin
        for (start = 0; start + pattern.len() <= path.len(); start = start + 1) begin
          if (path.substr(start, start + pattern.len() - 1) == pattern) begin
            stuck_mask = 64'd1 << 5;
          end
        end
      end
      if (stuck_mask != 64'd0) begin
        $display("%m: read bit 5 stuck at 1");
      end
    end
  end

  // read old row on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in] | stuck_mask;
    end
  end

  // write under mask
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
