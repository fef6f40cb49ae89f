// Orpine-SF reference model

`timescale 1ns/1ps

package sf_ref_pkg;

  localparam int PORTS = 4;
  localparam int STREAM_REGS = 10;
  localparam int CREDITS = 12;
  localparam int ROWS = 128;
  localparam int SLOTS = 1024;
  localparam logic [37:0] FULL_MASK = {38{1'b1}};

  // request kinds
  localparam int KIND_SNOOP = 0;
  localparam int KIND_PACKET = 1;
  localparam int KIND_DROPPED = 2;

  // register indices
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_BIST = 6'h02;
  localparam logic [5:0] REG_STREAM = 6'h03;
  localparam logic [5:0] REG_RANGE = 6'h10;

  // inputs of one cycle
  typedef struct packed {
    logic rst_n;
    logic test_mode;
    logic [3:0] snp_valid;
    logic [3:0][37:0] snp_addr;
    logic [3:0][3:0] snp_opcode;
    logic [3:0][7:0] snp_rid;
    logic fwd_ready;
    logic fill_valid;
    logic [37:0] fill_addr;
    logic [6:0] fill_set;
    logic [2:0] fill_way;
  } sf_inputs_t;

  // one snoop or slice packet
  class sf_request;
    int s;
    int port;
    int kind;
    logic [37:0] addr;
    logic [3:0] opcode;
    logic [7:0] rid;
    bit range_hit;
    bit cache_hit;
    bit [1:0] lookup_valid;
    bit lookup_unknown;
    bit stream_match;
    bit stream_on;
    bit must_pass;
    bit filtered;
    bit decided;
    int accepted;
  endclass

  // one pending snoop cache insert
  class sf_insert;
    sf_request request;
    bit recent;
    int accepted;
  endclass

  // one fill in flight
  class sf_fill;
    int f;
    logic [37:0] addr;
    logic [6:0] set;
    logic [2:0] way;
    bit [1:0] match [PORTS];
    bit match_unknown [PORTS];
  endclass

  class sf_ref_model;

    // options
    bit [7:0] fault_macros;
    int stream_on_stage = 2;
    bit removal_always_writes = 1'b0;

    // time
    int cycle;

    // reset synchronizer
    bit sync1;
    bit sync2;
    bit sync1_known;
    bit sync2_known;
    bit started;
    bit rst_now;
    int first_cycle_after_reset;

    // expected outputs of the next cycle
    bit exp_low;
    bit [3:0] exp_rsp_valid;
    bit [3:0] exp_rsp_forwarded;
    logic [7:0] exp_rsp_rid [PORTS];
    bit exp_cfg_valid;
    logic [7:0] exp_cfg_rid;
    logic [31:0] exp_cfg_data;
    logic [31:0] exp_cfg_known;
    bit exp_cfg_status;
    int exp_cfg_status_cycle;

    // events of the cycle just stepped
    sf_request sampled [PORTS];
    sf_request decided [$];
    sf_request accepted_request;
    string errors [$];

    // configuration registers
    bit filter_en;
    bit hamming;
    bit [3:0] range_en;
    bit [5:0] threshold;
    logic [37:0] range_base [4];
    logic [37:0] range_limit [4];
    bit [3:0] error_bits;

    // stream unit and wrap tracker
    bit stream_on;
    bit active_set;
    bit stream_valid [2][STREAM_REGS];
    logic [37:0] stream_base [2][STREAM_REGS];
    logic [37:0] stream_mask [2][STREAM_REGS];
    bit tracker [SLOTS];
    int tracker_count;
    int swaps;

    // snoop caches
    logic [63:0] cache_row [PORTS][ROWS];
    bit victim [PORTS];
    sf_insert insert_wait [PORTS];
    sf_insert insert_new [PORTS];
    int accept_cycle [PORTS][$];
    logic [37:0] accept_addr [PORTS][$];
    bit walk_busy;
    int walk_row;
    int inserts_written;
    int inserts_dropped;
    int removals_written;

    // pipelines
    sf_request stage [PORTS][5];
    sf_request queue [PORTS][$];
    sf_fill fills [$];

    // BIST, with start latency and length learned from the first one seen
    bit bist_running;
    int bist_write;
    int bist_rise;
    int bist_fall;
    int bist_latency = -1;
    int bist_length = -1;
    bit bist_done_bit;
    bit [7:0] bist_fail_bits;
    int bist_last_poll;
    int bist_count;

    function new();
      fault_macros = 8'h00;
      cycle = 1;
      sync1_known = 1'b0;
      sync2_known = 1'b0;
      started = 1'b0;
      exp_low = 1'b0;
      clear_state();
    endfunction

    // Return the internal reset of the current cycle for these pins
    function bit reset_in_cycle(bit rst_n_pin, bit test_mode_pin);
      if (test_mode_pin) begin
        return !rst_n_pin;
      end
      if (!sync2_known) begin
        return 1'b1;
      end
      return !sync2;
    endfunction

    // Return whether the internal reset of the current cycle is known
    function bit reset_known(bit test_mode_pin);
      return test_mode_pin || sync2_known;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Clear everything that reset clears
    function void clear_state();
      filter_en = 1'b0;
      hamming = 1'b0;
      range_en = 4'h0;
      threshold = 6'd32;
      for (int r = 0; r < 4; r++) begin
        range_base[r] = '0;
        range_limit[r] = '0;
      end
      error_bits = 4'h0;
      stream_on = 1'b0;
      active_set = 1'b0;
      for (int set = 0; set < 2; set++) begin
        for (int r = 0; r < STREAM_REGS; r++) begin
          stream_valid[set][r] = 1'b0;
          stream_base[set][r] = '0;
          stream_mask[set][r] = '0;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        tracker[slot] = 1'b0;
      end
      tracker_count = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int row = 0; row < ROWS; row++) begin
          cache_row[p][row] = '0;
        end
        victim[p] = 1'b0;
        insert_wait[p] = null;
        insert_new[p] = null;
        accept_cycle[p].delete();
        accept_addr[p].delete();
        for (int k = 0; k < 5; k++) begin
          stage[p][k] = null;
        end
        queue[p].delete();
      end
      fills.delete();
      walk_busy = 1'b1;
      walk_row = 0;
      bist_running = 1'b0;
      bist_done_bit = 1'b0;
      bist_fail_bits = 8'h00;
      exp_rsp_valid = 4'h0;
      exp_rsp_forwarded = 4'h0;
      for (int p = 0; p < PORTS; p++) begin
        exp_rsp_rid[p] = '0;
      end
      exp_cfg_valid = 1'b0;
      exp_cfg_rid = '0;
      exp_cfg_data = '0;
      exp_cfg_known = '1;
      exp_cfg_status = 1'b0;
    endfunction

    // Count leading zero bits from bit 37 down
    function int leading_zeros(logic [37:0] value);
      for (int bit_index = 37; bit_index >= 0; bit_index--) begin
        if (value[bit_index]) begin
          return 37 - bit_index;
        end
      end
      return 38;
    endfunction

    // Return 1 when some enabled range holds the address
    function bit range_check(logic [37:0] addr);
      for (int r = 0; r < 4; r++) begin
        if (range_en[r] && range_base[r] <= addr && addr <= range_limit[r]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Return 1 when a valid stream register of either set matches
    function bit stream_check(logic [37:0] addr);
      for (int set = 0; set < 2; set++) begin
        for (int r = 0; r < STREAM_REGS; r++) begin
          if (stream_valid[set][r] && ((addr ^ stream_base[set][r]) & stream_mask[set][r]) == '0) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Return the row as a macro copy reads it
    function logic [63:0] read_row(int port, int copy, int index);
      logic [63:0] value;
      value = cache_row[port][index];
      if (fault_macros[2 * port + copy]) begin
        value[5] = 1'b1;
      end
      return value;
    endfunction

    // Return the way hits of a row for a line
    function bit [1:0] way_match(logic [63:0] value, logic [37:0] addr);
      bit [1:0] match;
      match[0] = value[31] && value[30:0] == addr[37:7];
      match[1] = value[63] && value[62:32] == addr[37:7];
      return match;
    endfunction

    // BIST phase of a cycle: 0 idle or waiting, 1 busy, 2 busy or not, being learned
    function int bist_phase(int c);
      if (!bist_running) begin
        return 0;
      end
      if (bist_rise < 0) begin
        return c > bist_write ? 2 : 0;
      end
      if (c < bist_rise) begin
        return 0;
      end
      if (bist_fall < 0) begin
        return 2;
      end
      return c < bist_fall ? 1 : 0;
    endfunction

    // Return 1 when the caches belong to BIST or the walk in cycle c
    function bit cache_busy(int c);
      return walk_busy || bist_phase(c) != 0;
    endfunction

    // Return STATUS in the current cycle with the bits that are known
    function void status_value(output logic [31:0] value, output logic [31:0] known);
      int phase;
      phase = bist_phase(cycle);
      value = '0;
      known = '1;
      value[3] = stream_on;
      value[7:4] = error_bits;
      value[2] = walk_busy;
      value[1] = bist_done_bit;
      value[15:8] = bist_fail_bits;
      if (phase == 1) begin
        value[0] = 1'b1;
        value[1] = 1'b0;
        value[2] = 1'b0;
        known[15:8] = 8'h00;
      end
      if (phase == 2) begin
        known[2:0] = 3'b000;
        known[15:8] = 8'h00;
      end
      if (bist_running && bist_rise < 0 && phase == 0 && cycle > bist_write) begin
        known[1] = 1'b0;
        known[15:8] = 8'h00;
      end
    endfunction

    // Return a register as a read in the current cycle sees it
    function void read_register(logic [5:0] index, output logic [31:0] value, output logic [31:0] known);
      int r;
      value = '0;
      known = '1;
      if (index == REG_CTRL) begin
        value[0] = filter_en;
        value[1] = hamming;
        value[7:4] = range_en;
        value[13:8] = threshold;
      end
      else if (index == REG_STATUS) begin
        status_value(value, known);
      end
      else if (index == REG_STREAM) begin
        value[0] = active_set;
        value[11:2] = tracker_count[9:0];
      end
      else if (index >= REG_RANGE) begin
        if (index < 6'h20) begin
          r = (int'(index) - 16) / 4;
          case (index[1:0])
            2'd0: value = range_base[r][31:0];
            2'd1: value[5:0] = range_base[r][37:32];
            2'd2: value = range_limit[r][31:0];
            2'd3: value[5:0] = range_limit[r][37:32];
          endcase
        end
      end
    endfunction

    // Apply a register write at the edge ending the current cycle
    function void write_register(logic [5:0] index, logic [31:0] data, ref bit [3:0] error_clear);
      int r;
      if (index == REG_CTRL) begin
        filter_en = data[0];
        hamming = data[1];
        range_en = data[7:4];
        threshold = data[13:8];
      end
      else if (index == REG_STATUS) begin
        error_clear = data[7:4];
      end
      else if (index == REG_BIST) begin
        if (data[0]) begin
          start_bist();
        end
      end
      else if (index >= REG_RANGE && index < 6'h20) begin
        r = (int'(index) - 16) / 4;
        case (index[1:0])
          2'd0: range_base[r][31:0] = data;
          2'd1: range_base[r][37:32] = data[5:0];
          2'd2: range_limit[r][31:0] = data;
          2'd3: range_limit[r][37:32] = data[5:0];
        endcase
      end
    endfunction

    // Start BIST unless it is busy
    function void start_bist();
      int phase;
      phase = bist_phase(cycle);
      if (phase == 1) begin
        return;
      end
      if (phase == 2) begin
        error("model: BIST start while its state is unknown; poll STATUS every cycle during the first BIST");
        return;
      end
      if (bist_running && bist_rise < 0) begin
        error("model: second BIST start before the first one was seen busy");
        return;
      end
      bist_running = 1'b1;
      bist_write = cycle;
      bist_rise = -1;
      bist_fall = -1;
      bist_count++;
      if (bist_latency >= 0) begin
        bist_rise = cycle + bist_latency;
        bist_fall = bist_rise + bist_length;
      end
      bist_last_poll = cycle;
    endfunction

    // Learn BIST timing from a STATUS read of cycle c
    function void observe_status(int c, logic [31:0] value);
      if (!bist_running || bist_latency >= 0 || c <= bist_write) begin
        return;
      end
      if (c != bist_last_poll + 1) begin
        error($sformatf("model: STATUS not polled in every cycle during the first BIST (cycle %0d after %0d)", c, bist_last_poll));
      end
      bist_last_poll = c;
      if (bist_rise < 0 && value[0]) begin
        bist_rise = c;
        if (c - bist_write < 1 || c - bist_write > 4) begin
          error($sformatf("BIST busy rose %0d cycles after the start write was applied (expected 1 to 4)", c - bist_write));
        end
      end
      else if (bist_rise >= 0 && bist_fall < 0 && value[0] && value[2:1] != 2'b00) begin
        error($sformatf("cycle %0d: STATUS 0x%08x shows bist_done or init_busy while BIST is busy", c, value));
      end
      else if (bist_rise >= 0 && bist_fall < 0 && !value[0]) begin
        bist_fall = c;
        bist_latency = bist_rise - bist_write;
        bist_length = bist_fall - bist_rise;
        $display("model: BIST busy from %0d cycles after the write for %0d cycles", bist_latency, bist_length);
        if (!value[2] || !value[1]) begin
          error($sformatf("cycle %0d: BIST ended without bist_done and init_busy rising together (STATUS 0x%08x)", c, value));
        end
        if (c + 128 - (bist_write - 4) > 2048) begin
          error($sformatf("BIST and its walk end %0d cycles after the write, over 2,048", c + 128 - (bist_write - 4)));
        end
        bist_done_bit = 1'b1;
        bist_fail_bits = fault_macros;
        walk_busy = 1'b1;
        walk_row = 1;
      end
    endfunction

    // Advance BIST by one cycle
    function void bist_edge();
      int phase_now;
      int phase_next;
      if (!bist_running) begin
        return;
      end
      phase_now = bist_phase(cycle);
      phase_next = bist_phase(cycle + 1);
      if (phase_next != 0 && phase_now == 0) begin
        bist_done_bit = 1'b0;
        bist_fail_bits = 8'h00;
        for (int p = 0; p < PORTS; p++) begin
          for (int row = 0; row < ROWS; row++) begin
            cache_row[p][row] = '0;
          end
        end
      end
      if (phase_next == 0 && phase_now == 1 && bist_fall == cycle + 1) begin
        bist_done_bit = 1'b1;
        bist_fail_bits = fault_macros;
        walk_busy = 1'b1;
        walk_row = 0;
      end
      if (bist_fall >= 0 && cycle + 1 >= bist_fall) begin
        bist_fail_bits = fault_macros;
        if (!walk_busy) begin
          bist_running = 1'b0;
        end
      end
      if (bist_rise < 0 && cycle - bist_write > 2048) begin
        error("BIST never became busy");
        bist_running = 1'b0;
      end
      if (bist_fall < 0 && cycle - bist_write > 2048) begin
        error("BIST and its walk did not end within 2,048 cycles of the write");
        bist_running = 1'b0;
      end
    endfunction

    // Return the affinity score of an active register for a line
    function int stream_score(int r, logic [37:0] addr);
      logic [37:0] difference;
      difference = (addr ^ stream_base[active_set][r]) & stream_mask[active_set][r];
      return hamming ? $countones(difference) : leading_zeros(difference);
    endfunction

    // Choose the active register that a fill updates, and whether it starts afresh
    function void stream_choice(logic [37:0] addr, output int chosen, output bit take);
      int best;
      int best_score;
      int score;
      int first_invalid;
      bit worse;
      best = -1;
      best_score = 0;
      first_invalid = -1;

      // find the best valid register
      for (int r = 0; r < STREAM_REGS; r++) begin
        if (stream_valid[active_set][r]) begin
          score = stream_score(r, addr);
          if (best < 0 || (hamming ? score < best_score : score > best_score)) begin
            best = r;
            best_score = score;
          end
        end
        else if (first_invalid < 0) begin
          first_invalid = r;
        end
      end

      // apply the threshold
      worse = hamming ? (best_score > int'(threshold)) : (best_score < int'(threshold));
      if (best < 0) begin
        chosen = 0;
        take = 1'b1;
      end
      else if (worse && first_invalid >= 0) begin
        chosen = first_invalid;
        take = 1'b1;
      end
      else begin
        chosen = best;
        take = 1'b0;
      end
    endfunction

    // Apply one fill to the stream registers and the wrap tracker
    function void stream_fill(sf_fill fill);
      int set;
      int chosen;
      bit take;
      int slot;
      bit complete;
      set = active_set;

      // update one register
      stream_choice(fill.addr, chosen, take);
      if (take) begin
        stream_valid[set][chosen] = 1'b1;
        stream_base[set][chosen] = fill.addr;
        stream_mask[set][chosen] = FULL_MASK;
      end
      else begin
        stream_mask[set][chosen] = stream_mask[set][chosen] & ~(fill.addr ^ stream_base[set][chosen]);
      end

      // mark the slot and swap on a completed wrap
      slot = int'(fill.set) * 8 + int'(fill.way);
      complete = 1'b0;
      if (!tracker[slot]) begin
        if (tracker_count == SLOTS - 1) begin
          complete = 1'b1;
        end
        else begin
          tracker[slot] = 1'b1;
          tracker_count++;
        end
      end
      if (complete) begin
        for (int r = 0; r < STREAM_REGS; r++) begin
          stream_valid[1 - set][r] = 1'b0;
        end
        active_set = !active_set;
        for (int k = 0; k < SLOTS; k++) begin
          tracker[k] = 1'b0;
        end
        tracker_count = 0;
        stream_on = 1'b1;
        swaps++;
      end
    endfunction

    // Return 1 when a fill of the line is in F1 to F4 of cycle c
    function bit fill_in_flight(logic [37:0] addr, int c);
      foreach (fills[k]) begin
        if (fills[k].f >= c - 4 && fills[k].f <= c - 1 && fills[k].addr == addr) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Step one cycle: take the inputs and the forward seen in this cycle
    function void step(sf_inputs_t in, bit fwd_valid_seen, logic [37:0] fwd_addr_seen,
                       logic [2:0] fwd_opcode_seen, logic [7:0] fwd_rid_seen);
      bit rst;
      bit [1:0] removal [PORTS];
      bit removal_unknown [PORTS];
      bit removal_now;
      bit [3:0] error_set;
      bit [3:0] error_clear;
      bit pending_write;
      logic [5:0] write_index;
      logic [31:0] write_data;
      sf_request request;
      logic [31:0] value;
      logic [31:0] known;
      logic [63:0] row_value;
      int found;
      int match_count;

      decided.delete();
      accepted_request = null;
      for (int p = 0; p < PORTS; p++) begin
        sampled[p] = null;
      end

      // internal reset of this cycle
      rst = reset_in_cycle(in.rst_n, in.test_mode);
      rst_now = rst && reset_known(in.test_mode);
      if (sync1_known) begin
        sync2 = sync1;
        sync2_known = 1'b1;
      end
      sync1 = in.rst_n;
      sync1_known = 1'b1;

      if (!reset_known(in.test_mode) && !started) begin
        cycle++;
        return;
      end

      // reset edge
      if (rst) begin
        clear_state();
        started = 1'b1;
        exp_low = 1'b1;
        first_cycle_after_reset = -1;
        cycle++;
        return;
      end
      if (!started) begin
        cycle++;
        return;
      end
      if (exp_low) begin
        first_cycle_after_reset = cycle;
      end
      exp_low = 1'b0;
      error_set = 4'h0;
      error_clear = 4'h0;
      pending_write = 1'b0;
      exp_rsp_valid = 4'h0;
      exp_rsp_forwarded = 4'h0;
      exp_cfg_valid = 1'b0;
      exp_cfg_known = '1;
      exp_cfg_status = 1'b0;

      for (int p = 0; p < PORTS; p++) begin
        // S1: range compare and snoop-copy lookup
        request = stage[p][1];
        if (request != null && request.kind == KIND_SNOOP) begin
          request.range_hit = range_check(request.addr);
          if (cache_busy(cycle)) begin
            request.cache_hit = 1'b0;
            request.lookup_valid = 2'b00;
            request.lookup_unknown = 1'b1;
          end
          else begin
            row_value = read_row(p, 0, int'(request.addr[6:0]));
            request.cache_hit = |way_match(row_value, request.addr);
            request.lookup_valid = {row_value[63], row_value[31]};
            request.lookup_unknown = 1'b0;
          end
        end

        // S2: stream compares
        request = stage[p][2];
        if (request != null && request.kind == KIND_SNOOP) begin
          request.stream_match = stream_check(request.addr);
          if (stream_on_stage == 2) begin
            request.stream_on = stream_on;
          end
        end

        // S4: decision
        request = stage[p][4];
        if (request != null) begin
          if (request.kind == KIND_SNOOP) begin
            if (stream_on_stage == 4) begin
              request.stream_on = stream_on;
            end
            request.must_pass = 1'b0;
            foreach (fills[k]) begin
              if (fills[k].f >= request.s - 3 && fills[k].addr == request.addr) begin
                request.must_pass = 1'b1;
              end
            end
            if (in.fill_valid && in.fill_addr == request.addr) begin
              request.must_pass = 1'b1;
            end
            request.filtered = request.opcode == 4'd0 && filter_en && !request.must_pass &&
                               (request.range_hit || (request.stream_on && !request.stream_match) || request.cache_hit);
            exp_rsp_valid[p] = 1'b1;
            exp_rsp_rid[p] = request.rid;
            exp_rsp_forwarded[p] = !request.filtered;
            if (!request.filtered) begin
              queue[p].push_back(request);
            end
          end
          else if (request.kind == KIND_PACKET) begin
            exp_cfg_valid = 1'b1;
            exp_cfg_rid = request.rid;
            if (request.opcode == 4'd9) begin
              read_register(request.addr[37:32], value, known);
              exp_cfg_data = value;
              exp_cfg_known = known;
              exp_cfg_status = request.addr[37:32] == REG_STATUS;
              exp_cfg_status_cycle = cycle;
            end
            else begin
              exp_cfg_data = '0;
              pending_write = 1'b1;
              write_index = request.addr[37:32];
              write_data = request.addr[31:0];
            end
          end
          else begin
            error_set[p] = 1'b1;
          end
          request.decided = 1'b1;
          decided.push_back(request);
        end
      end

      // fill at the pins
      if (in.fill_valid) begin
        sf_fill fill;
        fill = new();
        fill.f = cycle;
        fill.addr = in.fill_addr;
        fill.set = in.fill_set;
        fill.way = in.fill_way;
        fills.push_back(fill);
      end

      // fill stages
      removal_now = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        removal[p] = 2'b00;
        removal_unknown[p] = 1'b0;
      end
      foreach (fills[k]) begin
        if (fills[k].f == cycle - 2) begin
          for (int p = 0; p < PORTS; p++) begin
            fills[k].match_unknown[p] = cache_busy(cycle);
            fills[k].match[p] = way_match(read_row(p, 1, int'(fills[k].addr[6:0])), fills[k].addr);
          end
        end
        if (fills[k].f == cycle - 4 && !cache_busy(cycle)) begin
          removal_now = 1'b1;
          for (int p = 0; p < PORTS; p++) begin
            removal_unknown[p] = fills[k].match_unknown[p];
            removal[p] = fills[k].match_unknown[p] ? 2'b00 : fills[k].match[p];
          end
        end
      end

      // inserts and removals at the edge ending this cycle
      for (int p = 0; p < PORTS; p++) begin
        sf_insert candidate;
        int way;
        candidate = insert_wait[p];
        if (insert_new[p] != null) begin
          if (candidate != null) begin
            inserts_dropped++;
          end
          candidate = insert_new[p];
          insert_new[p] = null;
        end
        insert_wait[p] = null;
        if (candidate != null) begin
          if (candidate.request.cache_hit || candidate.recent || cache_busy(cycle) ||
              fill_in_flight(candidate.request.addr, cycle)) begin
            inserts_dropped++;
          end
          else if (removal[p] != 2'b00 || (removal_always_writes && removal_now)) begin
            insert_wait[p] = candidate;
          end
          else begin
            if (removal_unknown[p]) begin
              error($sformatf("model: insert on port %0d beside a removal whose read fell in the walk", p));
            end
            if (candidate.request.lookup_unknown) begin
              error($sformatf("model: insert on port %0d from a lookup made during the walk or BIST", p));
            end
            if (!candidate.request.lookup_valid[0]) begin
              way = 0;
            end
            else if (!candidate.request.lookup_valid[1]) begin
              way = 1;
            end
            else begin
              way = victim[p];
            end
            if (way == 0) begin
              cache_row[p][int'(candidate.request.addr[6:0])][31:0] = {1'b1, candidate.request.addr[37:7]};
            end
            else begin
              cache_row[p][int'(candidate.request.addr[6:0])][63:32] = {1'b1, candidate.request.addr[37:7]};
            end
            if (way == int'(victim[p])) begin
              victim[p] = !victim[p];
            end
            inserts_written++;
          end
        end
        if (removal[p] != 2'b00) begin
          removals_written++;
        end
      end
      foreach (fills[k]) begin
        if (fills[k].f == cycle - 4) begin
          for (int p = 0; p < PORTS; p++) begin
            if (removal[p][0]) begin
              cache_row[p][int'(fills[k].addr[6:0])][31:0] = '0;
            end
            if (removal[p][1]) begin
              cache_row[p][int'(fills[k].addr[6:0])][63:32] = '0;
            end
          end
        end
      end

      // init walk
      if (walk_busy && bist_phase(cycle) == 0) begin
        for (int p = 0; p < PORTS; p++) begin
          cache_row[p][walk_row] = '0;
        end
        walk_row++;
        if (walk_row == ROWS) begin
          walk_busy = 1'b0;
        end
      end
      if (bist_phase(cycle) != 0) begin
        walk_busy = 1'b0;
      end

      // forward taken in this cycle
      if (fwd_valid_seen) begin
        found = -1;
        match_count = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (queue[p].size() > 0 && queue[p][0].addr == fwd_addr_seen &&
              queue[p][0].opcode[2:0] == fwd_opcode_seen && queue[p][0].rid == fwd_rid_seen) begin
            if (found < 0) begin
              found = p;
            end
            match_count++;
          end
        end
        if (found < 0) begin
          error($sformatf("fwd_* offers addr 0x%010x opcode %0d rid 0x%02x, which is no channel's oldest queued snoop",
                          fwd_addr_seen, fwd_opcode_seen, fwd_rid_seen));
        end
        else if (match_count > 1) begin
          error("bench: two channels hold the same forward at their heads");
        end
        else if (cycle < queue[found][0].s + 6) begin
          error($sformatf("forward of channel %0d sampled in cycle %0d offered in cycle %0d, before s+6",
                          found, queue[found][0].s, cycle));
        end
        if (found >= 0 && in.fwd_ready) begin
          request = queue[found].pop_front();
          request.accepted = cycle;
          accepted_request = request;
          if (request.opcode == 4'd0) begin
            sf_insert insert;
            insert = new();
            insert.request = request;
            insert.accepted = cycle;
            insert.recent = 1'b0;
            foreach (accept_cycle[found][k]) begin
              if (accept_cycle[found][k] >= cycle - 3 && accept_addr[found][k] == request.addr) begin
                insert.recent = 1'b1;
              end
            end
            insert_new[found] = insert;
            accept_cycle[found].push_back(cycle);
            accept_addr[found].push_back(request.addr);
            while (accept_cycle[found].size() > 0 && accept_cycle[found][0] < cycle - 3) begin
              void'(accept_cycle[found].pop_front());
              void'(accept_addr[found].pop_front());
            end
          end
        end
      end

      // stream update and swap of the fill in F3
      foreach (fills[k]) begin
        if (fills[k].f == cycle - 3) begin
          stream_fill(fills[k]);
        end
      end
      while (fills.size() > 0 && fills[0].f <= cycle - 7) begin
        void'(fills.pop_front());
      end

      // configuration write and error bits
      if (pending_write) begin
        write_register(write_index, write_data, error_clear);
      end
      error_bits = (error_bits & ~error_clear) | error_set;
      bist_edge();

      // shift the snoop pipelines and take new snoops
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 4; k > 1; k--) begin
          stage[p][k] = stage[p][k - 1];
        end
        stage[p][1] = null;
        if (in.snp_valid[p]) begin
          request = new();
          request.s = cycle;
          request.port = p;
          request.addr = in.snp_addr[p];
          request.opcode = in.snp_opcode[p];
          request.rid = in.snp_rid[p];
          request.accepted = -1;
          if (!in.snp_opcode[p][3]) begin
            request.kind = KIND_SNOOP;
          end
          else if (p == 0 && (in.snp_opcode[p] == 4'd8 || in.snp_opcode[p] == 4'd9)) begin
            request.kind = KIND_PACKET;
          end
          else begin
            request.kind = KIND_DROPPED;
          end
          stage[p][1] = request;
          sampled[p] = request;
        end
      end
      cycle++;
    endfunction

    // Return the number of snoops held anywhere in the model
    function int held();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        count += queue[p].size();
        for (int k = 1; k < 5; k++) begin
          if (stage[p][k] != null) begin
            count++;
          end
        end
      end
      return count;
    endfunction

  endclass

endpackage
