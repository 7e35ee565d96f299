--- a/tb/nve_tb.sv
+++ b/tb/nve_tb.sv
@@ -129,6 +129,49 @@
   int       errors = 0;
   int       checks = 0;
 
+  // Status reads around core resets
+  typedef struct {
+    logic [3:0] address;
+    realtime    taken;
+    realtime    fall;
+    realtime    ended;
+    int         reset;
+    int         old_low;
+    int         old_high;
+    int         new_high;
+  } status_read_t;
+
+  typedef struct {
+    int      value;
+    realtime since;
+  } held_count_t;
+
+  localparam real STALE_NS = 640.0;
+  localparam real FRESH_NS = 600.0;
+
+  status_read_t status_reads[$];
+  held_count_t  status_held[8][$];
+  bit           status_watch = 1'b0;
+  bit           status_reading = 1'b0;
+  bit           status_synced = 1'b0;
+  realtime      status_fall = -1.0;
+  realtime      status_ended = -1.0;
+  realtime      status_latest_old = 0.0;
+  realtime      status_last_taken = 0.0;
+  realtime      status_oldest_count = 0.0;
+  int           status_resets = 0;
+  int           status_new_reset = -1;
+  int           status_low_next[8];
+  int           status_old_low[8];
+  int           status_old_high[8];
+  int           status_read_count = 0;
+  int           status_old_reads = 0;
+  int           status_late_reads = 0;
+  int           status_late_in_reset = 0;
+  int           status_early_reads = 0;
+  int           status_edge_reads = 0;
+  int           status_aged_reads = 0;
+
   // Steps of the runs. They are class methods so that Verilator compiles
   // each once instead of inlining it at every call.
   class Bench;
@@ -641,6 +684,282 @@
       policies_on = 1'b0;
     endtask
 
+    // Status registers around core resets
+    // Counts as the registers may show them since the latest core reset. The
+    // core counts a tone's floors before its packet leaves, so with ahead
+    // set the floors of the tones in flight are added.
+    static function int status_count(logic [3:0] address, bit ahead);
+      int floors = scoreboard.pivot_floors;
+      case (address)
+        STATUS:       return {30'd0, status_synced, ring.control[0] & core_rst_n};
+        TONE_COUNT:   return scoreboard.tone_count;
+        FRAME_ERRORS: return scoreboard.frame_errors;
+        PIVOT_FLOORS: begin
+          if (ahead) foreach (scoreboard.packets[i]) begin
+            if (scoreboard.packets[i].tone >= 0) floors += scoreboard.tones[scoreboard.packets[i].tone].floors;
+          end
+          return floors > 16'hffff ? 16'hffff : floors;
+        end
+        default:      return scoreboard.slot_errors;
+      endcase
+    endfunction
+
+    // Counts the scoreboard held, each with the time it took over
+    static function void note_counts();
+      for (int address = TONE_COUNT; address <= SLOT_ERRORS; address++) begin
+        int value = status_count(4'(address), 1'b0);
+        if (status_held[address].size() == 0 || status_held[address][$].value != value) begin
+          status_held[address].push_back('{value, $realtime});
+          while (status_held[address].size() > 1 && status_held[address][1].since < $realtime - 5000.0) begin
+            void'(status_held[address].pop_front());
+          end
+        end
+      end
+    endfunction
+
+    // How long before the read the scoreboard last held the value, or -1 if
+    // it never did. The core counts floors before the packet leaves, so for
+    // PIVOT_FLOORS a value counts as held until the scoreboard passed it.
+    static function realtime count_age(logic [3:0] address, int value, realtime taken);
+      for (int i = status_held[address].size() - 1; i >= 0; i--) begin
+        int held = status_held[address][i].value;
+        if (status_held[address][i].since > taken) continue;
+        if (address == PIVOT_FLOORS ? held <= value : held == value) begin
+          if (i == status_held[address].size() - 1 || status_held[address][i + 1].since > taken) return 0.0;
+          return taken - status_held[address][i + 1].since;
+        end
+      end
+      return -1.0;
+    endfunction
+
+    // A value in both ranges tells nothing and is let pass
+    static function void judge_status(logic [3:0] address, logic [15:0] value);
+      status_read_t read;
+      bit           counted_new;
+      bit           counted_old;
+      realtime      after;
+      if (status_reads.size() == 0) begin
+        fail($sformatf("bench: read of register %0d came back, but its byte 1 was never seen", address));
+        return;
+      end
+      read = status_reads.pop_front();
+      if (read.address != address) begin
+        fail($sformatf("bench: read of register %0d came back where byte 1 of a read of %0d was seen", address,
+                       read.address));
+      end
+      after = read.taken - read.fall;
+      counted_new = value <= read.new_high;
+      counted_old = read.reset > 0 && value >= read.old_low && value <= read.old_high;
+      status_read_count++;
+      checks++;
+      if (read.reset > 0 && read.ended >= 0.0 && read.taken - read.ended <= 5 * 40.0) status_early_reads++;
+      if (read.reset > 0 && after > STALE_NS) begin
+        status_late_reads++;
+        if (after <= STALE_NS + 40.0) status_edge_reads++;
+        if (read.ended < 0.0) status_late_in_reset++;
+      end
+      if (!counted_new && !counted_old) begin
+        fail($sformatf("register %0d read %h %.1f ns after core_rst_n fell: neither a count from before the reset (%0d to %0d) nor one made since (0 to %0d)",
+                       address, value, after, read.old_low, read.old_high, read.new_high));
+      end else if (!counted_new) begin
+        status_old_reads++;
+        if (after > status_latest_old) status_latest_old = after;
+        if (after > STALE_NS) begin
+          fail($sformatf("register %0d read %h %.1f ns after core_rst_n fell, more than %.0f ns, and still a count from before the reset (%0d to %0d)",
+                         address, value, after, STALE_NS, read.old_low, read.old_high));
+        end
+        if (status_new_reset == read.reset) begin
+          fail($sformatf("register %0d read %h %.1f ns after core_rst_n fell, a count from before the reset after one made since",
+                         address, value, after));
+        end
+      end else if (!counted_old) begin
+        status_new_reset = read.reset;
+      end
+
+      // Age of the count
+      // The read is timed at byte 1, a ring cycle before the node samples
+      // the mirror, which only narrows the window.
+      if (address >= TONE_COUNT && read.reset > 0 && read.ended >= 0.0 && after > STALE_NS) begin
+        realtime age = count_age(address, value, read.taken);
+        status_aged_reads++;
+        if (age < 0.0) begin
+          fail($sformatf("register %0d read %h %.1f ns after core_rst_n fell, a count the scoreboard never held",
+                         address, value, after));
+        end else begin
+          if (age > status_oldest_count) status_oldest_count = age;
+          if (age > FRESH_NS) begin
+            fail($sformatf("register %0d read %h %.1f ns after core_rst_n fell, a count last held %.1f ns before, more than %.0f ns",
+                           address, value, after, age, FRESH_NS));
+          end
+        end
+      end
+    endfunction
+
+    // Reads of registers 3 to 7 back to back, two in flight
+    static task read_status();
+      int         ids[$];
+      logic [3:0] addresses[$];
+      while (status_reading || ids.size() > 0) begin
+        if (status_reading && ids.size() < 2) begin
+          addresses.push_back(4'(random_range(3, 7)));
+          ids.push_back(ring.post(1'b0, 3'd0, addresses[$], 16'h0000));
+        end
+        @(posedge ring_clk);
+        while (ids.size() > 0 && ring.finished.exists(ids[0])) begin
+          judge_status(addresses.pop_front(), ring.result[ids.pop_front()][23:8]);
+        end
+      end
+      status_watch = 1'b0;
+    endtask
+
+    static task pulse_core_reset(realtime width);
+      realtime half = period_ns / 2.0;
+      realtime phase = $realtime - half * $floor($realtime / half);
+
+      // A fall in the time step of a core_clk edge races the scoreboard's
+      // check of s_axis_tready, so it is moved 2 ps on
+      if (phase < 0.0005 || half - phase < 0.0005) #0.002;
+      for (int address = STATUS; address <= SLOT_ERRORS; address++) begin
+        status_old_low[address] = status_low_next[address];
+        status_old_high[address] = status_count(address, 1'b1);
+      end
+      status_resets++;
+      status_fall = $realtime;
+      status_synced = 1'b0;
+      core_rst_n = 1'b0;
+      #(width);
+      core_rst_n = 1'b1;
+      status_ended = $realtime;
+    endtask
+
+    static task test_status_reset();
+      int          ids[$];
+      int          group[$];
+      int          floored[$];
+      logic [15:0] values[$];
+      logic [15:0] s2 = 16'h0000;
+      int          most = -1;
+      int          next = 0;
+      int          rounds = 200;
+      int          long_resets = 0;
+      int          short_resets = 0;
+      int          narrow_resets = 0;
+      realtime     longest = 0.0;
+      realtime     shortest = 1.0e9;
+      load("corners.vec", ids);
+
+      // The noise variance whose tones floor the most pivots
+      noise_values(ids, values);
+      foreach (values[v]) begin
+        int found[$];
+        int sum = 0;
+        members(ids, values[v], found);
+        foreach (found[i]) sum += tones[found[i]].floors;
+        if (found.size() >= 4 && sum > most) begin
+          most = sum;
+          s2 = values[v];
+        end
+      end
+      members(ids, s2, group);
+      foreach (group[i]) if (tones[group[i]].floors != 0) floored.push_back(group[i]);
+      if (floored.size() == 0) fail_now("bench: no tone in corners.vec floors a pivot");
+
+      source.gap_percent = 10;
+      sink.ready_percent = 80;
+      power_up();
+      set_enable(1'b1);
+      configure(s2, 4);
+      note_counts();
+      status_watch = 1'b1;
+      status_reading = 1'b1;
+      fork
+        read_status();
+      join_none
+
+      for (int round = 0; round < rounds; round++) begin
+        int      kind = round < 3 ? round : random_range(0, 3);
+        int      waited = 0;
+        realtime width;
+
+        // Slots with a framing error, one tone short, then whole ones, each
+        // with a tone that floors a pivot
+        plan_tone(group[next++ % group.size()], 1'b1, NORMAL, 4);
+        plan_tone(floored[next++ % floored.size()], 1'b0);
+        plan_tone(group[next++ % group.size()], 1'b0, EARLY_LAST_1);
+        plan_tone(group[next++ % group.size()], 1'b0);
+        for (int slot = 0; slot < 4; slot++) begin
+          for (int i = 0; i < (slot == 0 ? 3 : 4); i++) begin
+            if (i == 1) plan_tone(floored[next++ % floored.size()], 1'b0);
+            else plan_tone(group[next++ % group.size()], i == 0, NORMAL, 4);
+          end
+        end
+        run_plan();
+
+        // Every counter above zero, then the reset at a random offset
+        while (scoreboard.tone_count == 0 || scoreboard.frame_errors == 0 || scoreboard.slot_errors == 0 ||
+               scoreboard.pivot_floors == 0 || scoreboard.resync) begin
+          @(posedge core_clk);
+          if (++waited > 50000) fail_now("bench: counters still at zero 50000 cycles into the round");
+        end
+        for (int address = STATUS; address <= SLOT_ERRORS; address++) status_low_next[address] = status_count(address, 1'b0);
+        status_low_next[STATUS] = ring.control[0];
+        #(1000.0 + random_range(0, 60000) / 100.0);
+        case (random_range(0, 7))
+          0: begin
+            @(posedge core_clk);
+            #0.001;
+          end
+          1: begin
+            @(posedge core_clk);
+            #(period_ns - 0.001);
+          end
+          2, 3, 4: begin
+            // Reads follow each other every 5 ring cycles, so the fall can
+            // be placed to have a byte 1 come up to 40 ns after 640 ns
+            realtime aim = status_last_taken;
+            realtime lead = random_range(1, 3999) / 100.0;
+            while (aim - STALE_NS - lead < $realtime + 1.0) aim += 5 * 40.0;
+            #(aim - STALE_NS - lead - $realtime);
+          end
+          default: ;
+        endcase
+        checks++;
+        if (source.pending() == 0 && scoreboard.in_flight == 0) fail("bench: no tone in flight when core_rst_n fell");
+
+        // Long, shorter than 640 ns, shorter than a core_clk cycle, or between
+        case (kind)
+          0: width = 2000.0 + random_range(0, 100000) / 100.0;
+          1: width = random_range(1, int'(period_ns * 100.0) - 1) / 100.0;
+          2: width = random_range(2000, 63000) / 100.0;
+          default: width = random_range(64000, 160000) / 100.0;
+        endcase
+        if (kind == 0) long_resets++;
+        if (kind == 1) narrow_resets++;
+        if (kind == 2) short_resets++;
+        if (width > longest) longest = width;
+        if (width < shortest) shortest = width;
+        pulse_core_reset(width);
+        #(2000.0 + random_range(0, 100000) / 100.0);
+      end
+
+      status_reading = 1'b0;
+      wait (!status_watch);
+      drain();
+      check_counters();
+      check_config_registers();
+      $display("status_reset: %0d core resets from %.2f to %.0f ns (%0d of 2 us or more, %0d of 20 to 630 ns, %0d under a core_clk cycle)",
+               status_resets, shortest, longest, long_resets, short_resets, narrow_resets);
+      $display("status_reset: %0d reads, %0d with a count from before the reset, %0d more than 640 ns after the fall (%0d of them in reset, %0d within 40 ns of the limit), %0d in the first 5 ring cycles after the release",
+               status_read_count, status_old_reads, status_late_reads, status_late_in_reset, status_edge_reads, status_early_reads);
+      $display("status_reset: latest old read %.1f ns after core_rst_n fell, oldest count read %.1f ns (%0d reads of registers 4 to 7 aged)",
+               status_latest_old, status_oldest_count, status_aged_reads);
+      checks++;
+      if (status_old_reads == 0 || status_late_in_reset == 0 || status_edge_reads == 0 || status_early_reads == 0 ||
+          status_aged_reads == 0) begin
+        fail("bench: no read returned a count from before a reset, or none was judged in reset or near the limit, or none came just after a reset, or none was aged");
+      end
+    endtask
+
     static task test_ring_reset();
       int          ids[$];
       int          first[$];
@@ -1425,6 +1744,48 @@
     end
   end
 
+  // Status reads as the node frames them
+  // A read is timed at the ring_clk edge that samples its byte 1, with the
+  // counts it may return from before the latest core reset and since.
+  logic [7:0] ring_in_command = 8'h00;
+  int         ring_in_position = 0;
+  logic       ring_in_valid_last = 1'b1;
+
+  always @(posedge core_clk) if (core_rst_n && !scoreboard.resync) status_synced = 1'b1;
+
+  always @(scoreboard.tone_count, scoreboard.frame_errors, scoreboard.pivot_floors, scoreboard.slot_errors) begin
+    Bench::note_counts();
+  end
+
+  always @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      ring_in_position = 0;
+      ring_in_valid_last = 1'b1;
+    end else begin
+      if (ring_in_valid && (ring_in_position != 0 || !ring_in_valid_last)) begin
+        if (ring_in_position == 0) ring_in_command = ring_in_data;
+        if (ring_in_position == 1 && status_watch && ring_in_command[7:4] == 4'h0 && ring_in_command[3:0] >= STATUS &&
+            ring_in_command[3:0] <= SLOT_ERRORS) begin
+          status_read_t read;
+          read.address = ring_in_command[3:0];
+          read.taken = $realtime;
+          status_last_taken = $realtime;
+          read.fall = status_fall;
+          read.ended = status_ended >= status_fall ? status_ended : -1.0;
+          read.reset = status_resets;
+          read.old_low = status_old_low[read.address];
+          read.old_high = status_old_high[read.address];
+          read.new_high = Bench::status_count(read.address, 1'b1);
+          status_reads.push_back(read);
+        end
+        ring_in_position = (ring_in_position + 1) % 4;
+      end else begin
+        ring_in_position = 0;
+      end
+      ring_in_valid_last = ring_in_valid;
+    end
+  end
+
   // Watchdog
   initial begin : watchdog
     Bench::core_cycles(10);
@@ -1463,11 +1824,15 @@
       "workload":   Bench::test_workload();
       "random":     Bench::test_random();
       "corners":    Bench::test_corners();
-      "core_reset": Bench::test_core_reset();
+      "core_reset": begin
+        Bench::test_core_reset();
+        Bench::test_status_reset();
+      end
       "ring_reset": Bench::test_ring_reset();
       "registers":  Bench::test_registers();
       "framing":    Bench::test_framing();
       "soak":       Bench::test_soak();
+      "status_reset": Bench::test_status_reset();
       default:      Bench::fail($sformatf("unknown test %s", test));
     endcase
     Bench::finish();
