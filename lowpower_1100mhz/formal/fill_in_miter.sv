// Fill input against its released copy

module sf_fill_in_miter (
  input  wire        rst,
  input  wire        fill_valid,
  input  wire [37:0] fill_addr,
  input  wire [6:0]  fill_set,
  input  wire [2:0]  fill_way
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

  wire        released_f1_valid;
  wire [37:0] released_f1_addr;
  wire [6:0]  released_f1_set;
  wire [2:0]  released_f1_way;
  wire        released_f2_valid;
  wire [37:0] released_f2_addr;
  wire        released_f3_valid;
  wire [37:0] released_f3_addr;
  wire        released_f4_valid;
  wire [37:0] released_f4_addr;
  wire        released_fill_overrun;

  wire        patched_f1_valid;
  wire [37:0] patched_f1_addr;
  wire [6:0]  patched_f1_set;
  wire [2:0]  patched_f1_way;
  wire        patched_f2_valid;
  wire [37:0] patched_f2_addr;
  wire        patched_f3_valid;
  wire [37:0] patched_f3_addr;
  wire        patched_f4_valid;
  wire [37:0] patched_f4_addr;
  wire        patched_fill_overrun;

  // run the released and patched units on the same inputs
  sf_fill_in u_released (
    .clk          (clk),
    .rst          (rst),
    .fill_valid   (fill_valid),
    .fill_addr    (fill_addr),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .f1_valid     (released_f1_valid),
    .f1_addr      (released_f1_addr),
    .f1_set       (released_f1_set),
    .f1_way       (released_f1_way),
    .f2_valid     (released_f2_valid),
    .f2_addr      (released_f2_addr),
    .f3_valid     (released_f3_valid),
    .f3_addr      (released_f3_addr),
    .f4_valid     (released_f4_valid),
    .f4_addr      (released_f4_addr),
    .fill_overrun (released_fill_overrun)
  );

  // hold scan enable low, the functional mode
  sf_fill_in u_patched (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .fill_valid   (fill_valid),
    .fill_addr    (fill_addr),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .f1_valid     (patched_f1_valid),
    .f1_addr      (patched_f1_addr),
    .f1_set       (patched_f1_set),
    .f1_way       (patched_f1_way),
    .f2_valid     (patched_f2_valid),
    .f2_addr      (patched_f2_addr),
    .f3_valid     (patched_f3_valid),
    .f3_addr      (patched_f3_addr),
    .f4_valid     (patched_f4_valid),
    .f4_addr      (patched_f4_addr),
    .fill_overrun (patched_fill_overrun)
  );

  // compare every output under its reader's valid
  always @* begin
    if (reset_done) begin
      assert (patched_f1_valid == released_f1_valid);
      assert (patched_f2_valid == released_f2_valid);
      assert (patched_f3_valid == released_f3_valid);
      assert (patched_f4_valid == released_f4_valid);
      assert (patched_fill_overrun == released_fill_overrun);
      if (released_f1_valid) begin
        assert (patched_f1_addr == released_f1_addr);
        assert (patched_f1_set == released_f1_set);
        assert (patched_f1_way == released_f1_way);
      end
      if (released_f2_valid) begin
        assert (patched_f2_addr == released_f2_addr);
      end
      if (released_f3_valid) begin
        assert (patched_f3_addr == released_f3_addr);
      end
      if (released_f4_valid) begin
        assert (patched_f4_addr == released_f4_addr);
      end
    end
  end

  // keep the values of the cycle before
  reg        before_known = 1'b0;
  reg [37:0] released_f1_addr_before;
  reg [37:0] patched_f1_addr_before;
  reg [37:0] released_f2_addr_before;
  reg [37:0] patched_f2_addr_before;
  reg [37:0] released_f3_addr_before;
  reg [37:0] patched_f3_addr_before;
  reg [37:0] released_f4_addr_before;
  reg [37:0] patched_f4_addr_before;

  always @(posedge clk) begin
    before_known <= reset_done;
    released_f1_addr_before <= released_f1_addr;
    patched_f1_addr_before <= patched_f1_addr;
    released_f2_addr_before <= released_f2_addr;
    patched_f2_addr_before <= patched_f2_addr;
    released_f3_addr_before <= released_f3_addr;
    patched_f3_addr_before <= patched_f3_addr;
    released_f4_addr_before <= released_f4_addr;
    patched_f4_addr_before <= patched_f4_addr;
  end

  // reach a gated stage that holds while the released stage takes a new address
  always @* begin
    if (before_known) begin
      cover ((patched_f1_addr == patched_f1_addr_before) && (released_f1_addr != released_f1_addr_before) &&
        (patched_f1_addr != released_f1_addr));
      cover ((patched_f2_addr == patched_f2_addr_before) && (released_f2_addr != released_f2_addr_before) &&
        (patched_f2_addr != released_f2_addr));
      cover ((patched_f3_addr == patched_f3_addr_before) && (released_f3_addr != released_f3_addr_before) &&
        (patched_f3_addr != released_f3_addr));
      cover ((patched_f4_addr == patched_f4_addr_before) && (released_f4_addr != released_f4_addr_before) &&
        (patched_f4_addr != released_f4_addr));
    end
  end

endmodule

// bind each copy to its own source set
// The script reads release 1.4's files into the library released and the patched files into patched, so both
// copies keep their module names, no file is edited, and each instance below takes every module under it from
// its own library. The cell and macro models come from the library models, the same for both.
config sf_fill_in_miter_config;
  design work.sf_fill_in_miter;
  default liblist work;
  instance sf_fill_in_miter.u_released liblist released models;
  instance sf_fill_in_miter.u_patched liblist patched models;
endconfig
