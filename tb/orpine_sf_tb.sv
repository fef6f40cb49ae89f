// Orpine-SF top-level testbench

`timescale 1ns/1ps

// pins of the slice as the bench sees them
interface sf_pins_if (input logic clk);
  sf_ref_pkg::sf_inputs_t pins;
  logic rst_n;
  logic [3:0] snp_credit;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_forwarded;
  logic [3:0][7:0] rsp_rid;
  logic fwd_valid;
  logic [37:0] fwd_addr;
  logic [2:0] fwd_opcode;
  logic [7:0] fwd_rid;
  logic cfg_valid;
  logic [7:0] cfg_rid;
  logic [31:0] cfg_data;
endinterface


module orpine_sf_tb;

  import sf_ref_pkg::*;

  // clock
  logic clk = 1'b0;
  real period_ns = 1.0;

  // pins
  sf_pins_if port (.clk(clk));
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  orpine_sf dut (
    .clk            (clk),
    .rst_n          (port.rst_n),
    .snp0_valid     (port.pins.snp_valid[0]),
    .snp0_addr      (port.pins.snp_addr[0]),
    .snp0_opcode    (port.pins.snp_opcode[0]),
    .snp0_rid       (port.pins.snp_rid[0]),
    .snp0_credit    (port.snp_credit[0]),
    .rsp0_valid     (port.rsp_valid[0]),
    .rsp0_rid       (port.rsp_rid[0]),
    .rsp0_forwarded (port.rsp_forwarded[0]),
    .snp1_valid     (port.pins.snp_valid[1]),
    .snp1_addr      (port.pins.snp_addr[1]),
    .snp1_opcode    (port.pins.snp_opcode[1]),
    .snp1_rid       (port.pins.snp_rid[1]),
    .snp1_credit    (port.snp_credit[1]),
    .rsp1_valid     (port.rsp_valid[1]),
    .rsp1_rid       (port.rsp_rid[1]),
    .rsp1_forwarded (port.rsp_forwarded[1]),
    .snp2_valid     (port.pins.snp_valid[2]),
    .snp2_addr      (port.pins.snp_addr[2]),
    .snp2_opcode    (port.pins.snp_opcode[2]),
    .snp2_rid       (port.pins.snp_rid[2]),
    .snp2_credit    (port.snp_credit[2]),
    .rsp2_valid     (port.rsp_valid[2]),
    .rsp2_rid       (port.rsp_rid[2]),
    .rsp2_forwarded (port.rsp_forwarded[2]),
    .snp3_valid     (port.pins.snp_valid[3]),
    .snp3_addr      (port.pins.snp_addr[3]),
    .snp3_opcode    (port.pins.snp_opcode[3]),
    .snp3_rid       (port.pins.snp_rid[3]),
    .snp3_credit    (port.snp_credit[3]),
    .rsp3_valid     (port.rsp_valid[3]),
    .rsp3_rid       (port.rsp_rid[3]),
    .rsp3_forwarded (port.rsp_forwarded[3]),
    .fwd_valid      (port.fwd_valid),
    .fwd_addr       (port.fwd_addr),
    .fwd_opcode     (port.fwd_opcode),
    .fwd_rid        (port.fwd_rid),
    .fwd_ready      (port.pins.fwd_ready),
    .fill_valid     (port.pins.fill_valid),
    .fill_addr      (port.pins.fill_addr),
    .fill_set       (port.pins.fill_set),
    .fill_way       (port.pins.fill_way),
    .cfg_valid      (port.cfg_valid),
    .cfg_rid        (port.cfg_rid),
    .cfg_data       (port.cfg_data),
    .scan_en        (scan_en),
    .test_mode      (port.pins.test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  class sf_bench;

    virtual sf_pins_if vif;
    sf_ref_model model;
    sf_inputs_t in;
    string test_name;
    int seed;
    int now;
    int errors;
    int max_cycles;
    int credits [PORTS];
    int pulses [PORTS];
    int last_fill;
    int quiet_until;
    int max_latency;
    int responses;
    int forwards_taken;
    int snoops_sent;
    int fills_sent;
    int filtered_count;
    int must_pass_saves;
    int cache_filtered;
    int stream_filtered;
    int range_filtered;
    sf_request outstanding [PORTS][$];
    int release_times [PORTS][$];
    int releasable [PORTS];
    int accepted_port [PORTS];
    bit last_fwd_valid;
    bit last_fwd_ready;
    logic [37:0] last_fwd_addr;
    logic [2:0] last_fwd_opcode;
    logic [7:0] last_fwd_rid;
    bit checking;
    bit verbose;
    int passed_over [PORTS];
    int max_passed_over;
    int ready_history;
    int passed_due [PORTS];
    int passed_times [PORTS][$];
    bit [7:0] expected_fail;

    // shadow L1
    logic [37:0] slot_line [SLOTS];
    bit slot_valid [SLOTS];
    int slot_fill [SLOTS];
    int line_slot [logic [37:0]];

    // address map of the tests
    localparam logic [5:0] RANGE_REGION = 6'h2a;
    logic [37:0] pool [$];

    // stream test goals and state
    localparam int STREAM_NEW = 0;
    localparam int STREAM_EDGE = 1;
    localparam int STREAM_TIE = 2;
    localparam int STREAM_JOIN = 3;
    logic [37:0] probe_queue [$];
    logic [37:0] recent_fills [$];
    int home_slots [16];
    int joins [STREAM_REGS];
    logic [37:0] joined_bits [STREAM_REGS];
    logic [37:0] ever_joined [STREAM_REGS];
    int close_calls [STREAM_REGS];
    int takes;
    int kept_bits;
    int probes_sent;
    int missed_goals [4];

    // ---------------------------------------------------------------
    // reporting

    function void fail(string text);
        errors++;
      $display("ERROR cycle %0d: %s", now, text);
      if (errors >= 20 && !verbose) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void progress(string text);
        $display("[%0d] %s: %s", now, test_name, text);
    endfunction

    // ---------------------------------------------------------------
    // random values

    function int random_range(int low, int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    function bit chance(int percent);
        return int'($urandom % 100) < percent;
    endfunction

    function logic [37:0] random_line();
        return {$urandom, $urandom};
    endfunction

    // Return a line outside the range region
    function logic [37:0] shared_line();
        logic [37:0] line;
      line = random_line();
      if (line[37:32] == RANGE_REGION) begin
        line[37] = !line[37];
      end
      return line;
    endfunction

    function logic [37:0] region_line();
        logic [37:0] line;
      line = random_line();
      line[37:32] = RANGE_REGION;
      return line;
    endfunction

    // ---------------------------------------------------------------
    // shadow L1

    function void shadow_clear();
        for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] = 1'b0;
      end
      line_slot.delete();
    endfunction

    // Install a fill: rule 1 removes the replaced line at f
    function void shadow_fill(logic [37:0] addr, logic [6:0] set, logic [2:0] way, int f);
        int slot;
      slot = int'(set) * 8 + int'(way);
      if (slot_valid[slot]) begin
        if (line_slot.exists(slot_line[slot]) && line_slot[slot_line[slot]] == slot) begin
          line_slot.delete(slot_line[slot]);
        end
      end
      if (line_slot.exists(addr)) begin
        slot_valid[line_slot[addr]] = 1'b0;
      end
      slot_valid[slot] = 1'b1;
      slot_line[slot] = addr;
      slot_fill[slot] = f;
      line_slot[addr] = slot;
    endfunction

    // Apply an invalidate taken in cycle a (rule 3)
    function void shadow_invalidate(logic [37:0] addr, int a);
        int slot;
      if (line_slot.exists(addr)) begin
        slot = line_slot[addr];
        if (slot_fill[slot] < a) begin
          slot_valid[slot] = 1'b0;
          line_slot.delete(addr);
        end
      end
    endfunction

    // Return 1 when the L1 may hold the line in cycle t
    function bit shadow_holds(logic [37:0] addr, int t);
        if (!line_slot.exists(addr)) begin
        return 1'b0;
      end
      return slot_fill[line_slot[addr]] <= t - 1;
    endfunction

    // ---------------------------------------------------------------
    // agent

    // Drop every request and put random data on the idle fields
    function void clear_inputs();
        in.snp_valid = 4'h0;
      for (int p = 0; p < PORTS; p++) begin
        in.snp_addr[p] = random_line();
        in.snp_opcode[p] = 4'($urandom);
        in.snp_rid[p] = 8'($urandom);
      end
      in.fill_valid = 1'b0;
      in.fill_addr = random_line();
      in.fill_set = 7'($urandom);
      in.fill_way = 3'($urandom);
    endfunction

    function bit in_reset_now();
        return model.reset_in_cycle(in.rst_n, in.test_mode);
    endfunction

    function bit can_send(int port);
        return credits[port] > 0 && !in.snp_valid[port];
    endfunction

    // Return 1 when another channel holds a snoop that looks the same on fwd_*
    function bit forward_clash(int port, logic [37:0] addr, logic [2:0] opcode, logic [7:0] rid);
        for (int p = 0; p < PORTS; p++) begin
        if (p != port) begin
          foreach (outstanding[p][k]) begin
            if (outstanding[p][k].addr == addr && outstanding[p][k].opcode[2:0] == opcode && outstanding[p][k].rid == rid) begin
              return 1'b1;
            end
          end
          foreach (model.queue[p][k]) begin
            if (model.queue[p][k].addr == addr && model.queue[p][k].opcode[2:0] == opcode && model.queue[p][k].rid == rid) begin
              return 1'b1;
            end
          end
          if (in.snp_valid[p] && in.snp_addr[p] == addr && in.snp_opcode[p][2:0] == opcode && in.snp_rid[p] == rid) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Present a snoop or packet on a channel; returns 0 when the agent may not
    function bit send(int port, logic [37:0] addr, logic [3:0] opcode, logic [7:0] rid);
        if (!can_send(port)) begin
        return 1'b0;
      end
      if (!opcode[3]) begin
        while (forward_clash(port, addr, opcode[2:0], rid)) begin
          rid = rid + 8'd1;
        end
      end
      in.snp_valid[port] = 1'b1;
      in.snp_addr[port] = addr;
      in.snp_opcode[port] = opcode;
      in.snp_rid[port] = rid;
      return 1'b1;
    endfunction

    function bit fill_allowed();
        return now - last_fill >= 2 && now > quiet_until && !in.fill_valid;
    endfunction

    function bit fill(logic [37:0] addr, int slot);
        if (!fill_allowed()) begin
        return 1'b0;
      end
      in.fill_valid = 1'b1;
      in.fill_addr = addr;
      in.fill_set = slot[9:3];
      in.fill_way = slot[2:0];
      return 1'b1;
    endfunction

    // Present a register write; fills wait three cycles after it
    function bit cfg_write(logic [5:0] index, logic [31:0] data);
        if (!send(0, {index, data}, 4'd8, 8'($urandom))) begin
        return 1'b0;
      end
      quiet_until = now + 3;
      return 1'b1;
    endfunction

    function bit cfg_read(logic [5:0] index);
        return send(0, {index, 32'($urandom)}, 4'd9, 8'($urandom));
    endfunction

    // ---------------------------------------------------------------
    // one clock cycle

    task automatic tick();
        bit reset_cycle;
      bit taken;
      sf_request request;

      // agent rules
      reset_cycle = in_reset_now();
      for (int p = 0; p < PORTS; p++) begin
        if (in.snp_valid[p] && !reset_cycle) begin
          if (credits[p] <= 0) begin
            fail($sformatf("bench: channel %0d sent without a credit", p));
          end
          credits[p]--;
          snoops_sent++;
        end
      end
      if (!in.rst_n) begin
        shadow_clear();
      end
      if (in.fill_valid) begin
        if (!reset_cycle) begin
          if (now - last_fill < 2) begin
            fail("bench: fills closer than two cycles");
          end
          last_fill = now;
          fills_sent++;
        end
        shadow_fill(in.fill_addr, in.fill_set, in.fill_way, now);
      end

      // drive and step the model
      vif.pins = in;
      vif.rst_n = in.rst_n;
      taken = vif.fwd_valid && in.fwd_ready && checking;
      model.step(in, vif.fwd_valid && checking, vif.fwd_addr, vif.fwd_opcode, vif.fwd_rid);
      while (model.errors.size() > 0) begin
        fail(model.errors.pop_front());
      end

      // bookkeeping of the slice's requests
      if (model.rst_now) begin
        for (int p = 0; p < PORTS; p++) begin
          outstanding[p].delete();
          release_times[p].delete();
          releasable[p] = 0;
          passed_times[p].delete();
          passed_due[p] = 0;
          passed_over[p] = 0;
          credits[p] = CREDITS;
          pulses[p] = 0;
          accepted_port[p] = 0;
        end
        checking = 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (model.sampled[p] != null && model.sampled[p].kind == KIND_SNOOP) begin
          outstanding[p].push_back(model.sampled[p]);
        end
      end
      foreach (model.decided[k]) begin
        request = model.decided[k];
        if (request.kind == KIND_SNOOP && !request.filtered) begin
          passed_times[request.port].push_back(request.s + 6);
        end
        else begin
          release_times[request.port].push_back(request.s + 6);
        end
        if (request.kind == KIND_SNOOP && request.filtered) begin
          filtered_count++;
          if (request.range_hit) begin
            range_filtered++;
          end
          else if (request.cache_hit) begin
            cache_filtered++;
          end
          else begin
            stream_filtered++;
          end
        end
        if (request.kind == KIND_SNOOP && request.must_pass && request.opcode == 4'd0 &&
            (request.range_hit || request.cache_hit || (request.stream_on && !request.stream_match))) begin
          must_pass_saves++;
        end
      end
      if (taken) begin
        request = model.accepted_request;
        if (request != null) begin
          forwards_taken++;
          accepted_port[request.port]++;
          passed_over[request.port] = 0;
          for (int p = 0; p < PORTS; p++) begin
            if (p != request.port && model.queue[p].size() > 0 && model.queue[p][0].s + 6 <= now) begin
              passed_over[p]++;
              if (passed_over[p] > max_passed_over) begin
                max_passed_over = passed_over[p];
              end
              if (passed_over[p] > 6) begin
                fail($sformatf("channel %0d waits while %0d forwards of other channels are taken; the merge is not round robin",
                               p, passed_over[p]));
              end
            end
          end
          if (request.opcode == 4'd0) begin
            shadow_invalidate(request.addr, now);
          end
        end
      end
      last_fwd_valid = vif.fwd_valid;
      last_fwd_ready = in.fwd_ready;
      ready_history = (ready_history << 1) | int'(in.fwd_ready);
      last_fwd_addr = vif.fwd_addr;
      last_fwd_opcode = vif.fwd_opcode;
      last_fwd_rid = vif.fwd_rid;

      // next cycle
      clear_inputs();
      @(posedge vif.clk);
      @(negedge vif.clk);
      now++;
      if (now > max_cycles) begin
        fail("watchdog: the run took too many cycles");
        $display("BENCH FAIL");
        $finish;
      end
      if (verbose && (now < 12 || !vif.pins.rst_n || model.exp_low)) begin
        $display("[%0d] rst_n %b rsp_valid %b credit %b fwd_valid %b cfg_valid %b", now, vif.pins.rst_n,
                 vif.rsp_valid, vif.snp_credit, vif.fwd_valid, vif.cfg_valid);
      end
      if (checking) begin
        check_outputs();
      end
    endtask

    // ---------------------------------------------------------------
    // checks of the outputs of the current cycle

    task automatic check_outputs();
        sf_request request;

      // all low in reset
      if (model.exp_low) begin
        if (vif.rsp_valid !== 4'h0 || vif.rsp_forwarded !== 4'h0 || vif.rsp_rid !== '0 || vif.snp_credit !== 4'h0 ||
            vif.fwd_valid !== 1'b0 || vif.fwd_addr !== '0 || vif.fwd_opcode !== '0 || vif.fwd_rid !== '0 ||
            vif.cfg_valid !== 1'b0 || vif.cfg_rid !== '0 || vif.cfg_data !== '0) begin
          fail($sformatf("outputs not all 0 during reset: rsp_valid %b credit %b fwd_valid %b cfg_valid %b",
                         vif.rsp_valid, vif.snp_credit, vif.fwd_valid, vif.cfg_valid));
        end
        return;
      end

      // no unknown control output
      if ($isunknown({vif.rsp_valid, vif.snp_credit, vif.fwd_valid, vif.cfg_valid})) begin
        fail($sformatf("unknown control output: rsp_valid %b credit %b fwd_valid %b cfg_valid %b",
                       vif.rsp_valid, vif.snp_credit, vif.fwd_valid, vif.cfg_valid));
      end

      // responses
      for (int p = 0; p < PORTS; p++) begin
        if (vif.rsp_valid[p] !== model.exp_rsp_valid[p]) begin
          fail($sformatf("rsp%0d_valid is %b, expected %b", p, vif.rsp_valid[p], model.exp_rsp_valid[p]));
        end
        else if (vif.rsp_valid[p]) begin
          if (vif.rsp_rid[p] !== model.exp_rsp_rid[p] || vif.rsp_forwarded[p] !== model.exp_rsp_forwarded[p]) begin
            fail($sformatf("rsp%0d rid 0x%02x forwarded %b, expected rid 0x%02x forwarded %b",
                           p, vif.rsp_rid[p], vif.rsp_forwarded[p], model.exp_rsp_rid[p], model.exp_rsp_forwarded[p]));
          end
        end
        if (vif.rsp_valid[p] === 1'b1) begin
          responses++;
          if (outstanding[p].size() == 0) begin
            fail($sformatf("rsp%0d with no snoop outstanding", p));
          end
          else begin
            request = outstanding[p].pop_front();
            if (now - request.s > max_latency) begin
              max_latency = now - request.s;
            end
            if (!vif.rsp_forwarded[p] && request.opcode == 4'd0 && !request.range_hit &&
                shadow_holds(request.addr, now)) begin
              fail($sformatf("rsp%0d filters an invalidate of line 0x%010x that the L1 may hold (filled in cycle %0d)",
                             p, request.addr, slot_fill[line_slot[request.addr]]));
            end
          end
        end
      end

      // configuration answers
      if (vif.cfg_valid !== model.exp_cfg_valid) begin
        fail($sformatf("cfg_valid is %b, expected %b", vif.cfg_valid, model.exp_cfg_valid));
      end
      else if (vif.cfg_valid) begin
        if (verbose) begin
          $display("[%0d] cfg answer rid 0x%02x data 0x%08x", now, vif.cfg_rid, vif.cfg_data);
        end
        if (vif.cfg_rid !== model.exp_cfg_rid || ((vif.cfg_data ^ model.exp_cfg_data) & model.exp_cfg_known) != 0) begin
          fail($sformatf("cfg rid 0x%02x data 0x%08x, expected rid 0x%02x data 0x%08x (known bits 0x%08x)",
                         vif.cfg_rid, vif.cfg_data, model.exp_cfg_rid, model.exp_cfg_data, model.exp_cfg_known));
        end
        if (model.exp_cfg_status) begin
          if ((vif.cfg_data[15:8] & ~expected_fail) != 8'h00) begin
            fail($sformatf("STATUS.bist_fail 0x%02x names a macro without a fault", vif.cfg_data[15:8]));
          end
          model.observe_status(model.exp_cfg_status_cycle, vif.cfg_data);
          while (model.errors.size() > 0) begin
            fail(model.errors.pop_front());
          end
        end
      end

      // forward handshake holds
      if (last_fwd_valid && !last_fwd_ready) begin
        if (!vif.fwd_valid || vif.fwd_addr !== last_fwd_addr || vif.fwd_opcode !== last_fwd_opcode || vif.fwd_rid !== last_fwd_rid) begin
          fail("fwd_* changed while fwd_valid was 1 and fwd_ready was 0");
        end
      end

      // no bubble on the forward channel while a snoop waits
      if (vif.fwd_valid === 1'b0 && (ready_history & 3) == 3) begin
        for (int p = 0; p < PORTS; p++) begin
          if (model.queue[p].size() > 0 && model.queue[p][0].s + 7 <= now) begin
            fail($sformatf("fwd_valid is 0 while channel %0d has waited since cycle %0d with fwd_ready at 1",
                           p, model.queue[p][0].s + 5));
            break;
          end
        end
      end

      // credits
      for (int p = 0; p < PORTS; p++) begin
        while (release_times[p].size() > 0 && release_times[p][0] <= now) begin
          void'(release_times[p].pop_front());
          releasable[p]++;
        end
        while (passed_times[p].size() > 0 && passed_times[p][0] <= now) begin
          void'(passed_times[p].pop_front());
          passed_due[p]++;
        end
        if (vif.snp_credit[p] === 1'b1) begin
          pulses[p]++;
          credits[p]++;
          if (credits[p] > CREDITS) begin
            fail($sformatf("channel %0d credit counter of the agent exceeds %0d", p, CREDITS));
          end
          if (pulses[p] > releasable[p] + (passed_due[p] < accepted_port[p] + 2 ? passed_due[p] : accepted_port[p] + 2)) begin
            fail($sformatf("snp%0d_credit pulses before a credit could have been released (%0d pulses)", p, pulses[p]));
          end
        end
      end
    endtask

    // ---------------------------------------------------------------
    // common sequences

    task automatic idle(int cycles);
        repeat (cycles) begin
        tick();
      end
    endtask

    // Hold rst_n low, release it, and stop at cycle R
    task automatic apply_reset(int cycles_low, bit test_mode);
        in.test_mode = test_mode;
      in.rst_n = 1'b0;
      idle(cycles_low);
      in.rst_n = 1'b1;
      while (in_reset_now()) begin
        tick();
      end
    endtask

    // Write a register, waiting for a credit if needed
    task automatic write_register(logic [5:0] index, logic [31:0] data);
        while (!cfg_write(index, data)) begin
        tick();
      end
      tick();
    endtask

    task automatic read_register(logic [5:0] index);
        while (!cfg_read(index)) begin
        tick();
      end
      tick();
    endtask

    task automatic set_range(int r, logic [37:0] base, logic [37:0] limit);
        write_register(REG_RANGE + 6'(4 * r), base[31:0]);
      write_register(REG_RANGE + 6'(4 * r + 1), {26'd0, base[37:32]});
      write_register(REG_RANGE + 6'(4 * r + 2), limit[31:0]);
      write_register(REG_RANGE + 6'(4 * r + 3), {26'd0, limit[37:32]});
    endtask

    function logic [31:0] ctrl_value(bit enable, bit hamming, logic [3:0] ranges, logic [5:0] threshold);
        return {18'd0, threshold, ranges, 2'b00, hamming, enable};
    endfunction

    // Let everything leave and check that every credit is back
    task automatic drain();
        int stable;
      int waited;
      in.fwd_ready = 1'b1;
      stable = 0;
      waited = 0;
      while (stable < 16 && waited < 400) begin
        tick();
        waited++;
        if (model.held() == 0 && credits[0] == CREDITS && credits[1] == CREDITS &&
            credits[2] == CREDITS && credits[3] == CREDITS) begin
          stable++;
        end
        else begin
          stable = 0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (credits[p] != CREDITS) begin
          fail($sformatf("channel %0d has %0d of %0d credits back at quiescence", p, credits[p], CREDITS));
        end
        if (outstanding[p].size() != 0) begin
          fail($sformatf("channel %0d still has %0d requests unanswered or unforwarded", p, outstanding[p].size()));
        end
      end
      if (model.held() != 0) begin
        fail("snoops still held at quiescence");
      end
    endtask

    task automatic wait_walk();
        while (model.walk_busy || model.bist_running) begin
        tick();
      end
    endtask

    // Poll STATUS in every cycle until BIST and its walk have ended
    task automatic poll_bist(int others);
        int waited;
      waited = 0;
      while ((waited < 6 || model.bist_running || model.walk_busy) && waited < 2400) begin
        void'(cfg_read(REG_STATUS));
        if (others != 0) begin
          background_traffic();
        end
        tick();
        waited++;
      end
      if (waited >= 2400) begin
        fail("BIST did not end");
      end
    endtask

    // Traffic that BIST cannot disturb: other opcodes, range-filtered invalidates, fills
    function void background_traffic();
        for (int p = 1; p < PORTS; p++) begin
        if (chance(50)) begin
          if (chance(50)) begin
            void'(send(p, shared_line(), 4'(random_range(1, 7)), 8'($urandom)));
          end
          else begin
            void'(send(p, region_line(), 4'd0, 8'($urandom)));
          end
        end
      end
      if (chance(40)) begin
        void'(fill(shared_line(), random_range(0, SLOTS - 1)));
      end
    endfunction

    // ---------------------------------------------------------------
    // workload: four snoops a cycle, one passes, a fill every second cycle

    task automatic run_workload();
        int window_start;
      int window_cycles;
      int snoops_start;
      int forwards_start;
      int snoops_window;
      int forwards_window;
      int passing;

      apply_reset(6, 1'b0);
      set_range(0, {RANGE_REGION, 32'h0000_0000}, {RANGE_REGION, 32'hffff_ffff});
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
      in.fwd_ready = 1'b1;
      idle(8);
      progress("configured, traffic starts");

      window_cycles = 2000;
      window_start = now + 300;
      snoops_start = 0;
      forwards_start = 0;
      while (now < window_start + window_cycles) begin
        if (now == window_start) begin
          snoops_start = snoops_sent;
          forwards_start = forwards_taken;
          progress("measurement window starts");
        end
        passing = now % PORTS;
        for (int p = 0; p < PORTS; p++) begin
          if (p == passing) begin
            void'(send(p, random_line(), 4'(random_range(1, 7)), 8'($urandom)));
          end
          else begin
            void'(send(p, region_line(), 4'd0, 8'($urandom)));
          end
        end
        if (now % 2 == 0) begin
          void'(fill(shared_line(), random_range(0, SLOTS - 1)));
        end
        tick();
        if (now % 500 == 0) begin
          progress($sformatf("%0d snoops, %0d forwards, %0d filtered", snoops_sent, forwards_taken, filtered_count));
        end
      end
      snoops_window = snoops_sent - snoops_start;
      forwards_window = forwards_taken - forwards_start;
      drain();
      $display("FIGURE snoops_per_cycle %0.3f", real'(snoops_window) / real'(window_cycles));
      $display("FIGURE forwards_per_cycle %0.3f", real'(forwards_window) / real'(window_cycles));
      if (snoops_window < 4 * window_cycles) begin
        fail($sformatf("workload took %0d snoops in %0d cycles, not four a cycle", snoops_window, window_cycles));
      end
      if (forwards_window < window_cycles) begin
        fail($sformatf("workload forwarded %0d in %0d cycles, not one a cycle", forwards_window, window_cycles));
      end
    endtask

    // ---------------------------------------------------------------
    // random traffic with backpressure, exhausted credits and packets

    function logic [37:0] pool_line();
        return pool[random_range(0, pool.size() - 1)];
    endfunction

    task automatic make_pool();
        logic [37:0] base;
      pool.delete();
      for (int k = 0; k < 16; k++) begin
        base = shared_line();
        for (int t = 0; t < 3; t++) begin
          base[37:7] = t == 0 ? base[37:7] : 31'($urandom);
          if (base[37:32] == RANGE_REGION) begin
            base[37] = !base[37];
          end
          pool.push_back(base);
        end
      end
      for (int k = 0; k < 8; k++) begin
        pool.push_back(region_line());
      end
    endtask

    task automatic random_config();
        logic [37:0] low;
      logic [37:0] high;
      logic [3:0] ranges;
      for (int r = 0; r < 4; r++) begin
        low = pool_line();
        high = low + 38'($urandom % 64);
        if (r == 3) begin
          low = {RANGE_REGION, 32'h0};
          high = {RANGE_REGION, 32'hffff_ffff};
        end
        if (r == 2) begin
          high = low - 38'd1;
        end
        set_range(r, low, high);
      end
      ranges = 4'($urandom) | 4'b1000;
      write_register(REG_CTRL, ctrl_value(1'b1, 1'($urandom), ranges, 6'(random_range(20, 40))));
    endtask

    // One cycle of random traffic; heavy sets the snoop rate
    function automatic void random_cycle(int rate, int fill_rate, bit sweep, ref int sweep_slot, ref int slot_order [SLOTS]);
        logic [37:0] addr;
      logic [3:0] opcode;
      int roll;
      for (int p = 0; p < PORTS; p++) begin
        if (!chance(rate)) begin
          continue;
        end
        addr = chance(80) ? pool_line() : random_line();
        roll = random_range(0, 99);
        if (roll < 72) begin
          opcode = 4'd0;
        end
        else if (roll < 90) begin
          opcode = 4'(random_range(1, 7));
        end
        else if (roll < 96) begin
          opcode = p == 0 ? 4'd9 : 4'(random_range(8, 15));
          addr[37:32] = 6'($urandom);
        end
        else if (roll < 98) begin
          opcode = p == 0 ? 4'(random_range(10, 15)) : 4'(random_range(8, 15));
        end
        else begin
          opcode = 4'd0;
        end
        if (model.walk_busy && opcode == 4'd0) begin
          opcode = 4'd1;
        end
        void'(send(p, addr, opcode, 8'($urandom)));
      end
      if (sweep) begin
        if (fill_allowed() && sweep_slot < SLOTS) begin
          addr = chance(60) ? pool_line() : shared_line();
          if (line_slot.exists(addr) && chance(50)) begin
            addr = shared_line();
          end
          void'(fill(addr, slot_order[sweep_slot]));
          sweep_slot++;
        end
      end
      else if (chance(fill_rate)) begin
        addr = chance(70) ? pool_line() : shared_line();
        void'(fill(addr, random_range(0, 63)));
      end
    endfunction

    task automatic random_phase(int cycles, bit sweep);
        int ready_left;
      int rate;
      int sweep_slot;
      int slot_order [SLOTS];
      int swap_target;
      ready_left = 0;
      rate = 60;
      sweep_slot = 0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_order[k] = k;
      end
      slot_order.shuffle();
      swap_target = model.swaps + 1;
      repeat (cycles) begin
        if (ready_left == 0) begin
          ready_left = random_range(1, 40);
          in.fwd_ready = chance(60);
          if (chance(15)) begin
            ready_left = random_range(40, 90);
            in.fwd_ready = 1'b0;
          end
          rate = random_range(20, 100);
        end
        ready_left--;
        if (model.walk_busy) begin
          in.fwd_ready = 1'b1;
        end
        if (in.fwd_ready == 1'b0 && chance(10)) begin
          in.fwd_ready = 1'b1;
        end
        random_cycle(rate, 45, sweep, sweep_slot, slot_order);
        if (chance(1) && now > quiet_until + 4) begin
          if (can_send(0) && !in.snp_valid[0]) begin
            case (random_range(0, 3))
              0: void'(cfg_write(REG_STATUS, 32'h0000_00f0));
              1: void'(cfg_write(6'(random_range(4, 15)), $urandom));
              2: void'(cfg_write(REG_RANGE + 6'(random_range(0, 7)), pool_line()));
              default: void'(cfg_write(REG_CTRL, ctrl_value(1'b1, 1'($urandom), 4'($urandom) | 4'b1000, 6'(random_range(0, 63)))));
            endcase
          end
        end
        tick();
        if (now % 1000 == 0) begin
          progress($sformatf("%0d snoops, %0d forwards, %0d filtered (range %0d, cache %0d, stream %0d), %0d inserts, stream_on %0d",
                             snoops_sent, forwards_taken, filtered_count, range_filtered, cache_filtered, stream_filtered,
                             model.inserts_written, model.stream_on));
        end
      end
    endtask

    task automatic run_random();
        apply_reset(5, 1'b0);
      make_pool();
      random_config();
      in.fwd_ready = 1'b1;
      progress("random traffic");
      random_phase(3000, 1'b0);
      if (seed % 2 == 0) begin
        progress("fills over every L1 slot, twice");
        random_phase(2200, 1'b1);
        read_register(REG_STREAM);
        random_phase(1200, 1'b0);
        random_phase(2200, 1'b1);
        random_phase(1000, 1'b0);
      end
      else begin
        random_phase(2000, 1'b0);
      end
      drain();
      read_register(REG_STATUS);
      read_register(REG_STREAM);
      idle(8);
      if (model.inserts_written == 0 || cache_filtered == 0) begin
        fail("random traffic never filtered on a snoop-cache hit");
      end
    endtask

    // ---------------------------------------------------------------
    // reset in mid-traffic, first cycle after reset, test mode reset

    task automatic run_reset();
        int slot;
      apply_reset(4, 1'b0);
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
      wait_walk();

      // fill every queue with fwd_ready low
      progress("queues fill with fwd_ready low");
      in.fwd_ready = 1'b0;
      for (int k = 0; k < 40; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(send(p, k % 3 == 0 ? region_line() : shared_line(), 4'(k % 4), 8'($urandom)));
        end
        if (k % 2 == 0) begin
          void'(fill(shared_line(), random_range(0, SLOTS - 1)));
        end
        tick();
      end
      for (int p = 0; p < PORTS; p++) begin
        if (credits[p] != 0) begin
          fail($sformatf("channel %0d still has %0d credits with fwd_ready low", p, credits[p]));
        end
      end

      // queues drain while filtered snoops answer every cycle
      in.fwd_ready = 1'b1;
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(send(p, region_line(), 4'd0, 8'($urandom)));
        end
        tick();
      end

      // reset with snoops and fills in flight, and during reset
      progress("reset in mid-traffic");
      for (int k = 0; k < 40 && (k < 10 || in_reset_now()); k++) begin
        if (k == 2) begin
          in.rst_n = 1'b0;
        end
        if (k == 8) begin
          in.rst_n = 1'b1;
        end
        for (int p = 0; p < PORTS; p++) begin
          if (in_reset_now()) begin
            in.snp_valid[p] = 1'b1;
            in.snp_addr[p] = k % 2 == 0 ? shared_line() : region_line();
            in.snp_opcode[p] = 4'(k % 10);
            in.snp_rid[p] = 8'($urandom);
          end
          else begin
            void'(send(p, region_line(), 4'(k % 2), 8'($urandom)));
          end
        end
        if (in_reset_now()) begin
          in.fill_valid = 1'b1;
          in.fill_addr = shared_line();
          in.fill_set = 7'(k);
          in.fill_way = 3'(k);
        end
        else begin
          void'(fill(shared_line(), 8 * k + 1));
        end
        in.fwd_ready = k % 2;
        tick();
      end

      // cycle R: a snoop on every channel and a fill
      progress("cycle R: snoops on every channel and a fill");
      for (int p = 0; p < PORTS; p++) begin
        void'(send(p, shared_line(), 4'(p), 8'($urandom)));
      end
      void'(fill(shared_line(), 5));
      tick();

      // all twelve credits of channel 0 from R+1 on
      for (int k = 0; k < 14; k++) begin
        void'(send(0, shared_line(), 4'd0, 8'($urandom)));
        if (k == 1) begin
          void'(fill(shared_line(), 6));
        end
        tick();
      end
      drain();
      read_register(REG_STREAM);
      read_register(REG_STATUS);
      read_register(REG_CTRL);

      // reset during the init walk
      progress("reset during the init walk");
      apply_reset(4, 1'b0);
      idle(40);
      apply_reset(5, 1'b0);
      read_register(REG_STATUS);
      wait_walk();
      read_register(REG_STATUS);

      // test mode: no synchronizer
      progress("reset in test mode");
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0000, 6'd3));
      for (int k = 0; k < 10; k++) begin
        void'(send(k % 4, shared_line(), 4'd1, 8'($urandom)));
        tick();
      end
      in.test_mode = 1'b1;
      in.rst_n = 1'b0;
      idle(4);
      in.rst_n = 1'b1;
      if (in_reset_now()) begin
        fail("bench: test mode reset did not end at once");
      end
      for (int p = 0; p < PORTS; p++) begin
        void'(send(p, shared_line(), 4'd2, 8'($urandom)));
      end
      slot = 17;
      void'(fill(shared_line(), slot));
      tick();
      read_register(REG_CTRL);
      read_register(REG_STREAM);
      drain();
      in.test_mode = 1'b0;
      idle(4);
      read_register(REG_STATUS);
      drain();
    endtask

    // ---------------------------------------------------------------
    // BIST

    task automatic load_caches(int count);
        logic [37:0] line;
      in.fwd_ready = 1'b1;
      for (int k = 0; k < count; k++) begin
        line = pool_line();
        void'(send(k % PORTS, line, 4'd0, 8'($urandom)));
        tick();
      end
      drain();
    endtask

    task automatic run_bist();
        apply_reset(5, 1'b0);
      make_pool();
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
      wait_walk();
      load_caches(60);

      // first BIST, learning its length
      progress("BIST with traffic, STATUS polled every cycle");
      write_register(REG_BIST, 32'h1);
      poll_bist(1);
      drain();
      read_register(REG_STATUS);
      progress($sformatf("BIST took %0d cycles busy", model.bist_length));

      // caches are empty after it
      load_caches(60);
      load_caches(40);

      // second BIST with a start while busy
      progress("second BIST, start written again while busy");
      write_register(REG_BIST, 32'h1);
      for (int k = 0; k < 300; k++) begin
        if (k == 40) begin
          void'(cfg_write(REG_BIST, 32'h1));
        end
        else if (k % 3 == 0) begin
          void'(cfg_read(REG_STATUS));
        end
        background_traffic();
        tick();
      end
      poll_bist(1);
      drain();
      load_caches(40);

      // reset in the middle of BIST
      progress("reset in the middle of BIST");
      write_register(REG_BIST, 32'h1);
      idle(200);
      apply_reset(4, 1'b0);
      read_register(REG_STATUS);
      wait_walk();
      read_register(REG_STATUS);
      load_caches(40);

      // BIST during the init walk after reset
      progress("BIST started during the init walk");
      apply_reset(4, 1'b0);
      idle(20);
      write_register(REG_BIST, 32'h1);
      poll_bist(0);
      read_register(REG_STATUS);
      write_register(REG_STATUS, 32'h0);
    endtask

    task automatic run_bist_fault();
        apply_reset(5, 1'b0);
      wait_walk();
      progress($sformatf("BIST with macros 0x%02x faulty", expected_fail));
      write_register(REG_BIST, 32'h1);
      poll_bist(0);
      read_register(REG_STATUS);
      idle(4);
      write_register(REG_BIST, 32'h1);
      for (int k = 0; k < 100; k++) begin
        if (k % 7 == 0) begin
          void'(cfg_read(REG_STATUS));
        end
        tick();
      end
      poll_bist(0);
      read_register(REG_STATUS);
      drain();
    endtask

    // ---------------------------------------------------------------
    // configuration registers and ranges

    task automatic range_probe(logic [37:0] addr);
        for (int p = 0; p < PORTS; p++) begin
        while (!can_send(p)) begin
          tick();
        end
        void'(send(p, addr, 4'd0, 8'($urandom)));
      end
      tick();
    endtask

    task automatic run_config();
        logic [37:0] base [4];
      logic [37:0] limit [4];
      logic [37:0] edges [$];

      apply_reset(5, 1'b0);

      // reset values, during the walk and after
      progress("register reset values");
      for (int index = 0; index < 64; index++) begin
        read_register(6'(index));
      end
      wait_walk();
      for (int index = 0; index < 4; index++) begin
        read_register(6'(index));
      end

      // every writable bit, and writes that must be ignored
      progress("register writes and reads");
      for (int round = 0; round < 3; round++) begin
        for (int index = 0; index < 64; index++) begin
          if (index != 2) begin
            write_register(6'(index), round == 0 ? 32'hffff_ffff : round == 1 ? 32'h0 : $urandom);
            read_register(6'(index));
          end
        end
      end
      write_register(REG_CTRL, 32'hffff_ff0c);
      read_register(REG_CTRL);
      write_register(REG_BIST, 32'hffff_fffe);
      read_register(REG_BIST);
      read_register(REG_STATUS);

      // dropped packets and error bits
      progress("dropped packets");
      for (int op = 8; op < 16; op++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (p != 0 || op >= 10) begin
            void'(send(p, random_line(), 4'(op), 8'($urandom)));
          end
        end
        tick();
        read_register(REG_STATUS);
        write_register(REG_STATUS, {24'd0, 4'(op), 4'hf});
        read_register(REG_STATUS);
      end

      // an error set and cleared at the same edge
      void'(send(2, random_line(), 4'd12, 8'($urandom)));
      void'(cfg_write(REG_STATUS, 32'h0000_00f0));
      tick();
      read_register(REG_STATUS);
      read_register(REG_STATUS);
      void'(send(1, random_line(), 4'd9, 8'($urandom)));
      tick();
      void'(cfg_write(REG_STATUS, 32'h0000_0020));
      tick();
      read_register(REG_STATUS);
      write_register(REG_STATUS, 32'h0000_00ff);
      read_register(REG_STATUS);

      // ranges at their edges
      progress("ranges at their edges");
      base[0] = {RANGE_REGION, 32'h1000_0000};
      limit[0] = {RANGE_REGION, 32'h1000_00ff};
      base[1] = 38'h0;
      limit[1] = 38'h0_0000_0010;
      base[2] = {6'h3f, 32'hffff_fff0};
      limit[2] = {38{1'b1}};
      base[3] = {6'h15, 32'h8000_0000};
      limit[3] = {6'h15, 32'h7fff_ffff};
      for (int r = 0; r < 4; r++) begin
        set_range(r, base[r], limit[r]);
      end
      for (int r = 0; r < 4; r++) begin
        edges.push_back(base[r] - 38'd1);
        edges.push_back(base[r]);
        edges.push_back(base[r] + 38'd1);
        edges.push_back(limit[r] - 38'd1);
        edges.push_back(limit[r]);
        edges.push_back(limit[r] + 38'd1);
        edges.push_back(base[r] ^ 38'h1_0000_0000);
      end
      for (int enables = 0; enables < 16; enables += 5) begin
        write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'(enables), 6'd32));
        foreach (edges[k]) begin
          range_probe(edges[k]);
        end

        // Fill every probed line to take it out of the snoop caches, so that the next enables decide by range alone
        drain();
        foreach (edges[k]) begin
          while (!fill(edges[k], random_range(0, SLOTS - 1))) begin
            tick();
          end
          tick();
        end
        idle(8);
      end

      // filter off passes everything, other opcodes always pass
      write_register(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hf, 6'd32));
      range_probe(base[0]);
      range_probe(limit[2]);
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'hf, 6'd32));
      for (int op = 0; op < 8; op++) begin
        for (int p = 0; p < PORTS; p++) begin
          while (!can_send(p)) begin
            tick();
          end
          void'(send(p, base[0] + 38'(p), 4'(op), 8'($urandom)));
        end
        tick();
      end

      // random ranges against random and nearby lines
      progress("random ranges");
      for (int round = 0; round < 6; round++) begin
        for (int r = 0; r < 4; r++) begin
          base[r] = random_line();
          limit[r] = base[r] + 38'($urandom % 4096);
          if (round % 3 == 2) begin
            limit[r] = base[r] ^ (38'h1 << random_range(0, 37));
          end
          set_range(r, base[r], limit[r]);
          read_register(REG_RANGE + 6'(4 * r + 1));
        end
        write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'($urandom), 6'($urandom)));
        for (int k = 0; k < 24; k++) begin
          range_probe(chance(50) ? base[k % 4] + 38'($urandom % 4096) : random_line());
        end
      end
      drain();
    endtask

    // ---------------------------------------------------------------
    // wrap and swap of the stream registers

    function logic [37:0] cluster_line(logic [37:0] cluster [8], int spread);
        logic [37:0] line;
      logic [37:0] noise;
      line = cluster[random_range(0, 7)];
      noise = random_line();
      noise = noise & ((38'h1 << random_range(0, spread)) - 38'h1);
      line = line ^ noise;
      if (line[37:32] == RANGE_REGION) begin
        line[37] = !line[37];
      end
      return line;
    endfunction

    // Fill every slot once in random order, with snoops probing the stream filter
    task automatic wrap_sweep(logic [37:0] cluster [8], int spread, int extra_fills);
        int slot_order [SLOTS];
      int next_slot;
      int filled;
      logic [37:0] recent [$];
      logic [37:0] line;
      int swaps_before;
      int swap_cycle;
      for (int k = 0; k < SLOTS; k++) begin
        slot_order[k] = k;
      end
      slot_order.shuffle();
      next_slot = 0;
      filled = 0;
      swaps_before = model.swaps;
      swap_cycle = -1;
      in.fwd_ready = 1'b1;
      while (model.swaps == swaps_before || now < swap_cycle + 40) begin
        if (model.swaps != swaps_before && swap_cycle < 0) begin
          swap_cycle = now;
        end

        // fill a new slot, now and then an old one again
        if (fill_allowed()) begin
          line = cluster_line(cluster, spread);
          if (chance(extra_fills) || next_slot >= SLOTS) begin
            void'(fill(line, slot_order[random_range(0, next_slot > 0 ? next_slot - 1 : 0)]));
          end
          else begin
            void'(fill(line, slot_order[next_slot]));
            next_slot++;
          end
          recent.push_back(line);
          if (recent.size() > 64) begin
            void'(recent.pop_front());
          end
        end

        // probe the stream filter, densely near the swap
        for (int p = 0; p < PORTS; p++) begin
          if ((next_slot >= SLOTS - 4 && swap_cycle < 0) || (swap_cycle >= 0) || chance(25)) begin
            case (random_range(0, 3))
              0: line = recent.size() > 0 ? recent[random_range(0, recent.size() - 1)] : shared_line();
              1: line = cluster_line(cluster, spread + 2);
              2: line = (recent.size() > 0 ? recent[random_range(0, recent.size() - 1)] : shared_line()) ^ (38'h1 << random_range(0, 37));
              default: line = shared_line();
            endcase
            if (line[37:32] == RANGE_REGION) begin
              line[37] = !line[37];
            end
            void'(send(p, line, chance(90) ? 4'd0 : 4'd3, 8'($urandom)));
          end
        end
        if (chance(3)) begin
          void'(cfg_read(chance(50) ? REG_STREAM : REG_STATUS));
        end
        tick();
        if (now % 1000 == 0) begin
          progress($sformatf("%0d slots filled, tracker count %0d, %0d filtered by the stream registers",
                             next_slot, model.tracker_count, stream_filtered));
        end
        if (now > max_cycles - 100) begin
          break;
        end
      end
      read_register(REG_STREAM);
      read_register(REG_STATUS);
    endtask

    task automatic run_wrap();
        logic [37:0] cluster [8];
      apply_reset(5, 1'b0);
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0000, 6'd30));
      wait_walk();
      for (int k = 0; k < 8; k++) begin
        cluster[k] = shared_line();
      end

      // first wrap turns the stream filter on
      progress("first wrap, leading-bits affinity, threshold 30");
      wrap_sweep(cluster, 12, 10);
      if (!model.stream_on) begin
        fail("stream filter not on after the first wrap");
      end

      // second wrap clears the first history
      progress("second wrap, Hamming affinity, threshold 4");
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'b0000, 6'd4));
      for (int k = 0; k < 8; k++) begin
        cluster[k] = k < 4 ? shared_line() : cluster[k];
      end
      wrap_sweep(cluster, 6, 5);

      // third wrap with thresholds at their ends
      progress("third and fourth wraps, threshold 63 then 0");
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0000, 6'd63));
      for (int k = 0; k < 8; k++) begin
        cluster[k] = shared_line();
      end
      wrap_sweep(cluster, 3, 0);
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0000, 6'd0));
      wrap_sweep(cluster, 20, 0);
      drain();
      progress($sformatf("%0d swaps, %0d snoops filtered by the stream registers", model.swaps, stream_filtered));
      if (stream_filtered == 0) begin
        fail("the stream registers never filtered");
      end
    endtask

    // ---------------------------------------------------------------
    // stream registers joined in every bit, probed at their edges

    // Return some bits of a mask, each with the given chance
    function logic [37:0] some_bits(logic [37:0] mask, int percent);
        logic [37:0] bits;
      bits = '0;
      for (int b = 0; b < 38; b++) begin
        if (mask[b] && chance(percent)) begin
          bits[b] = 1'b1;
        end
      end
      return bits;
    endfunction

    // Return one random bit of a mask, or none for an empty mask
    function logic [37:0] one_bit(logic [37:0] mask);
        int pick;
      if (mask == '0) begin
        return '0;
      end
      pick = random_range(0, $countones(mask) - 1);
      for (int b = 0; b < 38; b++) begin
        if (mask[b]) begin
          if (pick == 0) begin
            return 38'h1 << b;
          end
          pick--;
        end
      end
      return '0;
    endfunction

    // Return 1 when some port's snoop cache holds the line
    function bit cached(logic [37:0] line);
        for (int p = 0; p < PORTS; p++) begin
        if (model.way_match(model.cache_row[p][int'(line[6:0])], line) != 2'b00) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int active_count();
        int count;
      count = 0;
      for (int r = 0; r < STREAM_REGS; r++) begin
        count += int'(model.stream_valid[model.active_set][r]);
      end
      return count;
    endfunction

    // Return a random valid register of the active set, or -1
    function int random_active();
        int valid [$];
      for (int r = 0; r < STREAM_REGS; r++) begin
        if (model.stream_valid[model.active_set][r]) begin
          valid.push_back(r);
        end
      end
      if (valid.size() == 0) begin
        return -1;
      end
      return valid[random_range(0, valid.size() - 1)];
    endfunction

    // Return the best score and the best score of the others than one register
    function void best_scores(logic [37:0] line, int excluded, output int best, output int others);
        int score;
      best = -1;
      others = -1;
      for (int r = 0; r < STREAM_REGS; r++) begin
        if (model.stream_valid[model.active_set][r]) begin
          score = model.stream_score(r, line);
          if (best < 0 || (model.hamming ? score < best : score > best)) begin
            best = score;
          end
          if (r != excluded && (others < 0 || (model.hamming ? score < others : score > others))) begin
            others = score;
          end
        end
      end
    endfunction

    // Propose a fill line for a goal around a target register
    function logic [37:0] stream_candidate(int goal, int target);
        int set;
      int other;
      int edge_score;
      logic [37:0] base;
      logic [37:0] mask;
      logic [37:0] fresh;
      logic [37:0] line;
      set = model.active_set;
      base = model.stream_base[set][target];
      mask = model.stream_mask[set][target];
      case (goal)

        // a line far from every register
        STREAM_NEW: begin
          if (model.hamming && model.stream_valid[set][target]) begin
            line = base ^ some_bits(FULL_MASK, 25);
          end
          else begin
            line = random_line();
          end
        end

        // a line at the threshold of the target
        STREAM_EDGE: begin
          edge_score = int'(model.threshold) + random_range(0, 1);
          if (model.hamming) begin
            line = base;
            while ($countones((line ^ base) & mask) < edge_score && ((line ^ base) & mask) != mask) begin
              line = line ^ one_bit(mask & ~(line ^ base));
            end
          end
          else begin
            edge_score = int'(model.threshold) - random_range(0, 1);
            line = base ^ some_bits((38'h1 << (37 - edge_score)) - 38'h1, 30);
            if (edge_score >= 0 && edge_score <= 37) begin
              line[37 - edge_score] = !base[37 - edge_score];
            end
          end
        end

        // a line that two registers score within one
        STREAM_TIE: begin
          other = random_active();
          line = base ^ some_bits(base ^ model.stream_base[set][other], 50);
          if (chance(50)) begin
            line = line ^ one_bit(mask & model.stream_mask[set][other] & ~(base ^ model.stream_base[set][other]));
          end
        end

        // a line that clears one bit of the target, one not cleared in any phase before if there is one
        default: begin
          fresh = (mask & ~ever_joined[target]) != '0 ? mask & ~ever_joined[target] : mask;
          line = base ^ one_bit(fresh);
          if (chance(25)) begin
            line = line ^ one_bit(fresh & ~(line ^ base));
          end
        end
      endcase
      return line;
    endfunction

    // Return 1 when the model makes the candidate do what the goal wants
    function bit stream_goal_met(logic [37:0] line, int goal, int target);
        int set;
      logic [37:0] mask;
      int chosen;
      bit take;
      int best;
      int others;
      int score;
      model.stream_choice(line, chosen, take);
      best_scores(line, target, best, others);
      score = model.stream_score(target, line);

      // keep every register narrow enough for probes outside it, and two bits away from every other base
      if (!take) begin
        set = model.active_set;
        mask = model.stream_mask[set][chosen] & ~(line ^ model.stream_base[set][chosen]);
        if ($countones(mask) < kept_bits) begin
          return 1'b0;
        end
        for (int r = 0; r < STREAM_REGS; r++) begin
          if (r != chosen && model.stream_valid[set][r] &&
              $countones((model.stream_base[set][r] ^ model.stream_base[set][chosen]) & mask) < 2) begin
            return 1'b0;
          end
        end
      end
      case (goal)
        STREAM_NEW: return take;
        STREAM_EDGE: return model.hamming ? (best == int'(model.threshold) || best == int'(model.threshold) + 1) :
                                            (best == int'(model.threshold) || best == int'(model.threshold) - 1);
        STREAM_TIE: return others >= 0 && (score == best || others == best) && (score - others <= 1 && others - score <= 1);
        default: return !take && chosen == target;
      endcase
    endfunction

    // Queue probes that tell whether each active register takes the fill
    function void queue_fill_probes(logic [37:0] line);
        int set;
      logic [37:0] difference;
      set = model.active_set;
      for (int r = 0; r < STREAM_REGS; r++) begin
        if (model.stream_valid[set][r]) begin
          difference = (line ^ model.stream_base[set][r]) & model.stream_mask[set][r];
          if (difference != '0) begin
            probe_queue.push_back(model.stream_base[set][r] ^ one_bit(difference) ^ some_bits(~model.stream_mask[set][r], 50));
          end
        end
      end
      probe_queue.push_back(line ^ one_bit(FULL_MASK));
    endfunction

    // Return a line just inside or just outside a register of either set
    function logic [37:0] edge_probe();
        int set;
      int r;
      logic [37:0] line;
      set = random_range(0, 1);
      r = random_range(0, STREAM_REGS - 1);
      if (!model.stream_valid[set][r]) begin
        return recent_fills.size() > 0 ? recent_fills[random_range(0, recent_fills.size() - 1)] : random_line();
      end
      line = model.stream_base[set][r] ^ some_bits(~model.stream_mask[set][r], 50);
      if (chance(60)) begin
        line = line ^ one_bit(model.stream_mask[set][r]);
      end
      return line;
    endfunction

    // Send queued probes on every channel with a credit
    function void send_probes();
        logic [37:0] line;
      for (int p = 0; p < PORTS; p++) begin
        if (can_send(p)) begin
          if (probe_queue.size() > 0) begin
            line = probe_queue.pop_front();
          end
          else if (recent_fills.size() > 0 && chance(30)) begin
            line = recent_fills[random_range(0, recent_fills.size() - 1)];
          end
          else begin
            line = edge_probe();
          end
          void'(send(p, line, 4'd0, 8'($urandom)));
          probes_sent++;
        end
      end
    endfunction

    // Return a slot of the tracker already set, so refills do not move the wrap
    function int counted_slot();
        for (int k = 0; k < 16; k++) begin
        if (!model.tracker[home_slots[k]]) begin
          return home_slots[k];
        end
      end
      return home_slots[random_range(0, 15)];
    endfunction

    // Probe, then step one cycle
    task automatic stream_tick();
        send_probes();
      tick();
    endtask

    // Present a fill that meets a goal, alone in its four cycles, and probe its effect
    task automatic guided_fill(int goal, int target);
        logic [37:0] line;
      logic [37:0] difference;
      int chosen;
      bit take;
      bit met;
      int best;
      int others;
      while (now - last_fill < 4 || !fill_allowed()) begin
        stream_tick();
      end

      // search for a line that meets the goal in the model's current state
      met = 1'b0;
      for (int attempt = 0; attempt < 300 && !met; attempt++) begin
        line = stream_candidate(goal, target);
        met = stream_goal_met(line, goal, target);
      end
      if (!met) begin
        missed_goals[goal]++;
        return;
      end
      model.stream_choice(line, chosen, take);
      best_scores(line, chosen, best, others);
      if (take) begin
        takes++;
      end
      else begin
        difference = (line ^ model.stream_base[model.active_set][chosen]) & model.stream_mask[model.active_set][chosen];
        joins[chosen]++;
        joined_bits[chosen] |= difference;
        ever_joined[chosen] |= difference;
        if (others >= 0 && best - others <= 1 && others - best <= 1) begin
          close_calls[chosen]++;
        end
      end
      queue_fill_probes(line);
      void'(fill(line, counted_slot()));
      recent_fills.push_back(line);
      if (recent_fills.size() > 16) begin
        void'(recent_fills.pop_front());
      end
      stream_tick();
    endtask

    // Fill every slot the tracker lacks with a line that changes no register, until the sets swap
    task automatic finish_wrap(logic [37:0] line);
        int swaps_before;
      int slot;
      logic [37:0] retired_base [$];
      logic [37:0] retired_mask [$];
      for (int r = 0; r < STREAM_REGS; r++) begin
        if (model.stream_valid[!model.active_set][r]) begin
          retired_base.push_back(model.stream_base[!model.active_set][r]);
          retired_mask.push_back(model.stream_mask[!model.active_set][r]);
        end
      end
      swaps_before = model.swaps;
      slot = 0;
      while (model.swaps == swaps_before) begin
        while (slot < SLOTS && model.tracker[slot]) begin
          slot++;
        end
        if (slot < SLOTS && fill_allowed()) begin
          void'(fill(line, slot));
          slot++;
        end
        stream_tick();
        if (now > max_cycles - 100) begin
          fail("stream: the sets did not swap");
          break;
        end
      end
      idle(8);

      // probe fresh lines inside every register that the swap retired
      foreach (retired_base[k]) begin
        for (int n = 0; n < 3; n++) begin
          probe_queue.push_back(retired_base[k] ^ some_bits(~retired_mask[k], 50));
        end
      end
    endtask

    // Fill the active set, then join each register bit by bit while it keeps enough mask bits
    task automatic stream_phase(int fills, int keep, int least_bits, bit every_close);
        int target;
      int close_total;
      for (int r = 0; r < STREAM_REGS; r++) begin
        joins[r] = 0;
        joined_bits[r] = '0;
        close_calls[r] = 0;
      end
      takes = 0;
      kept_bits = keep;

      // take the registers, with fills at the threshold between
      guided_fill(STREAM_NEW, 0);
      for (int k = 0; k < 60 && active_count() < STREAM_REGS; k++) begin
        guided_fill(k % 2 == 0 ? STREAM_EDGE : STREAM_NEW, random_active());
      end
      if (active_count() != STREAM_REGS) begin
        fail($sformatf("stream: only %0d registers of the active set were taken", active_count()));
      end

      // join the registers in turn, with close calls between them
      target = 0;
      for (int k = 0; k < fills; k++) begin
        for (int step = 0; step < STREAM_REGS; step++) begin
          if ($countones(model.stream_mask[model.active_set][target]) > kept_bits) begin
            break;
          end
          target = (target + 1) % STREAM_REGS;
        end
        if ($countones(model.stream_mask[model.active_set][target]) <= kept_bits) begin
          break;
        end
        guided_fill(k % 3 == 2 ? STREAM_TIE : STREAM_JOIN, target);
        target = (target + 1) % STREAM_REGS;
      end
      for (int k = 0; k < 12; k++) begin
        stream_tick();
      end

      // report and check what the phase reached
      close_total = 0;
      for (int r = 0; r < STREAM_REGS; r++) begin
        progress($sformatf("register %0d: %0d joins in %0d bit positions, %0d close calls, %0d mask bits left", r, joins[r],
                           $countones(joined_bits[r]), close_calls[r], $countones(model.stream_mask[model.active_set][r])));
        close_total += close_calls[r];
        if ($countones(joined_bits[r]) < least_bits || (every_close && close_calls[r] == 0)) begin
          fail($sformatf("stream: register %0d joined in %0d bit positions with %0d close calls", r,
                         $countones(joined_bits[r]), close_calls[r]));
        end
      end
      if (close_total < 10) begin
        fail($sformatf("stream: only %0d close calls between registers", close_total));
      end
      progress($sformatf("%0d registers taken, %0d probes, %0d filtered by the stream registers, goals missed %0d %0d %0d %0d",
                         takes, probes_sent, stream_filtered, missed_goals[0], missed_goals[1], missed_goals[2], missed_goals[3]));
    endtask

    // Protocol case 2: a stream-proven invalidate and a fill of its line at every offset
    task automatic case_stream_offsets();
        logic [37:0] line;
      int attempts;
      int start;
      int r;
      bit expect_pass;
      in.fwd_ready = 1'b1;
      for (int offset = -6; offset <= 6; offset++) begin
        drain();
        idle(4);

        // pick a line just outside a register that nothing holds
        attempts = 0;
        do begin
          r = random_active();
          line = model.stream_base[model.active_set][r] ^ some_bits(~model.stream_mask[model.active_set][r], 50) ^
                 one_bit(model.stream_mask[model.active_set][r]);
          attempts++;
        end while ((model.stream_check(line) || cached(line) || line_slot.exists(line)) && attempts < 1000);
        if (attempts >= 1000) begin
          fail("stream: no line outside the stream registers for case 2");
          break;
        end

        // the invalidate at s on every port, the fill at s + offset
        start = now + 7;
        while (now < start + 7) begin
          if (now == start) begin
            for (int p = 0; p < PORTS; p++) begin
              if (!send(p, line, 4'd0, 8'(16 * p + offset + 6))) begin
                fail("bench: case 2 snoop not sent");
              end
            end
          end
          if (now == start + offset) begin
            if (!fill(line, counted_slot())) begin
              fail("bench: case 2 fill not sent");
            end
          end
          tick();
          if (now == start + 5) begin
            expect_pass = offset <= 4;
            for (int p = 0; p < PORTS; p++) begin
              if (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== expect_pass) begin
                fail($sformatf("case 2 port %0d fill at offset %0d: forwarded %b, expected %b", p, offset,
                               vif.rsp_forwarded[p], expect_pass));
              end
            end
          end
        end
      end
      drain();
    endtask

    // Present a fill at least four cycles after the last one and check the register that the model gives it
    task automatic placed_fill(logic [37:0] line, int register, bit expect_take);
      int chosen;
      bit take;
      while (now - last_fill < 4 || !fill_allowed()) begin
        tick();
      end
      model.stream_choice(line, chosen, take);
      if (chosen != register || take != expect_take) begin
        fail($sformatf("stream: fill 0x%010x goes to register %0d (take %b), expected %0d (take %b)",
                       line, chosen, take, register, expect_take));
      end
      void'(fill(line, counted_slot()));
      tick();
    endtask

    // An invalidate of a line on every port, which must pass
    task automatic probe_must_pass(logic [37:0] line, string name);
      int start;
      while (!(can_send(0) && can_send(1) && can_send(2) && can_send(3))) begin
        tick();
      end
      start = now;
      for (int p = 0; p < PORTS; p++) begin
        void'(send(p, line, 4'd0, 8'($urandom)));
      end
      while (now < start + 5) begin
        tick();
      end
      for (int p = 0; p < PORTS; p++) begin
        if (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== 1'b1) begin
          fail($sformatf("stream: %s port %0d: invalidate of 0x%010x forwarded %b, expected 1", name, p, line,
                         vif.rsp_forwarded[p]));
        end
      end
    endtask

    // Register 9 at 18 and at 17 leading zeros, beaten by a closer register
    // The bases share bits 37:24 and those of registers 0, 1 and 9 share bits 37:21, so each base takes a new
    // register only with a threshold above 18. Each of the two fills then differs from register 9 in bit 19 or 20
    // alone, and from the winner in bit 10 or 11.
    task automatic case_long_prefix();
      logic [37:0] prefix;
      logic [37:0] bases [STREAM_REGS];
      logic [37:0] lines [2];
      logic [37:0] probes [2];
      logic [37:0] candidate;
      bit fresh;

      // empty the active set and choose bases that differ from the prefix below bit 24
      finish_wrap(model.stream_base[model.active_set][0]);
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0000, 6'd24));
      prefix = random_line();
      bases[9] = prefix;
      lines[0] = prefix ^ (38'h1 << 19);
      lines[1] = prefix ^ (38'h1 << 20);
      bases[0] = lines[0] ^ (38'h1 << 10);
      bases[1] = lines[1] ^ (38'h1 << 11);
      probes[0] = lines[0] ^ (38'h1 << 2);
      probes[1] = lines[1] ^ (38'h1 << 3);
      for (int r = 2; r < 9; r++) begin
        do begin
          candidate = prefix ^ {14'd0, 3'(random_range(1, 7)), 21'($urandom)};
          fresh = 1'b1;
          for (int k = 2; k < r; k++) begin
            if ((candidate ^ bases[k]) >> 14 == '0) begin
              fresh = 1'b0;
            end
          end
        end while (!fresh);
        bases[r] = candidate;
      end

      // take registers 0 to 9, then narrow registers 0 and 1 by one low bit each
      for (int r = 0; r < STREAM_REGS; r++) begin
        placed_fill(bases[r], r, 1'b1);
      end
      placed_fill(bases[0] ^ (38'h1 << 2), 0, 1'b0);
      placed_fill(bases[1] ^ (38'h1 << 3), 1, 1'b0);
      idle(6);

      // each fill joins register 0 or 1, and a line that only that join covers must pass
      for (int k = 0; k < 2; k++) begin
        if (model.stream_score(9, lines[k]) != 18 - k || model.stream_check(probes[k])) begin
          fail($sformatf("stream: long prefix case %0d set up wrong, register 9 scores %0d", k,
                         model.stream_score(9, lines[k])));
        end
        progress($sformatf("long prefix: fill 0x%010x, register 9 at %0d leading zeros, register %0d at %0d", lines[k],
                           model.stream_score(9, lines[k]), k, model.stream_score(k, lines[k])));
        placed_fill(lines[k], k, 1'b0);
        idle(6);
        probe_must_pass(probes[k], "long prefix");
      end
      drain();
    endtask

    task automatic run_stream();
        apply_reset(5, 1'b0);
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0000, 6'd12));
      wait_walk();
      in.fwd_ready = 1'b1;
      for (int k = 0; k < 16; k++) begin
        home_slots[k] = random_range(0, SLOTS - 1);
      end
      for (int r = 0; r < STREAM_REGS; r++) begin
        ever_joined[r] = '0;
      end

      // turn the filter on with one line in the history set
      progress("first wrap, one line");
      finish_wrap(random_line());
      if (!model.stream_on) begin
        fail("stream: filter not on after the first wrap");
      end

      // leading-bits affinity
      progress("leading-bits affinity, threshold 12");
      stream_phase(150, 20, 4, 1'b0);
      progress("case 2 with leading-bits affinity: a fill at offsets -6 to +6, every port");
      case_stream_offsets();

      // empty the history set with two more wraps
      progress("second and third wraps");
      finish_wrap(model.stream_base[model.active_set][0]);
      finish_wrap(random_line());

      // Hamming affinity, twice, so that every register loses every bit once
      progress("Hamming affinity, threshold 4");
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'b0000, 6'd4));
      stream_phase(300, 19, 8, 1'b1);
      progress("case 2 with Hamming affinity");
      case_stream_offsets();
      progress("fourth wrap, Hamming affinity, threshold 5");
      finish_wrap(model.stream_base[model.active_set][0]);
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b1, 4'b0000, 6'd5));
      stream_phase(150, 17, 0, 1'b0);

      // check that every register lost most of its bits in some join
      for (int r = 0; r < STREAM_REGS; r++) begin
        progress($sformatf("register %0d never joined in bits 0x%010x", r, ~ever_joined[r]));
        if ($countones(ever_joined[r]) < 30) begin
          fail($sformatf("stream: register %0d joined in only %0d bit positions", r, $countones(ever_joined[r])));
        end
      end

      // long shared prefix, leading-bits affinity at threshold 24
      progress("fifth wrap, long shared prefix at threshold 24");
      case_long_prefix();
      read_register(REG_STREAM);
      read_register(REG_STATUS);
      drain();
    endtask

    // ---------------------------------------------------------------
    // directed cases of the design review

    // R1 and C1: a fill at every offset around an invalidate of its line, all ports
    task automatic case_fill_offsets(bit use_cache);
        logic [37:0] line;
      int start;
      bit expect_pass;
      for (int offset = -6; offset <= 6; offset++) begin
        line = use_cache ? shared_line() : region_line();
        in.fwd_ready = 1'b1;

        // put the line into every port's snoop cache
        if (use_cache) begin
          for (int p = 0; p < PORTS; p++) begin
            void'(send(p, line, 4'd0, 8'(16 * p + offset + 6)));
          end
          idle(16);
        end

        // the invalidate at s, the fill at s + offset
        start = now + 7;
        while (now < start + 7) begin
          if (now == start) begin
            for (int p = 0; p < PORTS; p++) begin
              if (!send(p, line, 4'd0, 8'(16 * p + offset + 6))) begin
                fail("bench: R1 snoop not sent");
              end
            end
          end
          if (now == start + offset) begin
            if (!fill(line, random_range(0, SLOTS - 1))) begin
              fail("bench: R1 fill not sent");
            end
          end
          tick();
          if (now == start + 5) begin
            expect_pass = offset >= -3 && offset <= 4;
            if (use_cache && offset <= -4) begin
              expect_pass = 1'b1;
            end
            for (int p = 0; p < PORTS; p++) begin
              if (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== expect_pass) begin
                fail($sformatf("R1 %s port %0d fill at offset %0d: forwarded %b, expected %b",
                               use_cache ? "cache" : "range", p, offset, vif.rsp_forwarded[p], expect_pass));
              end
            end
          end
        end
        idle(12);
      end
    endtask

    // R3: filtered and passed releases of one port in one cycle
    task automatic case_double_release();
        for (int gap = -4; gap <= 8; gap++) begin
        for (int p = 0; p < PORTS; p++) begin
          in.fwd_ready = gap % 2 == 0;
          for (int k = 0; k < 14; k++) begin
            if (k == 4) begin
              void'(send(p, shared_line(), 4'd1, 8'($urandom)));
            end
            if (k == 4 + gap) begin
              void'(send(p, region_line(), 4'd0, 8'($urandom)));
            end
            if (k == 9) begin
              in.fwd_ready = 1'b1;
            end
            tick();
          end
        end
      end

      // every cycle a passed and a filtered snoop alternate
      for (int k = 0; k < 200; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(send(p, (k + p) % 2 == 0 ? shared_line() : region_line(), (k + p) % 2 == 0 ? 4'd2 : 4'd0, 8'($urandom)));
        end
        in.fwd_ready = (k / 7) % 3 != 0;
        tick();
      end
      drain();
    endtask

    // R4: one channel with only passing snoops forwards one a cycle
    task automatic case_one_channel();
        int start;
      int taken_start;
      int stalls;
      in.fwd_ready = 1'b1;
      stalls = 0;
      start = now + 40;
      taken_start = 0;
      while (now < start + 300) begin
        if (now == start) begin
          taken_start = forwards_taken;
        end
        if (!send(0, shared_line(), 4'(random_range(1, 7)), 8'($urandom)) && now >= start) begin
          stalls++;
        end
        tick();
      end
      if (stalls != 0 || forwards_taken - taken_start < 300) begin
        fail($sformatf("R4: one channel forwarded %0d in 300 cycles with %0d cycles without a credit",
                       forwards_taken - taken_start, stalls));
      end
      progress($sformatf("R4: %0d forwards in 300 cycles", forwards_taken - taken_start));
      drain();
    endtask

    // R7: back-to-back invalidates of one line, its fill, another invalidate
    task automatic case_back_to_back();
        logic [37:0] line;
      logic [37:0] other [2];
      for (int p = 0; p < PORTS; p++) begin
        line = shared_line();
        in.fwd_ready = 1'b1;
        void'(send(p, line, 4'd0, 8'($urandom)));
        tick();
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(14);
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(8);
        void'(fill(line, random_range(0, SLOTS - 1)));
        idle(6);
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(12);

        // the same line in both ways by the victim pointer
        line = shared_line();
        other[0] = {shared_line() & ~38'h7f} | {31'd0, line[6:0]};
        other[1] = {shared_line() & ~38'h7f} | {31'd0, line[6:0]};
        void'(send(p, other[0], 4'd0, 8'($urandom)));
        idle(12);
        void'(send(p, other[1], 4'd0, 8'($urandom)));
        idle(12);
        in.fwd_ready = 1'b0;
        void'(send(p, line, 4'd0, 8'($urandom)));
        tick();
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(9);
        in.fwd_ready = 1'b1;
        tick();
        in.fwd_ready = 1'b0;
        idle(6);
        in.fwd_ready = 1'b1;
        idle(10);
        for (int k = 0; k < 3; k++) begin
          void'(send(p, k == 0 ? line : other[k - 1], 4'd0, 8'($urandom)));
          tick();
        end
        idle(10);
        void'(fill(line, random_range(0, SLOTS - 1)));
        idle(6);
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(12);
      end
    endtask

    // C2: a second invalidate of a line whose first one waits in the queue
    task automatic case_queued_invalidate();
        logic [37:0] line;
      for (int p = 0; p < PORTS; p++) begin
        line = shared_line();
        in.fwd_ready = 1'b0;
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(8);
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(5);
        if (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== 1'b1) begin
          fail($sformatf("C2: second invalidate on channel %0d while the first waits was filtered", p));
        end
        idle(4);
        in.fwd_ready = 1'b1;
        idle(12);
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(12);
      end
    endtask

    // Protocol case 4: an invalidate taken after a fill of its line was presented (rule 3)
    task automatic case_forward_after_fill();
        logic [37:0] line;
      int start;
      int taken_at;
      int wait_low;
      for (int p = 0; p < PORTS; p++) begin
        line = shared_line();
        wait_low = 3 * p;
        in.fwd_ready = 1'b1;
        idle(4);

        // the fill at f, the invalidate at f+1, its forward held for a while
        void'(fill(line, random_range(0, SLOTS - 1)));
        tick();
        start = now;
        void'(send(p, line, 4'd0, 8'($urandom)));
        in.fwd_ready = wait_low == 0;
        taken_at = -1;
        while (taken_at < 0 && now < start + 40) begin
          if (now == start + 5 + wait_low) begin
            in.fwd_ready = 1'b1;
          end
          if (vif.fwd_valid === 1'b1 && vif.fwd_addr === line && in.fwd_ready) begin
            taken_at = now;
          end
          tick();
          if (now == start + 5 && (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== 1'b1)) begin
            fail($sformatf("case 4 port %0d: invalidate one cycle after its line's fill not forwarded", p));
          end
        end
        if (taken_at < 0) begin
          fail($sformatf("case 4 port %0d: forward never taken", p));
          continue;
        end

        // a second invalidate right after the insert, a third one later
        in.fwd_ready = 1'b1;
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(5);
        if (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== 1'b0) begin
          fail($sformatf("case 4 port %0d: invalidate after the insert forwarded %b, expected 0", p, vif.rsp_forwarded[p]));
        end
        idle(10);
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(5);
        if (vif.rsp_forwarded[p] !== 1'b0) begin
          fail($sformatf("case 4 port %0d: later invalidate forwarded, expected a snoop-cache hit", p));
        end

        // a new fill removes the line, so the next invalidate passes
        void'(fill(line, random_range(0, SLOTS - 1)));
        idle(8);
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(5);
        if (vif.rsp_forwarded[p] !== 1'b1) begin
          fail($sformatf("case 4 port %0d: invalidate after a refill filtered", p));
        end
        idle(10);
      end
    endtask

    // Protocol case 5: invalidates sampled in the acceptance cycle of a first one and in the cycle after
    task automatic case_insert_timing();
        logic [37:0] line;
      int start;
      int taken_at;
      for (int p = 0; p < PORTS; p++) begin
        line = shared_line();
        in.fwd_ready = 1'b1;
        void'(fill(line, random_range(0, SLOTS - 1)));
        idle(8);

        // send the second invalidate in the cycle that fwd_* takes the first
        start = now;
        void'(send(p, line, 4'd0, 8'($urandom)));
        in.fwd_ready = p % 2 == 0;
        taken_at = -1;
        while (taken_at < 0 && now < start + 40) begin
          tick();
          if (now == start + 8) begin
            in.fwd_ready = 1'b1;
          end
          if (vif.fwd_valid === 1'b1 && vif.fwd_addr === line && in.fwd_ready) begin
            taken_at = now;
          end
        end
        if (taken_at < 0) begin
          fail($sformatf("case 5 port %0d: forward never taken", p));
          continue;
        end
        void'(send(p, line, 4'd0, 8'($urandom)));
        tick();
        void'(send(p, line, 4'd0, 8'($urandom)));
        idle(4);
        if (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== 1'b1) begin
          fail($sformatf("case 5 port %0d: invalidate sampled in the acceptance cycle forwarded %b, expected 1",
                         p, vif.rsp_forwarded[p]));
        end
        tick();
        if (vif.rsp_valid[p] !== 1'b1 || vif.rsp_forwarded[p] !== 1'b0) begin
          fail($sformatf("case 5 port %0d: invalidate sampled one cycle after acceptance forwarded %b, expected 0",
                         p, vif.rsp_forwarded[p]));
        end
        idle(16);
      end
    endtask

    task automatic run_directed();
        apply_reset(5, 1'b0);
      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
      wait_walk();
      progress("R1 and C1: fill offsets -6 to +6 around a range-filtered invalidate, every port");
      case_fill_offsets(1'b0);
      progress("R1 and C1: fill offsets -6 to +6 around a snoop-cache hit, every port");
      case_fill_offsets(1'b1);
      progress("R3: two credit releases of one port in one cycle");
      case_double_release();
      progress("R4: one channel of passing snoops");
      case_one_channel();
      progress("R7: back-to-back invalidates, fill, invalidate");
      case_back_to_back();
      progress("C2: invalidate behind a queued invalidate of its line");
      case_queued_invalidate();
      progress("protocol case 4: invalidate taken after a fill of its line was presented");
      case_forward_after_fill();
      progress("protocol case 5: invalidates in the acceptance cycle and the cycle after");
      case_insert_timing();
      drain();
      progress($sformatf("%0d must-pass saves, %0d snoop-cache filters, %0d inserts written, %0d dropped",
                         must_pass_saves, cache_filtered, model.inserts_written, model.inserts_dropped));
    endtask

    task automatic run();
      int fault_mask;
      real period;

      // options
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      seed = 1;
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      fault_mask = 0;
      void'($value$plusargs("fault_macros=%h", fault_mask));
      expected_fail = 8'(fault_mask);
      model = new();
      model.fault_macros = expected_fail;
      void'($value$plusargs("stream_on_stage=%d", model.stream_on_stage));
      model.removal_always_writes = $test$plusargs("removal_always_writes");

      // start with reset low
      errors = 0;
      now = 1;
      max_cycles = 40000;
      last_fill = -10;
      quiet_until = -10;
      checking = 1'b0;
      in = '0;
      in.rst_n = 1'b0;
      in.fwd_ready = 1'b1;
      clear_inputs();
      shadow_clear();
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = CREDITS;
      end
      period = 1.0;
      void'($value$plusargs("period_ns=%f", period));
      $display("orpine_sf_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period);

      case (test_name)
        "workload": run_workload();
        "random": run_random();
        "reset": run_reset();
        "bist": run_bist();
        "bist_fault": run_bist_fault();
        "config": run_config();
        "wrap": run_wrap();
        "stream": run_stream();
        "directed": run_directed();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // results
      if (responses > 0) begin
        $display("FIGURE response_latency %0d", max_latency);
      end
      $display("%0d cycles, %0d snoops, %0d responses, %0d forwards, %0d fills, %0d filtered, %0d errors",
               now, snoops_sent, responses, forwards_taken, fills_sent, filtered_count, errors);
      $display("most forwards taken past a waiting channel: %0d", max_passed_over);
      if (!checking) begin
        fail("reset never acted, nothing was checked");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    function new(virtual sf_pins_if pins_if);
      vif = pins_if;
    endfunction

  endclass

  // ---------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  sf_bench bench;

  initial begin
    bench = new(port);
    bench.run();
  end

endmodule
