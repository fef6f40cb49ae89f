// Forward merge against its released copy

module sf_fwd_merge_miter (
  input  wire         rst,
  input  wire [3:0]   head_valid,
  input  wire [207:0] head_data,
  input  wire         fwd_ready
);

  // toggle the clock on every step of the solver
  // The script turns the one register on global_clock into a register of the solver's step, so that the clock below
  // is a real clock and each gated register takes its own edges.
  (* gclk *) wire global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= ~clk;
  end

  // start both copies from reset
  reg reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always @* begin
    if (!reset_done) begin
      assume (rst);
    end
  end

  wire [3:0]  released_pop;
  wire        released_fwd_valid;
  wire [37:0] released_fwd_addr;
  wire [2:0]  released_fwd_opcode;
  wire [7:0]  released_fwd_rid;
  wire [3:0]  released_insert_valid;
  wire [37:0] released_insert_addr;
  wire        released_insert_lookup_hit;
  wire [1:0]  released_insert_ways;

  wire [3:0]  patched_pop;
  wire        patched_fwd_valid;
  wire [37:0] patched_fwd_addr;
  wire [2:0]  patched_fwd_opcode;
  wire [7:0]  patched_fwd_rid;
  wire [3:0]  patched_insert_valid;
  wire [37:0] patched_insert_addr;
  wire        patched_insert_lookup_hit;
  wire [1:0]  patched_insert_ways;

  // run the released and patched units on the same inputs
  sf_fwd_merge u_released (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .pop               (released_pop),
    .fwd_valid         (released_fwd_valid),
    .fwd_addr          (released_fwd_addr),
    .fwd_opcode        (released_fwd_opcode),
    .fwd_rid           (released_fwd_rid),
    .fwd_ready         (fwd_ready),
    .insert_valid      (released_insert_valid),
    .insert_addr       (released_insert_addr),
    .insert_lookup_hit (released_insert_lookup_hit),
    .insert_ways       (released_insert_ways)
  );

  // hold scan enable low, the functional mode
  sf_fwd_merge u_patched (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .pop               (patched_pop),
    .fwd_valid         (patched_fwd_valid),
    .fwd_addr          (patched_fwd_addr),
    .fwd_opcode        (patched_fwd_opcode),
    .fwd_rid           (patched_fwd_rid),
    .fwd_ready         (fwd_ready),
    .insert_valid      (patched_insert_valid),
    .insert_addr       (patched_insert_addr),
    .insert_lookup_hit (patched_insert_lookup_hit),
    .insert_ways       (patched_insert_ways)
  );

  // compare every output under its reader's valid
  always @* begin
    if (reset_done) begin
      assert (patched_pop == released_pop);
      assert (patched_fwd_valid == released_fwd_valid);
      assert (patched_fwd_addr == released_fwd_addr);
      assert (patched_fwd_opcode == released_fwd_opcode);
      assert (patched_fwd_rid == released_fwd_rid);
      assert (patched_insert_valid == released_insert_valid);
      if (released_insert_valid != 4'd0) begin
        assert (patched_insert_addr == released_insert_addr);
        assert (patched_insert_lookup_hit == released_insert_lookup_hit);
        assert (patched_insert_ways == released_insert_ways);
      end
    end
  end

  // compare the internal state, so that induction closes
  // The skid register can hold for any number of cycles while the output is stalled, longer than any induction depth.
  always @* begin
    if (reset_done) begin
      assert (u_patched.next_port == u_released.next_port);
      assert (u_patched.out_lookup_hit == u_released.out_lookup_hit);
      assert (u_patched.out_ways == u_released.out_ways);
      assert (u_patched.out_insert == u_released.out_insert);
      assert (u_patched.skid_valid == u_released.skid_valid);
      if (u_released.skid_valid) begin
        assert (u_patched.skid_data == u_released.skid_data);
        assert (u_patched.skid_insert == u_released.skid_insert);
      end
    end
  end

  // keep the values of the cycle before
  reg        before_known = 1'b0;
  reg [51:0] released_skid_data_before;
  reg [51:0] patched_skid_data_before;
  reg [37:0] released_insert_addr_before;
  reg [37:0] patched_insert_addr_before;

  always @(posedge clk) begin
    before_known <= reset_done;
    released_skid_data_before <= u_released.skid_data;
    patched_skid_data_before <= u_patched.skid_data;
    released_insert_addr_before <= released_insert_addr;
    patched_insert_addr_before <= patched_insert_addr;
  end

  // reach a gated register that holds while the released one takes a new value
  always @* begin
    if (before_known) begin
      cover ((u_patched.skid_data == patched_skid_data_before) && (u_released.skid_data != released_skid_data_before) &&
        (u_patched.skid_data != u_released.skid_data));
      cover ((patched_insert_addr == patched_insert_addr_before) &&
        (released_insert_addr != released_insert_addr_before) && (patched_insert_addr != released_insert_addr));
    end
  end

  // reach a stalled head in the skid register and an insert sent on
  always @* begin
    if (reset_done) begin
      cover (u_released.skid_valid && patched_fwd_valid && fwd_ready && u_patched.out_insert != 4'd0);
      cover (patched_insert_valid != 4'd0);
    end
  end

endmodule

// bind each copy to its own source set
// The script reads release 1.4's files into the library released and the patched files into patched, so both
// copies keep their module names, no file is edited, and each instance below takes every module under it from
// its own library. The cell and macro models come from the library models, the same for both.
config sf_fwd_merge_miter_config;
  design work.sf_fwd_merge_miter;
  default liblist work;
  instance sf_fwd_merge_miter.u_released liblist released models;
  instance sf_fwd_merge_miter.u_patched liblist patched models;
endconfig
