// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int LEAD_ZEROS = 16;
  localparam int WALK_ZEROS = 16;
  localparam int ALTERNATING = 32;
  localparam int RANDOM_BITS = 128;
  localparam int PATTERN = LEAD_ZEROS + 1 + WALK_ZEROS + ALTERNATING + RANDOM_BITS;
  localparam int MAX_CYCLES = 8192;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  bit pattern [CHAINS][PATTERN];
  bit observed [CHAINS][MAX_CYCLES];
  int longest;
  int flush;
  int cycles;
  int failures;

  // Device under test
  // Functional inputs stay low, since scan_en selects the scan input of every flop.
  orpine_sf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .snp0_valid(1'b0), .snp0_addr(38'd0), .snp0_opcode(4'd0), .snp0_rid(8'd0), .snp0_credit(),
    .snp1_valid(1'b0), .snp1_addr(38'd0), .snp1_opcode(4'd0), .snp1_rid(8'd0), .snp1_credit(),
    .snp2_valid(1'b0), .snp2_addr(38'd0), .snp2_opcode(4'd0), .snp2_rid(8'd0), .snp2_credit(),
    .snp3_valid(1'b0), .snp3_addr(38'd0), .snp3_opcode(4'd0), .snp3_rid(8'd0), .snp3_credit(),
    .rsp0_valid(), .rsp0_rid(), .rsp0_forwarded(),
    .rsp1_valid(), .rsp1_rid(), .rsp1_forwarded(),
    .rsp2_valid(), .rsp2_rid(), .rsp2_forwarded(),
    .rsp3_valid(), .rsp3_rid(), .rsp3_forwarded(),
    .fwd_valid(), .fwd_addr(), .fwd_opcode(), .fwd_rid(), .fwd_ready(1'b0),
    .fill_valid(1'b0), .fill_addr(38'd0), .fill_set(7'd0), .fill_way(3'd0),
    .cfg_valid(), .cfg_rid(), .cfg_data()
  );

  // Shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Read the chain lengths and inversions
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int inverts;
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), chain_length[k]) ||
          !$value$plusargs($sformatf("inverts_%0d=%%d", k), inverts)) begin
        $display("ERROR: no +length_%0d or +inverts_%0d given", k, k);
        $fatal(1, "SCAN SHIFT FAIL");
      end
      chain_inverts[k] = inverts != 0;
      if (chain_length[k] > longest) begin
        longest = chain_length[k];
      end
    end
  end

  // Build each chain's pattern
  // A walking one, alternating bits and pseudo-random bits; the random part differs by chain, so crossed chains show.
  function automatic void build_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(k * 16'h1357);
      int bit_index = 0;
      for (int i = 0; i < LEAD_ZEROS; i++) pattern[k][bit_index++] = 1'b0;
      pattern[k][bit_index++] = 1'b1;
      for (int i = 0; i < WALK_ZEROS; i++) pattern[k][bit_index++] = 1'b0;
      for (int i = 0; i < ALTERNATING; i++) pattern[k][bit_index++] = (i + k) % 2 == 0;
      for (int i = 0; i < RANDOM_BITS; i++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[k][bit_index++] = lfsr[0];
      end
    end
  endfunction

  // Return the bit that goes into a chain in a cycle
  function automatic bit input_bit(int k, int cycle);
    if (cycle < flush || cycle >= flush + PATTERN) begin
      return 1'b0;
    end
    return pattern[k][cycle - flush];
  endfunction

  // Compare one chain's output with its pattern
  function automatic bit check_chain(int k);
    int delay = -1;
    int mismatches = 0;
    int first_mismatch = -1;
    bit idle = chain_inverts[k];
    string polarity = "true";

    if (chain_inverts[k]) polarity = "inverted";

    // Find where the walking one leaves the chain
    for (int cycle = flush; cycle < cycles; cycle++) begin
      if (observed[k][cycle] != idle) begin
        delay = cycle - flush - LEAD_ZEROS;
        break;
      end
    end

    // Check every pattern bit at exactly the chain's length
    for (int i = 0; i < PATTERN; i++) begin
      int cycle = flush + i + chain_length[k];
      if (observed[k][cycle] != (pattern[k][i] ^ chain_inverts[k])) begin
        mismatches++;
        if (first_mismatch < 0) first_mismatch = i;
      end
    end

    if (mismatches == 0 && delay == chain_length[k]) begin
      $display("chain %0d: length %0d, delay %0d, output %s, PASS", k, chain_length[k], delay, polarity);
      return 1'b1;
    end
    $display("chain %0d: length %0d, delay %0d, output %s, %0d of %0d bits wrong (first at bit %0d), FAIL", k,
             chain_length[k], delay, polarity, mismatches, PATTERN, first_mismatch);
    return 1'b0;
  endfunction

  // Shift and check
  // Inputs change on the falling edge, and scan_out is sampled there too, so each sample follows one rising edge.
  initial begin
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #1;
    build_patterns();
    flush = longest;
    cycles = flush + PATTERN + longest + 1;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("Shifting %0d cycles at %0.1f ns: %0d to flush, %0d of pattern", cycles, PERIOD_NS, flush, PATTERN);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k];
        scan_in[k] = input_bit(k, cycle);
      end
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!check_chain(k)) failures++;
    end
    if (failures != 0) begin
      $display("%0d of %0d chains failed", failures, CHAINS);
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
