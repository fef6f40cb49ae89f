// Forward queue, 12 entries

module sf_fwd_queue (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        slot_enable,
  input  wire        write,
  input  wire [51:0] write_data,

  input  wire        pop,
  output wire        head_valid,
  output reg  [51:0] head_data
);

  localparam DEPTH = 12;

  reg  [3:0]  head;
  reg  [3:0]  tail;
  reg  [3:0]  count;
  wire [3:0]  head_next;
  wire [3:0]  tail_next;
  wire [3:0]  slot;
  wire [3:0]  count_held;
  wire [3:0]  count_popped;
  wire        full;
  wire [51:0] entry_input;
  wire [51:0] entry [0:DEPTH-1];
  integer     select;

  // count in the entry written last cycle
  // The tail slot is written for every snoop in S4, and the registered pass decision
  // arriving one cycle later adds it, so the fill compare at the pins never reaches these pointers.
  assign tail_next = (tail == DEPTH - 1) ? 4'd0 : tail + 4'd1;
  assign slot = write ? tail_next : tail;
  assign count_held = count + {3'd0, write};
  assign count_popped = count_held - 4'd1;
  assign full = count_held == DEPTH;
  assign head_valid = count_held != 4'd0;

  // advance the head
  assign head_next = (head == DEPTH - 1) ? 4'd0 : head + 4'd1;

  always @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 4'd0;
    end else begin
      head <= pop ? head_next : head;
      tail <= slot;
      count <= pop ? count_popped : count_held;
    end
  end

  // clear the entries during reset
  assign entry_input = write_data & {52{~rst}};

  // clock each entry only when written
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : entry_slot
      localparam [3:0] SLOT = index;
      wire entry_clk;
      reg  [51:0] data;

      sf_clock_gate u_gate (
        .clk       (clk),
        .enable    (rst | (slot_enable & ~full & (slot == SLOT))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= entry_input;
      end

      assign entry[index] = data;
    end
  endgenerate

  // select the head
  always @(*) begin
    head_data = 52'd0;
    for (select = 0; select < DEPTH; select = select + 1) begin
      if (head == select[3:0]) begin
        head_data = head_data | entry[select];
      end
    end
  end

endmodule
