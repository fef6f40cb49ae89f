diff -ruN a/rtl/orpine_sf.v b/rtl/orpine_sf.v
--- a/rtl/orpine_sf.v
+++ b/rtl/orpine_sf.v
@@ -119,6 +119,8 @@
   wire [37:0]  f4_addr;
 
   wire         filter_en;
+  wire         filter_en_ports;
+  wire         fill_overrun;
   wire         affinity_hamming;
   wire         stream_off;
   wire         cache_off;
@@ -227,7 +229,7 @@
         .f3_addr           (f3_addr),
         .f4_valid          (f4_valid),
         .f4_addr           (f4_addr),
-        .filter_en         (filter_en),
+        .filter_en         (filter_en_ports),
         .stream_on         (stream_on),
         .stream_off        (stream_off),
         .cache_off         (cache_off),
@@ -312,9 +314,14 @@
     .f3_valid   (f3_valid),
     .f3_addr    (f3_addr),
     .f4_valid   (f4_valid),
-    .f4_addr    (f4_addr)
+    .f4_addr    (f4_addr),
+    .fill_overrun (fill_overrun)
   );
 
+  // After a fill overrun the stream registers and the wrap tracker may have lost a line, so every port passes every
+  // snoop until the next reset. CTRL.filter_en itself keeps its written value.
+  assign filter_en_ports = filter_en & ~fill_overrun;
+
   // range filter
   sf_range u_range (
     .clk           (clk),
@@ -374,6 +381,7 @@
     .stream_on        (stream_on),
     .active_set       (active_set),
     .tracker_count    (tracker_count),
+    .fill_overrun     (fill_overrun),
     .cfg_valid        (cfg_valid),
     .cfg_rid          (cfg_rid),
     .cfg_data         (cfg_data),
diff -ruN a/rtl/sf_cfg.v b/rtl/sf_cfg.v
--- a/rtl/sf_cfg.v
+++ b/rtl/sf_cfg.v
@@ -17,6 +17,7 @@
     input  wire            stream_on,
     input  wire            active_set,
     input  wire [9:0]      tracker_count,
+    input  wire            fill_overrun,
     output reg             cfg_valid,
     output reg  [7:0]      cfg_rid,
     output reg  [31:0]     cfg_data,
@@ -181,7 +182,7 @@
     always @(*) begin
         case (req_index)
             INDEX_CTRL: read_value = {18'd0, threshold, range_en, cache_off, stream_off, affinity_hamming, filter_en};
-            INDEX_STATUS: read_value = {16'd0, bist_fail, error, stream_on, init_busy, bist_done, bist_busy};
+            INDEX_STATUS: read_value = {15'd0, fill_overrun, bist_fail, error, stream_on, init_busy, bist_done, bist_busy};
             INDEX_STREAM: read_value = {20'd0, tracker_count, 1'b0, active_set};
             6'h10: read_value = base_low[0*32 +: 32];
             6'h11: read_value = {26'd0, base_high[0*6 +: 6]};
diff -ruN a/rtl/sf_fill_in.v b/rtl/sf_fill_in.v
--- a/rtl/sf_fill_in.v
+++ b/rtl/sf_fill_in.v
@@ -16,7 +16,8 @@
     output reg         f3_valid,
     output reg  [37:0] f3_addr,
     output reg         f4_valid,
-    output reg  [37:0] f4_addr
+    output reg  [37:0] f4_addr,
+    output reg         fill_overrun
 );
 
     // Shift valid bits
@@ -34,6 +35,18 @@
         end
     end
 
+    // Fill overrun
+    // Fills come at most every second cycle. Two in consecutive cycles meet in F1 and F2, where the stream unit keeps
+    // one address copy and the wrap tracker reads in F2 what it writes in F3, so their state may lose the first
+    // fill's line. The flag holds until a reset of the slice, which alone rebuilds that state.
+    always @(posedge clk) begin
+        if (rst) begin
+            fill_overrun <= 1'b0;
+        end else begin
+            fill_overrun <= fill_overrun | (f1_valid & f2_valid);
+        end
+    end
+
     // Shift addresses
     always @(posedge clk) begin
         f1_addr <= fill_addr;
diff -ruN a/tb/orpine_sf_tb.sv b/tb/orpine_sf_tb.sv
--- a/tb/orpine_sf_tb.sv
+++ b/tb/orpine_sf_tb.sv
@@ -169,6 +169,16 @@
     string expect_name [$];
     int outcomes_checked;
 
+    // fill overrun lines and the register reads that a directed case expects
+    localparam logic [31:0] OVERRUN_BIT = 32'h0001_0000;
+    int overrun_fill_at = -10;
+    logic [37:0] filler;
+    logic [37:0] overrun_cache [3];
+    int read_due [$];
+    logic [31:0] read_mask [$];
+    logic [31:0] read_value [$];
+    string read_name [$];
+
     // ---------------------------------------------------------------
     // reporting
 
@@ -382,7 +392,7 @@
       end
       if (in.fill_valid) begin
         if (!reset_cycle) begin
-          if (now - last_fill < 2) begin
+          if (now - last_fill < 2 && now != overrun_fill_at) begin
             fail("bench: fills closer than two cycles");
           end
           last_fill = now;
@@ -503,6 +513,8 @@
       int due;
       bit forwarded;
       string name;
+      logic [31:0] mask;
+      logic [31:0] value;
 
       // all low in reset
       if (model.exp_low) begin
@@ -564,6 +576,19 @@
         end
       end
 
+      // register reads that a directed case expects
+      while (read_due.size() > 0 && read_due[0] <= now) begin
+        due = read_due.pop_front();
+        mask = read_mask.pop_front();
+        value = read_value.pop_front();
+        name = read_name.pop_front();
+        outcomes_checked++;
+        if (due != now || vif.cfg_valid !== 1'b1 || (vif.cfg_data & mask) !== value) begin
+          fail($sformatf("%s: cfg_valid %b data 0x%08x in cycle %0d, expected 0x%08x under mask 0x%08x in cycle %0d",
+                         name, vif.cfg_valid, vif.cfg_data, now, value, mask, due));
+        end
+      end
+
       // configuration answers
       if (vif.cfg_valid !== model.exp_cfg_valid) begin
         fail($sformatf("cfg_valid is %b, expected %b", vif.cfg_valid, model.exp_cfg_valid));
@@ -2364,7 +2389,419 @@
       end
     endtask
 
+    // Present a fill in the cycle after the last one, which breaks the agent's spacing rule on purpose
+    function bit overrun_fill(logic [37:0] addr, int slot);
+      if (in.fill_valid || now - last_fill != 1) begin
+        return 1'b0;
+      end
+      in.fill_valid = 1'b1;
+      in.fill_addr = addr;
+      in.fill_set = slot[9:3];
+      in.fill_way = slot[2:0];
+      overrun_fill_at = now;
+      return 1'b1;
+    endfunction
+
+    // Read a register on channel 0 and expect the masked bits in the answer of cycle s+5
+    function void read_probe(logic [5:0] index, logic [31:0] mask, logic [31:0] value, string name);
+      if (!cfg_read(index)) begin
+        fail($sformatf("bench: %s, read not sent", name));
+        return;
+      end
+      read_due.push_back(now + 5);
+      read_mask.push_back(mask);
+      read_value.push_back(value);
+      read_name.push_back(name);
+    endfunction
+
+    // Send an invalidate of a kind of line with a credit: range, stream-proven, snoop-cache hit, or held by the L1
+    function void overrun_probe(int port, int kind, bit forwarded, string name);
+      if (!can_send(port)) begin
+        return;
+      end
+      case (kind)
+        0: probe(port, region_line(), forwarded, {"range line, ", name});
+        1: probe(port, fresh_line(1'b0), forwarded, {"line outside the stream registers, ", name});
+        2: probe(port, overrun_cache[port % 3], forwarded, {"line in the snoop caches, ", name});
+        default: probe(port, filler, 1'b1, {"line the L1 holds, ", name});
+      endcase
+    endfunction
+
+    // Turn the stream filter on, and put lines into every port's snoop cache
+    task automatic overrun_setup();
+      progress("fill overrun: reset, and a wrap of one line turns the stream filter on");
+      apply_reset(5, 1'b0);
+      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
+      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
+      wait_walk();
+      reserved_rows = 0;
+      kept_lines.delete();
+      filler = fresh_line(1'b0);
+      fill_to_swap(filler, 20, 1'b0);
+      idle(6);
+      if (!model.stream_on) begin
+        fail("bench: stream filter not on after the wrap");
+      end
+
+      // the filler takes a register of the new active set, so that its refills change no register
+      fill_line(filler);
+      foreach (overrun_cache[k]) begin
+        overrun_cache[k] = reserved_line();
+        fill_line(overrun_cache[k]);
+      end
+      idle(6);
+      foreach (overrun_cache[k]) begin
+        probe_all(overrun_cache[k], 1'b1, "overrun setup, line the L1 holds");
+      end
+      drain();
+      foreach (overrun_cache[k]) begin
+        probe_all(overrun_cache[k], 1'b0, "overrun setup, line inserted into every snoop cache");
+      end
+      drain();
+      read_probe(REG_STATUS, OVERRUN_BIT, 32'h0, "STATUS.fill_overrun before any overrun");
+      idle(6);
+    endtask
+
+    // Fills exactly two cycles apart in mid-traffic leave the overrun flag at 0
+    task automatic overrun_spaced();
+      int start;
+      progress("fills two cycles apart in mid-traffic, filtering goes on");
+      in.fwd_ready = 1'b1;
+      start = now;
+      while (now < start + 40) begin
+        if ((now - start) % 2 == 0 && !fill(filler, spare_slot())) begin
+          fail("bench: fill two cycles after the last one not sent");
+        end
+        for (int p = 0; p < PORTS; p++) begin
+          if (p == 0 && (now - start) % 4 == 1) begin
+            read_probe(REG_STATUS, OVERRUN_BIT, 32'h0, "STATUS.fill_overrun with fills two cycles apart");
+          end
+          else begin
+            overrun_probe(p, (p + now - start) % 4, 1'b0, "fills two cycles apart");
+          end
+        end
+        tick();
+      end
+      drain();
+    endtask
+
+    // Fills of two fresh lines in cycles f and f+1, with invalidates on every channel from f-4 to f+6
+    // The first line's stream update is lost, so its invalidates from f+4 on, past its must-pass window, pass only
+    // because of the flag. No invalidate of either line comes earlier, which would take it out of the L1.
+    task automatic overrun_midtraffic();
+      logic [37:0] lines [2];
+      int start;
+      int f;
+      int offset;
+      lines[0] = fresh_line(1'b0);
+      lines[1] = fresh_line(1'b0);
+      progress($sformatf("fills in consecutive cycles in mid-traffic, lines 0x%010x and 0x%010x", lines[0], lines[1]));
+      in.fwd_ready = 1'b1;
+      start = now;
+      f = start + 12;
+      while (now <= f + 6) begin
+        offset = now - f;
+
+        // fills two cycles apart, then the pair
+        if (offset == 0) begin
+          if (!fill(lines[0], spare_slot())) begin
+            fail("bench: first fill of the pair not sent");
+          end
+        end
+        else if (offset == 1) begin
+          if (!overrun_fill(lines[1], spare_slot())) begin
+            fail("bench: second fill of the pair not sent");
+          end
+        end
+        else if (offset < 0 && (now - start) % 2 == 0) begin
+          void'(fill(filler, spare_slot()));
+        end
+        else if (offset > 2) begin
+          void'(fill(filler, spare_slot()));
+        end
+
+        // range traffic before the window
+        if (offset < -4) begin
+          for (int p = 0; p < PORTS; p++) begin
+            void'(send(p, region_line(), chance(80) ? 4'd0 : 4'(random_range(1, 7)), 8'($urandom)));
+          end
+        end
+
+        // the proofs at the boundary, the STATUS read latency beside them
+        else if (offset == -2 || offset == -1) begin
+          read_probe(REG_STATUS, OVERRUN_BIT, offset == -1 ? OVERRUN_BIT : 32'h0,
+                     $sformatf("STATUS.fill_overrun read at f%0d", offset));
+          for (int p = 1; p < PORTS; p++) begin
+            if (!can_send(p)) begin
+              fail($sformatf("bench: no credit on channel %0d at f%0d", p, offset));
+            end
+            overrun_probe(p, p - 1, offset == -1, $sformatf("sampled at f%0d", offset));
+          end
+        end
+
+        // every kind of line in the rest of the window, the fill lines on channel 0 from f+4
+        else begin
+          for (int p = 0; p < PORTS; p++) begin
+            if (p == 0 && offset >= 4) begin
+              if (!can_send(p)) begin
+                fail($sformatf("bench: no credit on channel 0 at f+%0d", offset));
+              end
+              probe(p, lines[offset == 5 ? 1 : 0], 1'b1, $sformatf("line of the fill at f+%0d, sampled at f+%0d",
+                                                                    offset == 5 ? 1 : 0, offset));
+            end
+            else begin
+              overrun_probe(p, (p + offset + 12) % 3, offset >= -1, $sformatf("sampled at f%s%0d", offset < 0 ? "" : "+",
+                                                                              offset));
+            end
+          end
+        end
+        tick();
+      end
+
+      // after the pair, every snoop passes, the fill lines among them
+      start = now;
+      while (now < start + 40) begin
+        if (fill_allowed() && (now - start) % 2 == 0) begin
+          void'(fill(filler, spare_slot()));
+        end
+        if ((now - start) % 8 == 0) begin
+          read_probe(REG_STATUS, OVERRUN_BIT, OVERRUN_BIT, "STATUS.fill_overrun after the pair");
+        end
+        if (now - start == 20) begin
+          void'(cfg_read(REG_STREAM));
+        end
+        for (int p = 1; p < PORTS; p++) begin
+          if ((p + now) % 4 == 0 && can_send(p)) begin
+            probe(p, lines[(now / 4) % 2], 1'b1, "line of a fill of the pair, after the pair");
+          end
+          else begin
+            overrun_probe(p, (p + now) % 3, 1'b1, "after the pair");
+          end
+        end
+        tick();
+      end
+      drain();
+    endtask
+
+    // A CTRL write of filter_en while the overrun flag is set, with invalidates in flight around it
+    task automatic overrun_ctrl(bit enable);
+      int w;
+      int offset;
+      progress($sformatf("CTRL write of filter_en %0d while the flag is set", enable));
+      w = now + 3;
+      while (now <= w + 6) begin
+        offset = now - w;
+        if (offset == 0 && !cfg_write(REG_CTRL, ctrl_value(enable, 1'b0, 4'b0001, 6'd32))) begin
+          fail("bench: CTRL write not sent");
+        end
+        if (offset == 1) begin
+          read_probe(REG_CTRL, 32'h1, {31'd0, enable}, "CTRL.filter_en read after its write while the flag is set");
+        end
+        if (offset == 2) begin
+          read_probe(REG_STATUS, OVERRUN_BIT, OVERRUN_BIT, "STATUS.fill_overrun after a CTRL write");
+        end
+        for (int p = 1; p < PORTS; p++) begin
+          overrun_probe(p, (p + offset + 3) % 3, 1'b1, $sformatf("filter_en %0d written at w, sampled at w%s%0d", enable,
+                                                                 offset < 0 ? "" : "+", offset));
+        end
+        tick();
+      end
+      drain();
+    endtask
+
+    // Reset in mid-traffic with the overrun flag set, a fill pair at D0 and D1, and a STATUS read in cycle R
+    task automatic overrun_reset();
+      progress("reset in mid-traffic with the flag set, fills at D0 and D1");
+      for (int k = 0; k < 40 && (k < 10 || in_reset_now()); k++) begin
+        if (k == 3) begin
+          in.rst_n = 1'b0;
+        end
+        if (k == 9) begin
+          in.rst_n = 1'b1;
+        end
+        if ((k == 4 && in_reset_now()) || (k == 5 && !in_reset_now())) begin
+          fail("bench: D2 is not two cycles after rst_n fell");
+        end
+        for (int p = 0; p < PORTS; p++) begin
+          if (in_reset_now()) begin
+            in.snp_valid[p] = 1'b1;
+            in.snp_addr[p] = k % 2 == 0 ? shared_line() : region_line();
+            in.snp_opcode[p] = 4'(k % 10);
+            in.snp_rid[p] = 8'($urandom);
+          end
+          else begin
+            void'(send(p, k % 2 == 0 ? fresh_line(1'b0) : region_line(), 4'd0, 8'($urandom)));
+          end
+        end
+        if (k == 1 || k == 3) begin
+          void'(fill(filler, spare_slot()));
+        end
+        if (k == 4 && !overrun_fill(shared_line(), spare_slot())) begin
+          fail("bench: fill at D1 not sent");
+        end
+        if (in_reset_now()) begin
+          in.fill_valid = 1'b1;
+          in.fill_addr = shared_line();
+          in.fill_set = 7'(k);
+          in.fill_way = 3'(k);
+        end
+        tick();
+      end
+
+      // cycle R: STATUS read, range invalidates and a fill
+      // The last cycle of reset also presents a fill, which the slice ignores, so it must not pair with the one in R.
+      progress("cycle R: STATUS read, invalidates and a fill");
+      read_probe(REG_STATUS, OVERRUN_BIT, 32'h0, "STATUS.fill_overrun read in cycle R after a reset");
+      for (int p = 1; p < PORTS; p++) begin
+        probe(p, region_line(), 1'b1, "range line in cycle R, filter_en 0 after reset");
+      end
+      void'(fill(shared_line(), spare_slot()));
+      tick();
+
+      // filtering resumes once software sets it up again
+      reserved_rows = 0;
+      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
+      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
+      idle(4);
+      probe_all(region_line(), 1'b0, "range line after the reset that cleared the flag");
+      read_probe(REG_STATUS, OVERRUN_BIT, 32'h0, "STATUS.fill_overrun after the reset");
+      tick();
+      read_register(REG_STREAM);
+      wait_walk();
+      overrun_cache[0] = reserved_line();
+      probe_all(overrun_cache[0], 1'b1, "line inserted after the reset");
+      drain();
+      probe_all(overrun_cache[0], 1'b0, "snoop-cache hit after the reset that cleared the flag");
+      drain();
+    endtask
+
+    // Fills in cycles R and R+1 set the overrun flag, which a STATUS read sampled in R already sees
+    task automatic overrun_after_reset();
+      progress("fills in cycles R and R+1");
+      apply_reset(4, 1'b0);
+      read_probe(REG_STATUS, OVERRUN_BIT, OVERRUN_BIT, "STATUS.fill_overrun read in cycle R with fills in R and R+1");
+      for (int p = 1; p < PORTS; p++) begin
+        probe(p, region_line(), 1'b1, "range line in cycle R");
+      end
+      if (!fill(shared_line(), spare_slot())) begin
+        fail("bench: fill in cycle R not sent");
+      end
+      tick();
+      if (!overrun_fill(shared_line(), spare_slot())) begin
+        fail("bench: fill in cycle R+1 not sent");
+      end
+      tick();
+
+      // the flag holds through the set-up, and range lines pass
+      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
+      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
+      read_probe(REG_CTRL, 32'h1, 32'h1, "CTRL.filter_en after the flag was set in R+2");
+      idle(4);
+      probe_all(region_line(), 1'b1, "range line with the flag set from cycle R+3");
+      wait_walk();
+      probe_all(region_line(), 1'b1, "range line after the walk with the flag set");
+      read_probe(REG_STATUS, OVERRUN_BIT, OVERRUN_BIT, "STATUS.fill_overrun after the walk");
+      tick();
+      read_register(REG_STREAM);
+      drain();
+    endtask
+
+    // A fill pair into the one slot that the wrap tracker lacks, with every other slot refilled since reset
+    // Both fills read the slot as new, so the sets swap at the edges ending f+3 and f+4, and the history set then
+    // holds the pair's line alone. Every earlier line is still in the L1 and must pass from f-1 on.
+    task automatic overrun_double_count();
+      logic [37:0] lines [$];
+      logic [37:0] line;
+      int slot_order [SLOTS];
+      int last_slot;
+      int next_slot;
+      int start;
+      int f;
+      int offset;
+      int first;
+      progress("fill pair into the last slot of a wrap");
+      apply_reset(5, 1'b0);
+      set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
+      write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
+      wait_walk();
+      in.fwd_ready = 1'b1;
+
+      // refill every slot but one, with range invalidates beside the fills
+      for (int k = 0; k < SLOTS; k++) begin
+        slot_order[k] = k;
+      end
+      slot_order.shuffle();
+      last_slot = slot_order[SLOTS - 1];
+      next_slot = 0;
+      while (next_slot < SLOTS - 1) begin
+        if (fill_allowed()) begin
+          line = shared_line();
+          void'(fill(line, slot_order[next_slot]));
+          lines.push_back(line);
+          next_slot++;
+        end
+        for (int p = 1; p < PORTS; p++) begin
+          if (chance(30)) begin
+            void'(send(p, region_line(), 4'd0, 8'($urandom)));
+          end
+        end
+        tick();
+        if (now % 1000 == 0) begin
+          progress($sformatf("tracker count %0d", model.tracker_count));
+        end
+      end
+      idle(8);
+      if (model.tracker_count != SLOTS - 1 || model.stream_on) begin
+        fail($sformatf("bench: tracker count %0d and stream_on %0d before the pair", model.tracker_count, model.stream_on));
+      end
+
+      // the pair into the last slot, and invalidates of lines that the L1 holds
+      progress($sformatf("fills in consecutive cycles into set %0d way %0d", last_slot / 8, last_slot % 8));
+      start = now;
+      f = start + 4;
+      while (now <= f + 12) begin
+        offset = now - f;
+        if (offset == 0 && !fill(shared_line(), last_slot)) begin
+          fail("bench: first fill of the pair not sent");
+        end
+        if (offset == 1 && !overrun_fill(shared_line(), last_slot)) begin
+          fail("bench: second fill of the pair not sent");
+        end
+        first = 1;
+        if (offset == -2 || offset == -1) begin
+          read_probe(REG_STATUS, OVERRUN_BIT, offset == -1 ? OVERRUN_BIT : 32'h0,
+                     $sformatf("STATUS.fill_overrun read at f%0d, pair into one slot", offset));
+          probe(1, region_line(), offset == -1, $sformatf("range line sampled at f%0d, pair into one slot", offset));
+          first = 2;
+        end
+        for (int p = first; p < PORTS; p++) begin
+          if (can_send(p)) begin
+            probe(p, lines[random_range(0, lines.size() - 16)], 1'b1,
+                  $sformatf("line refilled before the pair, sampled at f%s%0d", offset < 0 ? "" : "+", offset));
+          end
+        end
+        tick();
+      end
+
+      // every line refilled before the pair still passes
+      start = now;
+      while (now < start + 40) begin
+        if ((now - start) % 8 == 0) begin
+          read_probe(REG_STATUS, OVERRUN_BIT, OVERRUN_BIT, "STATUS.fill_overrun after the pair into one slot");
+        end
+        for (int p = 1; p < PORTS; p++) begin
+          if (can_send(p)) begin
+            probe(p, lines[random_range(0, lines.size() - 16)], 1'b1, "line refilled before the pair, after the pair");
+          end
+        end
+        tick();
+      end
+      read_register(REG_STREAM);
+      drain();
+    endtask
+
     task automatic run_directed();
+      int checked;
         apply_reset(5, 1'b0);
       set_range(0, {RANGE_REGION, 32'h0}, {RANGE_REGION, 32'hffff_ffff});
       write_register(REG_CTRL, ctrl_value(1'b1, 1'b0, 4'b0001, 6'd32));
@@ -2386,6 +2823,18 @@
       progress("protocol case 5: invalidates in the acceptance cycle and the cycle after");
       case_insert_timing();
       drain();
+      checked = outcomes_checked;
+      overrun_setup();
+      overrun_spaced();
+      overrun_midtraffic();
+      overrun_ctrl(1'b1);
+      overrun_ctrl(1'b0);
+      overrun_ctrl(1'b1);
+      overrun_reset();
+      overrun_after_reset();
+      overrun_double_count();
+      progress($sformatf("fill overrun: %0d responses and register reads checked against their cases",
+                         outcomes_checked - checked));
       progress($sformatf("%0d must-pass saves, %0d snoop-cache filters, %0d inserts written, %0d dropped",
                          must_pass_saves, cache_filtered, model.inserts_written, model.inserts_dropped));
     endtask
diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -126,6 +126,7 @@
     logic [37:0] range_base [4];
     logic [37:0] range_limit [4];
     bit [3:0] error_bits;
+    bit fill_overrun;
 
     // stream unit and wrap tracker
     bit stream_on;
@@ -210,6 +211,7 @@
         range_limit[r] = '0;
       end
       error_bits = 4'h0;
+      fill_overrun = 1'b0;
       stream_on = 1'b0;
       active_set = 1'b0;
       for (int set = 0; set < 2; set++) begin
@@ -348,6 +350,12 @@
       value[2] = walk_busy;
       value[1] = bist_done_bit;
       value[15:8] = bist_fail_bits;
+      value[16] = fill_overrun;
+
+      // the wrap tracker may count a slot twice after an overrun
+      if (fill_overrun) begin
+        known[3] = 1'b0;
+      end
       if (phase == 1) begin
         value[0] = 1'b1;
         value[1] = 1'b0;
@@ -383,6 +391,10 @@
       else if (index == REG_STREAM) begin
         value[0] = active_set;
         value[11:2] = tracker_count[9:0];
+        if (fill_overrun) begin
+          known[11:2] = '0;
+          known[0] = 1'b0;
+        end
       end
       else if (index >= REG_RANGE) begin
         if (index < 6'h20) begin
@@ -634,6 +646,16 @@
       return 1'b0;
     endfunction
 
+    // Return 1 when a fill was presented in cycle c
+    function bit fill_at(int c);
+      foreach (fills[k]) begin
+        if (fills[k].f == c) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
     // Step one cycle: take the inputs and the forward seen in this cycle
     function void step(sf_inputs_t in, bit fwd_valid_seen, logic [37:0] fwd_addr_seen,
                        logic [2:0] fwd_opcode_seen, logic [7:0] fwd_rid_seen);
@@ -756,7 +778,7 @@
             if (in.fill_valid && in.fill_addr == request.addr) begin
               request.must_pass = 1'b1;
             end
-            request.filtered = request.opcode == 4'd0 && filter_en && !request.must_pass &&
+            request.filtered = request.opcode == 4'd0 && filter_en && !fill_overrun && !request.must_pass &&
                                (request.range_hit || stream_proof(request) || cache_proof(request));
             exp_rsp_valid[p] = 1'b1;
             exp_rsp_rid[p] = request.rid;
@@ -963,6 +985,13 @@
         void'(fills.pop_front());
       end
 
+      // set the overrun flag when F1 and F2 both hold a fill
+      if (!fill_overrun && fill_at(cycle - 1) && fill_at(cycle - 2)) begin
+        fill_overrun = 1'b1;
+        $display("model: fill overrun by fills in cycles %0d and %0d, STREAM and STATUS.stream_on unchecked until reset",
+                 cycle - 2, cycle - 1);
+      end
+
       // configuration write and error bits
       if (pending_write) begin
         write_register(write_index, write_data, error_clear);
