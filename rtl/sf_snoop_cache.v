// Snoop cache

module sf_snoop_cache (
  input  wire         clk,
  input  wire         rst,

  input  wire         lookup_enable_s1,
  input  wire [6:0]   lookup_index_s1,
  input  wire [30:0]  lookup_tag_s3,
  output reg          lookup_hit_s4,
  output reg  [1:0]   lookup_ways_s4,

  input  wire         f1_valid,
  input  wire [37:0]  f1_addr,
  input  wire         f2_valid,
  input  wire [37:0]  f2_addr,
  input  wire         f3_valid,
  input  wire [37:0]  f3_addr,
  input  wire         f4_valid,
  input  wire [37:0]  f4_addr,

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
  input  wire [63:0]  bist_wmask,

  output wire         init_busy,
  output wire [63:0]  snoop_read_data,
  output wire [63:0]  fill_read_data
);

  reg         walk_busy;
  reg  [6:0]  init_row;
  wire        blocked;

  reg         lookup_s2;
  reg         lookup_s3;
  reg  [63:0] lookup_row_s3;
  wire        lookup_way0_match;
  wire        lookup_way1_match;

  reg         fill_lookup_f3;
  reg  [1:0]  removal_ways_f4;
  wire        fill_way0_match;
  wire        fill_way1_match;
  wire        removal;

  reg         history1_valid;
  reg  [37:0] history1_addr;
  reg         history2_valid;
  reg  [37:0] history2_addr;
  reg         history3_valid;
  reg  [37:0] history3_addr;
  reg         buffer_valid;
  reg  [37:0] buffer_addr;
  reg  [1:0]  buffer_ways;
  reg         victim_way;

  wire        recent1_match;
  wire        recent2_match;
  wire        recent3_match;
  wire        new_recent;
  wire        new_fill_match;
  wire        buffer_fill_match;
  wire        candidate_valid;
  wire        candidate_drop;
  wire [37:0] candidate_addr;
  wire [1:0]  candidate_ways;
  wire        candidate_way;
  wire        insert_write;

  wire        snoop_read_enable;
  wire [6:0]  snoop_read_addr;
  wire        fill_read_enable;
  wire [6:0]  fill_read_addr;
  wire        write_enable;
  wire [6:0]  write_addr;
  wire [63:0] write_data;
  wire [63:0] write_mask;

  // block lookups and writes during BIST and the init walk
  assign blocked = init_busy | bist_busy | bist_end;

  // walk every row after reset and after BIST
  // A BIST that starts during the walk takes the macros at once, and the walk runs again in full after it.
  always @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b1;
      init_row <= 7'd0;
    end else if (bist_end) begin
      walk_busy <= 1'b1;
      init_row <= 7'd0;
    end else if (bist_busy) begin
      walk_busy <= 1'b0;
    end else if (walk_busy) begin
      walk_busy <= (init_row != 7'd127);
      init_row <= init_row + 7'd1;
    end
  end

  assign init_busy = walk_busy & ~bist_busy;

  // read the snoop copy
  assign snoop_read_enable = bist_busy ? bist_ren : lookup_enable_s1;
  assign snoop_read_addr = bist_busy ? bist_raddr : lookup_index_s1;

  always @(posedge clk) begin
    if (rst) begin
      lookup_s2 <= 1'b0;
      lookup_s3 <= 1'b0;
    end else begin
      lookup_s2 <= lookup_enable_s1 & ~blocked;
      lookup_s3 <= lookup_s2;
    end
  end

  always @(posedge clk) begin
    lookup_row_s3 <= snoop_read_data;
  end

  // compare lookup tags
  assign lookup_way0_match = lookup_row_s3[31] & (lookup_row_s3[30:0] == lookup_tag_s3);
  assign lookup_way1_match = lookup_row_s3[63] & (lookup_row_s3[62:32] == lookup_tag_s3);

  always @(posedge clk) begin
    if (rst) begin
      lookup_hit_s4 <= 1'b0;
      lookup_ways_s4 <= 2'b00;
    end else begin
      lookup_hit_s4 <= lookup_s3 & (lookup_way0_match | lookup_way1_match);
      lookup_ways_s4 <= lookup_s3 ? {lookup_row_s3[63], lookup_row_s3[31]} : 2'b00;
    end
  end

  // read the fill copy
  assign fill_read_enable = bist_busy ? bist_ren : f2_valid;
  assign fill_read_addr = bist_busy ? bist_raddr : f2_addr[6:0];

  // match every way that holds the filled line
  assign fill_way0_match = fill_read_data[31] & (fill_read_data[30:0] == f3_addr[37:7]);
  assign fill_way1_match = fill_read_data[63] & (fill_read_data[62:32] == f3_addr[37:7]);

  always @(posedge clk) begin
    if (rst) begin
      fill_lookup_f3 <= 1'b0;
      removal_ways_f4 <= 2'b00;
    end else begin
      fill_lookup_f3 <= f2_valid & ~blocked;
      removal_ways_f4 <= {fill_way1_match, fill_way0_match} & {2{fill_lookup_f3}};
    end
  end

  assign removal = removal_ways_f4 != 2'b00;

  // check a new insert against recent inserts
  assign recent1_match = history1_valid & (insert_addr == history1_addr);
  assign recent2_match = history2_valid & (insert_addr == history2_addr);
  assign recent3_match = history3_valid & (insert_addr == history3_addr);
  assign new_recent = recent1_match | recent2_match | recent3_match;

  // check inserts against fills in flight
  assign new_fill_match = (f1_valid & (insert_addr == f1_addr)) | (f2_valid & (insert_addr == f2_addr)) | (f3_valid & (insert_addr == f3_addr)) | (f4_valid & (insert_addr == f4_addr));
  assign buffer_fill_match = (f1_valid & (buffer_addr == f1_addr)) | (f2_valid & (buffer_addr == f2_addr)) | (f3_valid & (buffer_addr == f3_addr)) | (f4_valid & (buffer_addr == f4_addr));

  // let a new insert replace the buffered one
  assign candidate_valid = insert_valid | buffer_valid;
  assign candidate_addr = insert_valid ? insert_addr : buffer_addr;
  assign candidate_ways = insert_valid ? insert_ways : buffer_ways;
  assign candidate_drop = blocked | (insert_valid ? (insert_lookup_hit | new_recent | new_fill_match) : buffer_fill_match);

  // pick the lowest free way, else the victim
  assign candidate_way = ~candidate_ways[0] ? 1'b0 : (~candidate_ways[1] ? 1'b1 : victim_way);

  // give the write port to removals first
  assign insert_write = candidate_valid & ~candidate_drop & ~removal;

  always @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
      victim_way <= 1'b0;
    end else begin
      buffer_valid <= candidate_valid & ~candidate_drop & removal;
      if (insert_write & (candidate_way == victim_way)) begin
        victim_way <= ~victim_way;
      end
    end
  end

  always @(posedge clk) begin
    buffer_addr <= candidate_addr;
    buffer_ways <= candidate_ways;
  end

  // remember inserts of the last three cycles
  always @(posedge clk) begin
    if (rst) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
      history3_valid <= 1'b0;
    end else begin
      history1_valid <= insert_valid;
      history2_valid <= history1_valid;
      history3_valid <= history2_valid;
    end
  end

  always @(posedge clk) begin
    history1_addr <= insert_addr;
    history2_addr <= history1_addr;
    history3_addr <= history2_addr;
  end

  // arbitrate the write port
  assign write_enable = bist_busy ? bist_wen : (init_busy | removal | insert_write);
  assign write_addr = bist_busy ? bist_waddr : (init_busy ? init_row : (removal ? f4_addr[6:0] : candidate_addr[6:0]));
  assign write_data = bist_busy ? bist_wdata : ({1'b1, candidate_addr[37:7], 1'b1, candidate_addr[37:7]} & {64{~init_busy & ~removal}});
  assign write_mask = bist_busy ? bist_wmask : (init_busy ? {64{1'b1}} : (removal ? {{32{removal_ways_f4[1]}}, {32{removal_ways_f4[0]}}} : {{32{candidate_way}}, {32{~candidate_way}}}));

  // both copies take every write
  sf_sram_128x64 u_snoop_copy (
    .clk          (clk),
    .read_enable  (snoop_read_enable),
    .read_addr    (snoop_read_addr),
    .read_data    (snoop_read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  sf_sram_128x64 u_fill_copy (
    .clk          (clk),
    .read_enable  (fill_read_enable),
    .read_addr    (fill_read_addr),
    .read_data    (fill_read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

endmodule
