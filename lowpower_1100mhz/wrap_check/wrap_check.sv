// Wrap tracker marks and count

module sf_wrap_check (
  input  wire       rst,
  input  wire       f1_valid,
  input  wire [6:0] f1_set,
  input  wire [2:0] f1_way
);

  genvar set;
  genvar way;

  // Toggle the clock on every step of the solver
  // The script turns the one register on global_clock into a register of the solver's step, so that clk is a real
  // clock and each gated row takes only the edges that its gate lets through.
  (* gclk *) wire global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= ~clk;
  end

  // Start from reset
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

  // Space fills by at least one idle cycle, as the fill channel does
  reg f1_valid_before = 1'b0;

  always @(posedge clk) begin
    f1_valid_before <= f1_valid;
  end

  always @* begin
    if (f1_valid_before) begin
      assume (!f1_valid);
    end
  end

  // Hold scan enable low, as in functional mode
  wire       wrap_complete_f3;
  wire [9:0] tracker_count;

  sf_wrap u_wrap (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .f1_valid         (f1_valid),
    .f1_set           (f1_set),
    .f1_way           (f1_way),
    .wrap_complete_f3 (wrap_complete_f3),
    .tracker_count    (tracker_count)
  );

  // Expand the slot of the write stage
  wire          write_f3 = u_wrap.write_f3;
  wire [7:0]    f3_set_high = u_wrap.f3_set_high;
  wire [15:0]   f3_set_low = u_wrap.f3_set_low;
  wire [7:0]    f3_way = u_wrap.f3_way;
  wire [1023:0] tracker_bits = u_wrap.tracker_bits;
  wire [1023:0] f3_slot;
  wire          clear = rst | wrap_complete_f3;

  generate
    for (set = 0; set < 128; set = set + 1) begin : slot_row
      for (way = 0; way < 8; way = way + 1) begin : slot_way
        assign f3_slot[set*8 + way] = f3_set_high[set / 16] & f3_set_low[set % 16] & f3_way[way];
      end
    end
  endgenerate

  // Keep the values of the cycle before
  reg           before_known = 1'b0;
  reg           write_before;
  reg           clear_before;
  reg [1023:0]  slot_before;
  reg [1023:0]  tracker_bits_before;
  reg [9:0]     tracker_count_before;

  always @(posedge clk) begin
    before_known <= 1'b1;
    write_before <= write_f3;
    clear_before <= clear;
    slot_before <= f3_slot;
    tracker_bits_before <= tracker_bits;
    tracker_count_before <= tracker_count;
  end

  // Compare every slot with the write or clear of the cycle before
  // Only a write that is not cleared in the same cycle marks its slot, and only a clear unmarks one.
  wire [1023:0] marked_now = tracker_bits & ~tracker_bits_before;
  wire [1023:0] unmarked_now = tracker_bits_before & ~tracker_bits;
  wire [1023:0] written = {1024{write_before & ~clear_before}} & slot_before;

  always @* begin
    if (before_known) begin
      mark_without_write: assert ((marked_now & ~written) == 1024'd0);
      write_not_marked: assert ((written & ~tracker_bits) == 1024'd0);
      unmark_without_clear: assert (clear_before || unmarked_now == 1024'd0);
      clear_left_marks: assert (!clear_before || tracker_bits == 1024'd0);
      count_step: assert (tracker_count == (clear_before ? 10'd0 : tracker_count_before + {9'd0, write_before}));
    end
  end

  // Check that every write takes an unmarked slot
  // With the checks above, this keeps the count equal to the number of marked slots. It rests on the fill spacing.
  always @* begin
    if (reset_done) begin
      write_marked_slot: assert (!write_f3 || (tracker_bits & f3_slot) == 1024'd0);
    end
  end

  // Reach a new slot, a slot seen again, and a reset in mid-traffic
  always @* begin
    if (before_known) begin
      cover (write_before && !clear_before && tracker_count == 10'd2);
      cover (reset_done && u_wrap.f2_valid && !u_wrap.slot_new && tracker_count == 10'd1);
      cover (clear_before && reset_done && tracker_count_before != 10'd0);
    end
  end

endmodule
