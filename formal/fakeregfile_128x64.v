// Register file macro, free read data

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);

  // Leave the read data undriven, so the check takes any row the macro could return
  wire [63:0] free_data;

  assign rdata_out = free_data;

endmodule
