// Forward merge and output stage

module sf_fwd_merge (
  input  wire         clk,
  input  wire         rst,

  input  wire [3:0]   head_valid,
  input  wire [207:0] head_data,
  output wire [3:0]   pop,

  output reg          fwd_valid,
  output reg  [37:0]  fwd_addr,
  output reg  [2:0]   fwd_opcode,
  output reg  [7:0]   fwd_rid,
  input  wire         fwd_ready,

  output reg  [3:0]   insert_valid,
  output reg  [37:0]  insert_addr,
  output reg          insert_lookup_hit,
  output reg  [1:0]   insert_ways
);

  reg  [1:0]  next_port;
  reg  [3:0]  grant;
  reg  [1:0]  grant_port;
  reg  [51:0] selected;
  wire        take;
  wire        out_free;
  wire [3:0]  selected_insert;

  reg         out_lookup_hit;
  reg  [1:0]  out_ways;
  reg  [3:0]  out_insert;

  reg         skid_valid;
  reg  [51:0] skid_data;
  reg  [3:0]  skid_insert;

  reg  [1:0]  port;
  integer     offset;
  integer     source;

  // pick the first ready head after the last winner
  always @(*) begin
    grant = 4'd0;
    grant_port = 2'd0;
    for (offset = 3; offset >= 0; offset = offset - 1) begin
      port = next_port + offset[1:0];
      if (head_valid[port]) begin
        grant = 4'd1 << port;
        grant_port = port;
      end
    end
  end

  // gather the winning head
  always @(*) begin
    selected = 52'd0;
    for (source = 0; source < 4; source = source + 1) begin
      if (grant[source]) begin
        selected = selected | head_data[source * 52 +: 52];
      end
    end
  end

  // take a head while the skid register is empty
  assign take = (head_valid != 4'd0) & ~skid_valid;
  assign pop = grant & {4{take}};
  assign selected_insert = grant & {4{selected[40:38] == 3'd0}};

  always @(posedge clk) begin
    if (rst) begin
      next_port <= 2'd0;
    end else if (take) begin
      next_port <= grant_port + 2'd1;
    end
  end

  // load the output register, or the skid register when stalled
  assign out_free = ~fwd_valid | fwd_ready;

  always @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
      fwd_addr <= 38'd0;
      fwd_opcode <= 3'd0;
      fwd_rid <= 8'd0;
      out_lookup_hit <= 1'b0;
      out_ways <= 2'd0;
      out_insert <= 4'd0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        fwd_valid <= 1'b1;
        {out_ways, out_lookup_hit, fwd_rid, fwd_opcode, fwd_addr} <= skid_data;
        out_insert <= skid_insert;
        skid_valid <= 1'b0;
      end else begin
        fwd_valid <= take;
        if (take) begin
          {out_ways, out_lookup_hit, fwd_rid, fwd_opcode, fwd_addr} <= selected;
          out_insert <= selected_insert;
        end
      end
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= selected;
      skid_insert <= selected_insert;
    end
  end

  // send accepted invalidates to their snoop cache
  always @(posedge clk) begin
    if (rst) begin
      insert_valid <= 4'd0;
    end else begin
      insert_valid <= out_insert & {4{fwd_valid & fwd_ready}};
    end
  end

  always @(posedge clk) begin
    insert_addr <= fwd_addr;
    insert_lookup_hit <= out_lookup_hit;
    insert_ways <= out_ways;
  end

endmodule
