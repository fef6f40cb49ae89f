diff -ruN a/rtl/orpine_sf.v b/rtl/orpine_sf.v
--- a/rtl/orpine_sf.v
+++ b/rtl/orpine_sf.v
@@ -120,6 +120,8 @@
 
   wire         filter_en;
   wire         affinity_hamming;
+  wire         stream_off;
+  wire         cache_off;
   wire [3:0]   range_en;
   wire [5:0]   threshold;
   wire [151:0] range_base;
@@ -227,6 +229,8 @@
         .f4_addr           (f4_addr),
         .filter_en         (filter_en),
         .stream_on         (stream_on),
+        .stream_off        (stream_off),
+        .cache_off         (cache_off),
         .range_hit_s2      (range_hit_s2[port]),
         .stream_match_s3   (stream_match_s3[port]),
         .cache_hit_s4      (cache_hit_s4[port]),
@@ -375,6 +379,8 @@
     .cfg_data         (cfg_data),
     .filter_en        (filter_en),
     .affinity_hamming (affinity_hamming),
+    .stream_off       (stream_off),
+    .cache_off        (cache_off),
     .range_en         (range_en),
     .threshold        (threshold),
     .range_base       (range_base),
diff -ruN a/rtl/sf_cfg.v b/rtl/sf_cfg.v
--- a/rtl/sf_cfg.v
+++ b/rtl/sf_cfg.v
@@ -22,6 +22,8 @@
     output reg  [31:0]     cfg_data,
     output reg             filter_en,
     output reg             affinity_hamming,
+    output reg             stream_off,
+    output reg             cache_off,
     output reg  [3:0]      range_en,
     output reg  [5:0]      threshold,
     output wire [4*38-1:0] range_base,
@@ -63,11 +65,15 @@
         if (rst) begin
             filter_en <= 1'b0;
             affinity_hamming <= 1'b0;
+            stream_off <= 1'b0;
+            cache_off <= 1'b0;
             range_en <= 4'd0;
             threshold <= 6'd32;
         end else begin
             filter_en <= req_data[0];
             affinity_hamming <= req_data[1];
+            stream_off <= req_data[2];
+            cache_off <= req_data[3];
             range_en <= req_data[7:4];
             threshold <= req_data[13:8];
         end
@@ -174,7 +180,7 @@
 
     always @(*) begin
         case (req_index)
-            INDEX_CTRL: read_value = {18'd0, threshold, range_en, 2'd0, affinity_hamming, filter_en};
+            INDEX_CTRL: read_value = {18'd0, threshold, range_en, cache_off, stream_off, affinity_hamming, filter_en};
             INDEX_STATUS: read_value = {16'd0, bist_fail, error, stream_on, init_busy, bist_done, bist_busy};
             INDEX_STREAM: read_value = {20'd0, tracker_count, 1'b0, active_set};
             6'h10: read_value = base_low[0*32 +: 32];
diff -ruN a/rtl/sf_port_filter.v b/rtl/sf_port_filter.v
--- a/rtl/sf_port_filter.v
+++ b/rtl/sf_port_filter.v
@@ -25,6 +25,8 @@
 
   input  wire        filter_en,
   input  wire        stream_on,
+  input  wire        stream_off,
+  input  wire        cache_off,
   input  wire        range_hit_s2,
   input  wire        stream_match_s3,
   input  wire        cache_hit_s4,
@@ -135,7 +137,7 @@
     s3_rid <= s2_rid;
     s3_must_pass <= s2_must_pass | s2_fill_match;
     s3_range_hit <= range_hit_s2;
-    s3_stream_on <= stream_on;
+    s3_stream_on <= stream_on & ~stream_off;
   end
 
   assign s3_tag = s3_addr[37:7];
@@ -174,7 +176,8 @@
   assign s4_pin_match = fill_valid & (s4_addr == fill_addr);
 
   // decide
-  assign s4_filtered = filter_en & s4_eligible & (s4_absent | cache_hit_s4) & ~s4_fill_match & ~s4_pin_match;
+  // cache_off gates only the decision, so the hit that travels with the queue record still drops the insert.
+  assign s4_filtered = filter_en & s4_eligible & (s4_absent | (cache_hit_s4 & ~cache_off)) & ~s4_fill_match & ~s4_pin_match;
 
   // register the response
   always @(posedge clk) begin
diff -ruN a/tb/orpine_sf_tb.sv b/tb/orpine_sf_tb.sv
--- a/tb/orpine_sf_tb.sv
+++ b/tb/orpine_sf_tb.sv
@@ -156,6 +156,19 @@
     int probes_sent;
     int missed_goals [4];
 
+    // defeature test lines and the outcomes it expects
+    localparam int RESERVED_ROWS = 16;
+    int reserved_rows;
+    logic [37:0] cache_lines [3];
+    logic [37:0] double_lines [3];
+    logic [37:0] held_lines [2];
+    logic [37:0] kept_lines [$];
+    int expect_port [$];
+    int expect_due [$];
+    bit expect_forwarded [$];
+    string expect_name [$];
+    int outcomes_checked;
+
     // ---------------------------------------------------------------
     // reporting
 
@@ -420,7 +433,7 @@
           if (request.range_hit) begin
             range_filtered++;
           end
-          else if (request.cache_hit) begin
+          else if (model.cache_proof(request)) begin
             cache_filtered++;
           end
           else begin
@@ -428,7 +441,7 @@
           end
         end
         if (request.kind == KIND_SNOOP && request.must_pass && request.opcode == 4'd0 &&
-            (request.range_hit || request.cache_hit || (request.stream_on && !request.stream_match))) begin
+            (request.range_hit || model.cache_proof(request) || model.stream_proof(request))) begin
           must_pass_saves++;
         end
       end
@@ -486,6 +499,10 @@
 
     task automatic check_outputs();
         sf_request request;
+      int port_index;
+      int due;
+      bit forwarded;
+      string name;
 
       // all low in reset
       if (model.exp_low) begin
@@ -534,6 +551,19 @@
         end
       end
 
+      // outcomes that a directed case expects
+      while (expect_due.size() > 0 && expect_due[0] <= now) begin
+        port_index = expect_port.pop_front();
+        due = expect_due.pop_front();
+        forwarded = expect_forwarded.pop_front();
+        name = expect_name.pop_front();
+        outcomes_checked++;
+        if (due != now || vif.rsp_valid[port_index] !== 1'b1 || vif.rsp_forwarded[port_index] !== forwarded) begin
+          fail($sformatf("%s, channel %0d: rsp_valid %b forwarded %b in cycle %0d, expected forwarded %b in cycle %0d",
+                         name, port_index, vif.rsp_valid[port_index], vif.rsp_forwarded[port_index], now, forwarded, due));
+        end
+      end
+
       // configuration answers
       if (vif.cfg_valid !== model.exp_cfg_valid) begin
         fail($sformatf("cfg_valid is %b, expected %b", vif.cfg_valid, model.exp_cfg_valid));
@@ -644,6 +674,11 @@
         return {18'd0, threshold, ranges, 2'b00, hamming, enable};
     endfunction
 
+    // Return CTRL at threshold 32 with range 0 and the defeature bits
+    function logic [31:0] defeature_ctrl(bit enable, bit stream_off, bit cache_off, bit range);
+        return ctrl_value(enable, 1'b0, {3'b000, range}, 6'd32) | {28'd0, cache_off, stream_off, 2'b00};
+    endfunction
+
     // Let everything leave and check that every credit is back
     task automatic drain();
         int stable;
@@ -2355,6 +2390,568 @@
                          must_pass_saves, cache_filtered, model.inserts_written, model.inserts_dropped));
     endtask
 
+    // ---------------------------------------------------------------
+    // defeature bits: each proof switched off alone
+
+    // Return a line that no stream register, snoop cache or L1 slot holds, outside the reserved rows
+    function logic [37:0] fresh_line(bit region);
+      logic [37:0] line;
+      int attempts;
+      attempts = 0;
+      do begin
+        line = region ? region_line() : shared_line();
+        attempts++;
+      end while ((int'(line[6:0]) < RESERVED_ROWS || model.stream_check(line) || cached(line) || line_slot.exists(line)) &&
+                 attempts < 1000);
+      if (attempts >= 1000) begin
+        fail("bench: no line outside the stream registers");
+      end
+      return line;
+    endfunction
+
+    // Return a fresh line in a snoop cache row of its own
+    function logic [37:0] reserved_line();
+      logic [37:0] line;
+      if (reserved_rows >= RESERVED_ROWS) begin
+        fail("bench: out of reserved rows");
+      end
+      do begin
+        line = shared_line();
+        line[6:0] = 7'(reserved_rows);
+      end while (model.stream_check(line) || cached(line) || line_slot.exists(line));
+      reserved_rows++;
+      return line;
+    endfunction
+
+    // Return a random L1 slot that holds no line
+    function int spare_slot();
+      int slot;
+      do begin
+        slot = random_range(0, SLOTS - 1);
+      end while (slot_valid[slot]);
+      return slot;
+    endfunction
+
+    // Send an invalidate and expect its outcome in cycle s+5
+    function void probe(int port, logic [37:0] line, bit forwarded, string name);
+      if (!send(port, line, 4'd0, 8'($urandom))) begin
+        fail($sformatf("bench: %s, invalidate on channel %0d not sent", name, port));
+        return;
+      end
+      expect_port.push_back(port);
+      expect_due.push_back(now + 5);
+      expect_forwarded.push_back(forwarded);
+      expect_name.push_back(name);
+    endfunction
+
+    // Send an invalidate of one line on every channel in one cycle
+    task automatic probe_all(logic [37:0] line, bit forwarded, string name);
+      while (!(can_send(0) && can_send(1) && can_send(2) && can_send(3))) begin
+        tick();
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        probe(p, line, forwarded, name);
+      end
+      tick();
+    endtask
+
+    // Present a fill of a line into an empty L1 slot
+    task automatic fill_line(logic [37:0] line);
+      while (!fill(line, spare_slot())) begin
+        tick();
+      end
+      tick();
+    endtask
+
+    // Return 1 when a slot holds a line that a case needs in the L1
+    function bit slot_kept(int slot);
+      if (!slot_valid[slot]) begin
+        return 1'b0;
+      end
+      foreach (kept_lines[k]) begin
+        if (slot_line[slot] == kept_lines[k]) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // Fill every slot the tracker lacks with one line until the sets swap, with fresh invalidates on channels 1 to 3
+    task automatic fill_to_swap(logic [37:0] filler, int traffic, bit pass_expected);
+      int swaps_before;
+      int slot;
+      swaps_before = model.swaps;
+      slot = 0;
+      while (model.swaps == swaps_before) begin
+        while (slot < SLOTS && (model.tracker[slot] || slot_kept(slot))) begin
+          slot++;
+        end
+        if (slot >= SLOTS) begin
+          slot = 0;
+        end
+        else if (fill_allowed()) begin
+          void'(fill(filler, slot));
+          slot++;
+        end
+        for (int p = 1; p < PORTS; p++) begin
+          if (chance(traffic) && can_send(p)) begin
+            if (pass_expected) begin
+              probe(p, fresh_line(1'b0), 1'b1, "fresh line during the wrap, stream_off 1");
+            end
+            else begin
+              void'(send(p, fresh_line(1'b0), 4'd0, 8'($urandom)));
+            end
+          end
+        end
+        tick();
+        if (now % 500 == 0) begin
+          progress($sformatf("tracker count %0d", model.tracker_count));
+        end
+        if (now > max_cycles - 100) begin
+          fail("defeature: the stream sets did not swap");
+          break;
+        end
+      end
+    endtask
+
+    // Refill the held lines, so that the L1 holds them again and no snoop cache does
+    task automatic refill_held();
+      foreach (held_lines[k]) begin
+        fill_line(held_lines[k]);
+      end
+      idle(6);
+    endtask
+
+    // Every proof alone and together, with the range filter on and off, and filter_en at 0
+    task automatic defeature_matrix();
+      bit enable;
+      bit stream_off;
+      bit cache_off;
+      bit stream_proof;
+      bit cache_proof;
+      string setting;
+      for (int range = 0; range < 2; range++) begin
+        for (int k = 0; k < 5; k++) begin
+          enable = k < 4;
+          stream_off = k[0] || k == 4;
+          cache_off = k[1] || k == 4;
+          write_register(REG_CTRL, defeature_ctrl(enable, stream_off, cache_off, 1'(range)));
+          read_register(REG_CTRL);
+          tick();
+          setting = $sformatf("filter_en %0d range %0d stream_off %0d cache_off %0d", enable, range, stream_off, cache_off);
+          progress(setting);
+
+          // one kind of line a cycle on every channel
+          stream_proof = enable && !stream_off;
+          cache_proof = enable && !cache_off;
+          probe_all(fresh_line(1'b1), !(enable && range == 1) && !stream_proof, {"range line, ", setting});
+          probe_all(fresh_line(1'b0), !stream_proof, {"line outside the stream registers, ", setting});
+          probe_all(cache_lines[k % 3], !cache_proof, {"line in the snoop caches, ", setting});
+          probe_all(double_lines[k % 3], !stream_proof && !cache_proof, {"line in the caches, outside the stream registers, ", setting});
+          probe_all(held_lines[k % 2], 1'b1, {"line the L1 holds, ", setting});
+          drain();
+          refill_held();
+        end
+      end
+    endtask
+
+    // A CTRL write in cycle w with invalidates on every channel from w-3 to w+6
+    task automatic defeature_boundary(bit old_stream, bit old_cache, bit new_stream, bit new_cache, bit read_after);
+      int w;
+      int offset;
+      bit stream_proof;
+      bit cache_proof;
+      string name;
+      write_register(REG_CTRL, defeature_ctrl(1'b1, old_stream, old_cache, 1'b0));
+      drain();
+      progress($sformatf("CTRL write in mid-traffic, stream_off %0d to %0d, cache_off %0d to %0d", old_stream, new_stream,
+                         old_cache, new_cache));
+      w = now + 3;
+      while (now <= w + 6) begin
+        offset = now - w;
+        if (offset == 0) begin
+          if (!cfg_write(REG_CTRL, defeature_ctrl(1'b1, new_stream, new_cache, 1'b0))) begin
+            fail("bench: CTRL write not sent");
+          end
+        end
+        if (offset == 1 && read_after) begin
+          void'(cfg_read(REG_CTRL));
+        end
+
+        // stream_off is read in s+2 and cache_off in s+4, and the new value holds from w+5
+        stream_proof = !(offset >= 3 ? new_stream : old_stream);
+        cache_proof = !(offset >= 1 ? new_cache : old_cache);
+        name = $sformatf("stream_off %0d to %0d, cache_off %0d to %0d, sampled at w%s%0d", old_stream, new_stream, old_cache,
+                         new_cache, offset < 0 ? "" : "+", offset);
+        for (int p = 0; p < PORTS; p++) begin
+          if (in.snp_valid[p]) begin
+            continue;
+          end
+          case ((p + offset + 3) % 3)
+            0: probe(p, fresh_line(1'b0), !stream_proof, {"line outside the stream registers, ", name});
+            1: probe(p, cache_lines[p % 3], !cache_proof, {"line in the snoop caches, ", name});
+            default: probe(p, double_lines[p % 3], !stream_proof && !cache_proof,
+                           {"line in the caches, outside the stream registers, ", name});
+          endcase
+        end
+        tick();
+      end
+      if (!read_after) begin
+        read_register(REG_CTRL);
+      end
+      drain();
+    endtask
+
+    // A line in the snoop caches, refilled and invalidated again while cache_off is 1
+    task automatic defeature_cache_refill();
+      logic [37:0] line;
+      int f;
+      line = reserved_line();
+      fill_line(line);
+      idle(6);
+      probe_all(line, 1'b1, "refill case, line the L1 holds");
+      drain();
+      probe_all(line, 1'b0, "refill case, line inserted");
+      drain();
+
+      // refill with cache_off at 1, cleared in the next cycle, invalidates from f+4 on
+      progress("refill while cache_off is 1, cleared at f+1, invalidates at f+4 to f+6");
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b1, 1'b0));
+      idle(2);
+      while (!fill(line, spare_slot())) begin
+        tick();
+      end
+      f = now;
+      tick();
+      if (!cfg_write(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b0))) begin
+        fail("bench: CTRL write not sent");
+      end
+      tick();
+      tick();
+      tick();
+      for (int k = 0; k < 3; k++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          probe(p, line, 1'b1, $sformatf("line refilled while cache_off was 1, invalidate at f+%0d", now - f));
+        end
+        tick();
+      end
+      drain();
+
+      // invalidated again while cache_off is 1, then refilled
+      progress("refill, invalidate and refill again while cache_off is 1");
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b1, 1'b0));
+      idle(2);
+      fill_line(line);
+      idle(6);
+      probe_all(line, 1'b1, "line refilled while cache_off is 1");
+      drain();
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b0));
+      probe_all(line, 1'b0, "line inserted while cache_off was 1");
+      drain();
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b1, 1'b0));
+      idle(2);
+      fill_line(line);
+      idle(6);
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b0));
+      probe_all(line, 1'b1, "line refilled while cache_off was 1, after it is cleared");
+      drain();
+    endtask
+
+    // An invalidate that passes only on cache_off keeps its lookup hit, so its insert is dropped
+    // The row is full and the victim pointer names the other line's way, so a wrong insert would evict that line.
+    task automatic defeature_lookup_hit();
+      logic [37:0] lines [3];
+      lines[0] = reserved_line();
+      for (int k = 1; k < 3; k++) begin
+        lines[k] = lines[0];
+        lines[k][37:7] = 31'($urandom);
+        if (lines[k][37:32] == RANGE_REGION) begin
+          lines[k][37] = !lines[k][37];
+        end
+      end
+
+      // fill the row, way 0 then way 1, which leaves the victim pointer at way 0
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b0, 1'b0));
+      idle(2);
+      probe_all(lines[0], 1'b1, "lookup hit case, line for way 0");
+      drain();
+      probe_all(lines[1], 1'b1, "lookup hit case, line for way 1");
+      drain();
+
+      // pass the way 1 line on cache_off, then both lines must still be there
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b1, 1'b0));
+      idle(2);
+      probe_all(lines[1], 1'b1, "lookup hit case, invalidate passed by cache_off");
+      drain();
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b0, 1'b0));
+      probe_all(lines[0], 1'b0, "lookup hit case, way 0 line kept after the insert was dropped");
+      probe_all(lines[1], 1'b0, "lookup hit case, way 1 line kept");
+      drain();
+
+      // a third line takes the victim way
+      probe_all(lines[2], 1'b1, "lookup hit case, third line of the row");
+      drain();
+      for (int k = 0; k < 3; k++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          while (!can_send(p)) begin
+            tick();
+          end
+          void'(send(p, lines[k], 4'd0, 8'($urandom)));
+        end
+        tick();
+      end
+      drain();
+    endtask
+
+    // A full wrap while stream_off is 1, cleared right after the swap
+    task automatic defeature_stream_wrap();
+      logic [37:0] filler;
+      logic [37:0] refilled;
+      logic [37:0] line;
+      bit active_before;
+      int w;
+      int offset;
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b0, 1'b0));
+      idle(2);
+      active_before = model.active_set;
+
+      // lines the L1 keeps across the wrap, one of them invalidated and refilled on the way
+      kept_lines.delete();
+      foreach (held_lines[k]) begin
+        kept_lines.push_back(held_lines[k]);
+      end
+      for (int k = 0; k < 2; k++) begin
+        line = fresh_line(1'b0);
+        kept_lines.push_back(line);
+        fill_line(line);
+      end
+      refilled = fresh_line(1'b0);
+      for (int k = 0; k < 2; k++) begin
+        fill_line(refilled);
+        idle(6);
+        probe_all(refilled, 1'b1, "wrap case, line the L1 holds, stream_off 1");
+        drain();
+      end
+      fill_line(refilled);
+      kept_lines.push_back(refilled);
+      filler = fresh_line(1'b0);
+      kept_lines.push_back(filler);
+      progress("full wrap with stream_off at 1");
+      fill_to_swap(filler, 30, 1'b1);
+      if (model.active_set == active_before) begin
+        fail("defeature: the active set did not change");
+      end
+
+      // clear stream_off right after the swap, with a fill into the new active set and fresh invalidates in flight
+      w = now;
+      line = fresh_line(1'b0);
+      if (!fill(line, spare_slot()) || !cfg_write(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b0))) begin
+        fail("bench: CTRL write or fill not sent");
+      end
+      kept_lines.push_back(line);
+      progress("stream_off cleared right after the swap");
+      while (now <= w + 6) begin
+        offset = now - w;
+        for (int p = 1; p < PORTS; p++) begin
+          probe(p, fresh_line(1'b0), offset < 3, $sformatf("fresh line after the swap, stream_off cleared at w, w+%0d", offset));
+        end
+        tick();
+      end
+      drain();
+      read_register(REG_STREAM);
+      read_register(REG_CTRL);
+
+      // lines filled before, during and right after the wrap must pass
+      foreach (kept_lines[k]) begin
+        probe_all(kept_lines[k], 1'b1, kept_lines[k] == refilled ?
+                  "line invalidated and refilled with stream_off at 1, stream_off cleared" :
+                  "line the L1 holds across the wrap, stream_off cleared");
+      end
+      drain();
+      kept_lines.delete();
+    endtask
+
+    // BIST with both bits at 1, the caches emptied by it
+    task automatic defeature_bist();
+      logic [37:0] lines [3];
+      int waited;
+      foreach (lines[k]) begin
+        lines[k] = reserved_line();
+        fill_line(lines[k]);
+      end
+      idle(6);
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b1, 1'b1));
+      idle(2);
+      foreach (lines[k]) begin
+        probe_all(lines[k], 1'b1, "BIST case, line the L1 holds, both bits at 1");
+      end
+      drain();
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b1));
+      foreach (lines[k]) begin
+        probe_all(lines[k], 1'b0, "BIST case, line inserted while both bits were 1");
+      end
+      drain();
+
+      // BIST and its walk with both bits at 1, STATUS read every cycle, range lines on channels 1 to 3
+      progress("BIST with both bits at 1");
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b1, 1'b1));
+      write_register(REG_BIST, 32'h1);
+      waited = 0;
+      while ((waited < 6 || model.bist_running || model.walk_busy) && waited < 2400) begin
+        void'(cfg_read(REG_STATUS));
+        for (int p = 1; p < PORTS; p++) begin
+          if (chance(50) && can_send(p)) begin
+            probe(p, fresh_line(1'b1), 1'b0, "range line during BIST, both bits at 1");
+          end
+        end
+        tick();
+        waited++;
+      end
+      if (waited >= 2400) begin
+        fail("BIST did not end");
+      end
+      drain();
+      read_register(REG_STATUS);
+      progress($sformatf("BIST took %0d cycles busy", model.bist_length));
+
+      // the caches are empty after BIST
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b1));
+      foreach (lines[k]) begin
+        probe_all(lines[k], 1'b1, "BIST case, line the caches lost in BIST");
+      end
+      drain();
+    endtask
+
+    // Reset in mid-traffic with both bits at 1, and the init walk with both bits at 1
+    task automatic defeature_reset();
+      logic [37:0] lines [2];
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b1, 1'b1));
+      read_register(REG_CTRL);
+      progress("reset in mid-traffic with both bits at 1");
+      for (int k = 0; k < 40 && (k < 10 || in_reset_now()); k++) begin
+        if (k == 3) begin
+          in.rst_n = 1'b0;
+        end
+        if (k == 9) begin
+          in.rst_n = 1'b1;
+        end
+        for (int p = 0; p < PORTS; p++) begin
+          if (in_reset_now()) begin
+            in.snp_valid[p] = 1'b1;
+            in.snp_addr[p] = k % 2 == 0 ? shared_line() : region_line();
+            in.snp_opcode[p] = 4'(k % 10);
+            in.snp_rid[p] = 8'($urandom);
+          end
+          else begin
+            void'(send(p, k % 2 == 0 ? shared_line() : region_line(), 4'd0, 8'($urandom)));
+          end
+        end
+        if (!in_reset_now() && k % 2 == 0) begin
+          void'(fill(shared_line(), random_range(0, SLOTS - 1)));
+        end
+        tick();
+      end
+
+      // cycle R: CTRL read on channel 0, invalidates on the others, and a fill
+      progress("cycle R: CTRL read, invalidates and a fill");
+      void'(cfg_read(REG_CTRL));
+      for (int p = 1; p < PORTS; p++) begin
+        probe(p, region_line(), 1'b1, "invalidate in cycle R, filter_en 0 after reset");
+      end
+      void'(fill(shared_line(), 9));
+      tick();
+
+      // both bits at 1 during the init walk
+      progress("init walk with both bits at 1");
+
+      // reset emptied every row, so the reserved rows are free again
+      reserved_rows = 0;
+      if (!model.walk_busy) begin
+        fail("bench: the walk ended before CTRL was written");
+      end
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b1, 1'b0));
+      read_register(REG_CTRL);
+      wait_walk();
+      foreach (lines[k]) begin
+        lines[k] = reserved_line();
+        probe_all(lines[k], 1'b1, "line after the walk, both bits at 1");
+      end
+      drain();
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b0));
+      foreach (lines[k]) begin
+        probe_all(lines[k], 1'b0, "line inserted after the walk while both bits were 1");
+      end
+      probe_all(fresh_line(1'b0), 1'b1, "fresh line, stream filter off after reset");
+      drain();
+      read_register(REG_CTRL);
+    endtask
+
+    task automatic run_defeature();
+      apply_reset(5, 1'b0);
+      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b0, 1'b0, 1'b1));
+      wait_walk();
+      in.fwd_ready = 1'b1;
+      reserved_rows = 0;
+
+      // turn the stream filter on
+      progress("first wrap turns the stream filter on");
+      kept_lines.delete();
+      fill_to_swap(fresh_line(1'b0), 20, 1'b0);
+      idle(6);
+      if (!model.stream_on) begin
+        fail("defeature: stream filter not on after the first wrap");
+      end
+
+      // lines that the L1 holds, lines in the caches only, and lines in the caches outside the stream registers
+      progress("lines for each proof");
+      foreach (held_lines[k]) begin
+        held_lines[k] = fresh_line(1'b0);
+        fill_line(held_lines[k]);
+      end
+      foreach (cache_lines[k]) begin
+        cache_lines[k] = reserved_line();
+        fill_line(cache_lines[k]);
+      end
+      idle(6);
+      foreach (cache_lines[k]) begin
+        probe_all(cache_lines[k], 1'b1, "line the L1 holds before its invalidate");
+      end
+      write_register(REG_CTRL, defeature_ctrl(1'b1, 1'b1, 1'b0, 1'b1));
+      idle(2);
+      foreach (double_lines[k]) begin
+        double_lines[k] = reserved_line();
+        probe_all(double_lines[k], 1'b1, "line outside the stream registers, stream_off 1");
+      end
+      drain();
+
+      progress("each proof switched off alone and together");
+      defeature_matrix();
+
+      // the exact cycle of each change, both ways, and both bits in one write
+      defeature_boundary(1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
+      defeature_boundary(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+      defeature_boundary(1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
+      defeature_boundary(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
+      defeature_boundary(1'b0, 1'b0, 1'b1, 1'b1, 1'b1);
+      defeature_boundary(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
+      defeature_boundary(1'b1, 1'b0, 1'b0, 1'b1, 1'b1);
+      defeature_boundary(1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+
+      progress("line refilled while cache_off is 1");
+      defeature_cache_refill();
+      progress("invalidate passed by cache_off, its insert dropped");
+      defeature_lookup_hit();
+      progress("stream_off across a swap of the stream sets");
+      defeature_stream_wrap();
+      defeature_bist();
+      defeature_reset();
+      drain();
+      progress($sformatf("%0d outcomes checked, %0d filtered (range %0d, cache %0d, stream %0d), %0d inserts written",
+                         outcomes_checked, filtered_count, range_filtered, cache_filtered, stream_filtered,
+                         model.inserts_written));
+    endtask
+
     task automatic run();
       int fault_mask;
       real period;
@@ -2373,6 +2970,8 @@
       model = new();
       model.fault_macros = expected_fail;
       void'($value$plusargs("stream_on_stage=%d", model.stream_on_stage));
+      void'($value$plusargs("stream_off_stage=%d", model.stream_off_stage));
+      void'($value$plusargs("cache_off_stage=%d", model.cache_off_stage));
       model.removal_always_writes = $test$plusargs("removal_always_writes");
 
       // start with reset low
@@ -2404,6 +3003,7 @@
         "wrap": run_wrap();
         "stream": run_stream();
         "directed": run_directed();
+        "defeature": run_defeature();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -52,6 +52,8 @@
     bit lookup_unknown;
     bit stream_match;
     bit stream_on;
+    bit stream_off;
+    bit cache_off;
     bit must_pass;
     bit filtered;
     bit decided;
@@ -80,6 +82,8 @@
     // options
     bit [7:0] fault_macros;
     int stream_on_stage = 2;
+    int stream_off_stage = 2;
+    int cache_off_stage = 4;
     bit removal_always_writes = 1'b0;
 
     // time
@@ -115,6 +119,8 @@
     // configuration registers
     bit filter_en;
     bit hamming;
+    bit stream_off;
+    bit cache_off;
     bit [3:0] range_en;
     bit [5:0] threshold;
     logic [37:0] range_base [4];
@@ -195,6 +201,8 @@
     function void clear_state();
       filter_en = 1'b0;
       hamming = 1'b0;
+      stream_off = 1'b0;
+      cache_off = 1'b0;
       range_en = 4'h0;
       threshold = 6'd32;
       for (int r = 0; r < 4; r++) begin
@@ -279,6 +287,16 @@
       return 1'b0;
     endfunction
 
+    // Return 1 when the stream registers prove a snoop's line absent
+    function bit stream_proof(sf_request request);
+      return request.stream_on && !request.stream_off && !request.stream_match;
+    endfunction
+
+    // Return 1 when the snoop cache proves a snoop's line absent
+    function bit cache_proof(sf_request request);
+      return request.cache_hit && !request.cache_off;
+    endfunction
+
     // Return the row as a macro copy reads it
     function logic [63:0] read_row(int port, int copy, int index);
       logic [63:0] value;
@@ -354,6 +372,8 @@
       if (index == REG_CTRL) begin
         value[0] = filter_en;
         value[1] = hamming;
+        value[2] = stream_off;
+        value[3] = cache_off;
         value[7:4] = range_en;
         value[13:8] = threshold;
       end
@@ -383,6 +403,8 @@
       if (index == REG_CTRL) begin
         filter_en = data[0];
         hamming = data[1];
+        stream_off = data[2];
+        cache_off = data[3];
         range_en = data[7:4];
         threshold = data[13:8];
       end
@@ -679,6 +701,19 @@
       exp_cfg_status = 1'b0;
 
       for (int p = 0; p < PORTS; p++) begin
+        // defeature bits, each in its own stage
+        for (int k = 1; k < 5; k++) begin
+          request = stage[p][k];
+          if (request != null && request.kind == KIND_SNOOP) begin
+            if (k == stream_off_stage) begin
+              request.stream_off = stream_off;
+            end
+            if (k == cache_off_stage) begin
+              request.cache_off = cache_off;
+            end
+          end
+        end
+
         // S1: range compare and snoop-copy lookup
         request = stage[p][1];
         if (request != null && request.kind == KIND_SNOOP) begin
@@ -722,7 +757,7 @@
               request.must_pass = 1'b1;
             end
             request.filtered = request.opcode == 4'd0 && filter_en && !request.must_pass &&
-                               (request.range_hit || (request.stream_on && !request.stream_match) || request.cache_hit);
+                               (request.range_hit || stream_proof(request) || cache_proof(request));
             exp_rsp_valid[p] = 1'b1;
             exp_rsp_rid[p] = request.rid;
             exp_rsp_forwarded[p] = !request.filtered;
