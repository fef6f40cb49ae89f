// Buffered insert check on a toggling clock

module sf_buffer_fill_clocked #(
  parameter FILL_RULE = 1,
  parameter TERM = 4
) (
  input  wire         rst,

  input  wire         fill_valid,
  input  wire [37:0]  fill_addr,
  input  wire [6:0]   fill_set,
  input  wire [2:0]   fill_way,

  input  wire         lookup_enable_s1,
  input  wire [6:0]   lookup_index_s1,
  input  wire [30:0]  lookup_tag_s3,

  input  wire         insert_valid,
  input  wire [37:0]  insert_addr,
  input  wire         insert_lookup_hit,
  input  wire [1:0]   insert_ways,

  input  wire         bist_busy,
  input  wire         bist_end,
  input  wire         bist_ren,
  input  wire [6:0]   bist_raddr,
  input  wire         bist_wen,
  input  wire [6:0]   bist_waddr,
  input  wire [63:0]  bist_wdata,
  input  wire [63:0]  bist_wmask
);

  // toggle the clock on every step of the solver
  // With the clock a free input, the solver could hold it for any number of steps, and induction would never close.
  (* gclk *) wire global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= ~clk;
  end

  // instantiate the check as written, with scan enable of the gated units left free
  sf_buffer_fill_check #(
    .FILL_RULE (FILL_RULE),
    .TERM      (TERM)
  ) u_check (
    .clk               (clk),
    .rst               (rst),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .lookup_enable_s1  (lookup_enable_s1),
    .lookup_index_s1   (lookup_index_s1),
    .lookup_tag_s3     (lookup_tag_s3),
    .insert_valid      (insert_valid),
    .insert_addr       (insert_addr),
    .insert_lookup_hit (insert_lookup_hit),
    .insert_ways       (insert_ways),
    .bist_busy         (bist_busy),
    .bist_end          (bist_end),
    .bist_ren          (bist_ren),
    .bist_raddr        (bist_raddr),
    .bist_wen          (bist_wen),
    .bist_waddr        (bist_waddr),
    .bist_wdata        (bist_wdata),
    .bist_wmask        (bist_wmask)
  );

endmodule
