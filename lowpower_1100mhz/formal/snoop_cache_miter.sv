// Snoop cache against its released copy

module sf_snoop_cache_miter (
  input  wire        rst,

  input  wire        lookup_enable_s1,
  input  wire [6:0]  lookup_index_s1,
  input  wire [30:0] lookup_tag_s3,

  input  wire        f1_valid,
  input  wire [37:0] f1_addr,
  input  wire        f2_valid,
  input  wire [37:0] f2_addr,
  input  wire        f3_valid,
  input  wire [37:0] f3_addr,
  input  wire        f4_valid,
  input  wire [37:0] f4_addr,

  input  wire        insert_valid,
  input  wire [37:0] insert_addr,
  input  wire        insert_lookup_hit,
  input  wire [1:0]  insert_ways,

  input  wire        bist_busy,
  input  wire        bist_end,
  input  wire        bist_ren,
  input  wire [6:0]  bist_raddr,
  input  wire        bist_wen,
  input  wire [6:0]  bist_waddr,
  input  wire [63:0] bist_wdata,
  input  wire [63:0] bist_wmask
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
  reg reset_done_before = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
    reset_done_before <= reset_done;
  end

  always @* begin
    if (!reset_done) begin
      assume (rst);
    end
  end

  wire        released_lookup_hit_s4;
  wire [1:0]  released_lookup_ways_s4;
  wire        released_init_busy;
  wire [63:0] released_snoop_read_data;
  wire [63:0] released_fill_read_data;

  wire        patched_lookup_hit_s4;
  wire [1:0]  patched_lookup_ways_s4;
  wire        patched_init_busy;
  wire [63:0] patched_snoop_read_data;
  wire [63:0] patched_fill_read_data;

  // run the released and patched units on the same inputs
  // Both bind the macro to the same storing model, so a row written differently shows again when it is read.
  sf_snoop_cache u_released (
    .clk               (clk),
    .rst               (rst),
    .lookup_enable_s1  (lookup_enable_s1),
    .lookup_index_s1   (lookup_index_s1),
    .lookup_tag_s3     (lookup_tag_s3),
    .lookup_hit_s4     (released_lookup_hit_s4),
    .lookup_ways_s4    (released_lookup_ways_s4),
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
    .init_busy         (released_init_busy),
    .snoop_read_data   (released_snoop_read_data),
    .fill_read_data    (released_fill_read_data)
  );

  // hold scan enable low, the functional mode
  sf_snoop_cache u_patched (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .lookup_enable_s1  (lookup_enable_s1),
    .lookup_index_s1   (lookup_index_s1),
    .lookup_tag_s3     (lookup_tag_s3),
    .lookup_hit_s4     (patched_lookup_hit_s4),
    .lookup_ways_s4    (patched_lookup_ways_s4),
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
    .init_busy         (patched_init_busy),
    .snoop_read_data   (patched_snoop_read_data),
    .fill_read_data    (patched_fill_read_data)
  );

  // give both macros of a copy pair the same rows
  // Each macro model stores the row at one address that the solver picks, and reads every other row as free data.
  // Both units of a pair watch the same address and read the same free data, which stands for rows that are still
  // equal in both units because every earlier write was, as the assertions below require. A row that the patched
  // unit writes differently reads back differently when it is the watched row, and any row can be. The macros have
  // no reset, and in the first reset cycle both units still write from registers that the reset has not set, so the
  // watched rows start equal when that cycle ends.
  always @* begin
    assume (u_patched.u_snoop_copy.u_macro.watched_addr == u_released.u_snoop_copy.u_macro.watched_addr);
    assume (u_patched.u_fill_copy.u_macro.watched_addr == u_released.u_fill_copy.u_macro.watched_addr);
    assume (u_patched.u_snoop_copy.u_macro.other_row == u_released.u_snoop_copy.u_macro.other_row);
    assume (u_patched.u_fill_copy.u_macro.other_row == u_released.u_fill_copy.u_macro.other_row);
    if (reset_done && !reset_done_before) begin
      assume (u_patched.u_snoop_copy.u_macro.watched_row == u_released.u_snoop_copy.u_macro.watched_row);
      assume (u_patched.u_fill_copy.u_macro.watched_row == u_released.u_fill_copy.u_macro.watched_row);
      assume (patched_snoop_read_data == released_snoop_read_data);
      assume (patched_fill_read_data == released_fill_read_data);
    end
  end

  // compare both macro ports of both units
  always @* begin
    if (reset_done) begin
      assert (u_patched.u_snoop_copy.read_enable == u_released.u_snoop_copy.read_enable);
      assert (u_patched.u_snoop_copy.write_enable == u_released.u_snoop_copy.write_enable);
      assert (u_patched.u_fill_copy.read_enable == u_released.u_fill_copy.read_enable);
      assert (u_patched.u_fill_copy.write_enable == u_released.u_fill_copy.write_enable);
      if (u_released.u_snoop_copy.read_enable) begin
        assert (u_patched.u_snoop_copy.read_addr == u_released.u_snoop_copy.read_addr);
      end
      if (u_released.u_fill_copy.read_enable) begin
        assert (u_patched.u_fill_copy.read_addr == u_released.u_fill_copy.read_addr);
      end
      if (u_released.u_snoop_copy.write_enable) begin
        assert (u_patched.u_snoop_copy.write_addr == u_released.u_snoop_copy.write_addr);
        assert (u_patched.u_snoop_copy.write_data == u_released.u_snoop_copy.write_data);
        assert (u_patched.u_snoop_copy.write_mask == u_released.u_snoop_copy.write_mask);
      end
      if (u_released.u_fill_copy.write_enable) begin
        assert (u_patched.u_fill_copy.write_addr == u_released.u_fill_copy.write_addr);
        assert (u_patched.u_fill_copy.write_data == u_released.u_fill_copy.write_data);
        assert (u_patched.u_fill_copy.write_mask == u_released.u_fill_copy.write_mask);
      end
    end
  end

  // compare the outputs
  always @* begin
    if (reset_done) begin
      assert (patched_lookup_hit_s4 == released_lookup_hit_s4);
      assert (patched_lookup_ways_s4 == released_lookup_ways_s4);
      assert (patched_init_busy == released_init_busy);
      assert (patched_snoop_read_data == released_snoop_read_data);
      assert (patched_fill_read_data == released_fill_read_data);
    end
  end

  // compare the internal state and the watched rows, so that induction closes
  // The walk, the buffered insert and a row can keep a difference for longer than any induction depth.
  always @* begin
    if (reset_done) begin
      assert (u_patched.u_snoop_copy.u_macro.watched_row == u_released.u_snoop_copy.u_macro.watched_row);
      assert (u_patched.u_fill_copy.u_macro.watched_row == u_released.u_fill_copy.u_macro.watched_row);
      assert (u_patched.walk_busy == u_released.walk_busy);
      assert (u_patched.init_row == u_released.init_row);
      assert (u_patched.lookup_s2 == u_released.lookup_s2);
      assert (u_patched.lookup_s3 == u_released.lookup_s3);
      assert (u_patched.fill_lookup_f3 == u_released.fill_lookup_f3);
      assert (u_patched.removal_ways_f4 == u_released.removal_ways_f4);
      assert (u_patched.buffer_valid == u_released.buffer_valid);
      assert (u_patched.victim_way == u_released.victim_way);
      assert (u_patched.history1_valid == u_released.history1_valid);
      assert (u_patched.history2_valid == u_released.history2_valid);
      assert (u_patched.history3_valid == u_released.history3_valid);
      if (u_released.lookup_s3) begin
        assert (u_patched.lookup_row_s3 == u_released.lookup_row_s3);
      end
      if (u_released.buffer_valid) begin
        assert (u_patched.buffer_addr == u_released.buffer_addr);
        assert (u_patched.buffer_ways == u_released.buffer_ways);
      end
      if (u_released.history1_valid) begin
        assert (u_patched.history1_addr == u_released.history1_addr);
      end
      if (u_released.history2_valid) begin
        assert (u_patched.history2_addr == u_released.history2_addr);
      end
      if (u_released.history3_valid) begin
        assert (u_patched.history3_addr == u_released.history3_addr);
      end
    end
  end

  // keep the values of the cycle before
  reg        before_known = 1'b0;
  reg [63:0] released_row_before;
  reg [63:0] patched_row_before;
  reg [37:0] released_buffer_before;
  reg [37:0] patched_buffer_before;
  reg [37:0] released_history1_before;
  reg [37:0] patched_history1_before;
  reg [37:0] released_history2_before;
  reg [37:0] patched_history2_before;
  reg [37:0] released_history3_before;
  reg [37:0] patched_history3_before;

  always @(posedge clk) begin
    before_known <= reset_done;
    released_row_before <= u_released.lookup_row_s3;
    patched_row_before <= u_patched.lookup_row_s3;
    released_buffer_before <= u_released.buffer_addr;
    patched_buffer_before <= u_patched.buffer_addr;
    released_history1_before <= u_released.history1_addr;
    patched_history1_before <= u_patched.history1_addr;
    released_history2_before <= u_released.history2_addr;
    patched_history2_before <= u_patched.history2_addr;
    released_history3_before <= u_released.history3_addr;
    patched_history3_before <= u_patched.history3_addr;
  end

  // reach a gated register that holds while the released one takes a new value
  always @* begin
    if (before_known) begin
      cover ((u_patched.lookup_row_s3 == patched_row_before) && (u_released.lookup_row_s3 != released_row_before) &&
        (u_patched.lookup_row_s3 != u_released.lookup_row_s3));
      cover ((u_patched.buffer_addr == patched_buffer_before) && (u_released.buffer_addr != released_buffer_before) &&
        (u_patched.buffer_addr != u_released.buffer_addr));
      cover ((u_patched.history1_addr == patched_history1_before) &&
        (u_released.history1_addr != released_history1_before) &&
        (u_patched.history1_addr != u_released.history1_addr));
      cover ((u_patched.history2_addr == patched_history2_before) &&
        (u_released.history2_addr != released_history2_before) &&
        (u_patched.history2_addr != u_released.history2_addr));
      cover ((u_patched.history3_addr == patched_history3_before) &&
        (u_released.history3_addr != released_history3_before) &&
        (u_patched.history3_addr != u_released.history3_addr));
    end
  end

  // reach a lookup hit, a removal and a buffered insert
  always @* begin
    if (reset_done) begin
      cover (patched_lookup_hit_s4);
      cover (u_patched.removal);
      cover (u_patched.buffer_valid);
    end
  end

endmodule

// bind each copy to its own source set
// The script reads release 1.4's files into the library released and the patched files into patched, so both
// copies keep their module names, no file is edited, and each instance below takes every module under it from
// its own library. The cell and macro models come from the library models, the same for both.
config sf_snoop_cache_miter_config;
  design work.sf_snoop_cache_miter;
  default liblist work;
  instance sf_snoop_cache_miter.u_released liblist released models;
  instance sf_snoop_cache_miter.u_patched liblist patched models;
endconfig
