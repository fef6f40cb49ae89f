// Buffered insert against a fill in F4

module sf_buffer_fill_check #(
  parameter FILL_RULE = 1,
  parameter TERM = 4
) (
  input  wire         clk,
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

  wire         f1_valid;
  wire [37:0]  f1_addr;
  wire [6:0]   f1_set;
  wire [2:0]   f1_way;
  wire         f2_valid;
  wire [37:0]  f2_addr;
  wire         f3_valid;
  wire [37:0]  f3_addr;
  wire         f4_valid;
  wire [37:0]  f4_addr;

  wire         lookup_hit_s4;
  wire [1:0]   lookup_ways_s4;
  wire         init_busy;
  wire [63:0]  snoop_read_data;
  wire [63:0]  fill_read_data;

  // fill input and one port's cache, wired as in the slice
  // Every other input of the cache is left free, and so is the data that the macros read, so a proof here holds for
  // each of the four caches in the slice whatever the rest of the slice does.
  sf_fill_in u_fill_in (
    .clk        (clk),
    .rst        (rst),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_set   (fill_set),
    .fill_way   (fill_way),
    .f1_valid   (f1_valid),
    .f1_addr    (f1_addr),
    .f1_set     (f1_set),
    .f1_way     (f1_way),
    .f2_valid   (f2_valid),
    .f2_addr    (f2_addr),
    .f3_valid   (f3_valid),
    .f3_addr    (f3_addr),
    .f4_valid   (f4_valid),
    .f4_addr    (f4_addr)
  );

  sf_snoop_cache u_snoop_cache (
    .clk               (clk),
    .rst               (rst),
    .lookup_enable_s1  (lookup_enable_s1),
    .lookup_index_s1   (lookup_index_s1),
    .lookup_tag_s3     (lookup_tag_s3),
    .lookup_hit_s4     (lookup_hit_s4),
    .lookup_ways_s4    (lookup_ways_s4),
    .f1_valid          (f1_valid),
    .f1_addr           (f1_addr),
    .f2_valid          (f2_valid),
    .f2_addr           (f2_addr),
    .f3_valid          (f3_valid),
    .f3_addr           (f3_addr),
    .f4_valid          (f4_valid),
    .f4_addr           (f4_addr),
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
    .bist_wmask        (bist_wmask),
    .init_busy         (init_busy),
    .snoop_read_data   (snoop_read_data),
    .fill_read_data    (fill_read_data)
  );

  // remember the last fill and whether a reset has acted
  reg fill_valid_last = 1'b0;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    fill_valid_last <= fill_valid;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // agent rule of the Orpine-SF interface, section Fills: at most one fill every second cycle
  always @* begin
    if (FILL_RULE) begin
      assume (!(fill_valid && fill_valid_last));
    end
  end

  // one term of the buffered insert's fill match, while the buffer holds an insert and no new insert replaces it
  wire [37:0] term_addr;
  wire        term_valid;
  wire        buffer_term;

  assign term_valid = TERM == 1 ? f1_valid : (TERM == 2 ? f2_valid : (TERM == 3 ? f3_valid : f4_valid));
  assign term_addr = TERM == 1 ? f1_addr : (TERM == 2 ? f2_addr : (TERM == 3 ? f3_addr : f4_addr));
  assign buffer_term = u_snoop_cache.buffer_valid & ~insert_valid & term_valid & (u_snoop_cache.buffer_addr == term_addr);

  // check that the term never holds once a reset has acted (Orpine-SF interface, section Reset)
  // The insert or buffered insert of the cycle before was already checked against the same fills one stage earlier.
  always @* begin
    if (reset_seen) begin
      assert (!buffer_term);
    end
  end

endmodule
