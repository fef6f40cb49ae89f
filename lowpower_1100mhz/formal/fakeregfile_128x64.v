// Register file model, one stored row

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

  // Store the row at one address, which the solver picks and which never changes, and leave the data of every other
  // row undriven, so that a read there returns whatever the solver picks. A proof that compares two units sets the
  // same address and the same free data in both. Four full 128-row arrays are a correct model too, but the snoop
  // cache proof then took minutes per clock edge and did not finish.
  reg  [6:0]  watched_addr;
  reg  [63:0] watched_row;
  wire [63:0] other_row;

  // keep the watched address
  always @(posedge wclk) begin
    watched_addr <= watched_addr;
  end

  // read the old row on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == watched_addr) ? watched_row : other_row;
    end
  end

  // write the watched row under mask
  always @(posedge wclk) begin
    if (wen_in && waddr_in == watched_addr) begin
      watched_row <= (watched_row & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
