// Top-level testbench of the nulling-vector engine
module nve_tb;
  import nve_tb_pkg::*;

  localparam int NORMAL       = 0;
  localparam int EARLY_LAST_0 = 1;
  localparam int EARLY_LAST_1 = 2;
  localparam int EARLY_LAST_2 = 3;
  localparam int MISSING_LAST = 4;
  localparam int LONG_TONE    = 5;

  // Run selection
  string test = "workload";
  string cases = "tests/cases";
  int    seed = 1;
  real   period_ns = 7.142;
  real   ring_phase_ns = 11.3;
  int    limit_us = 4000;
  int    lanes = 1;
  int    latency_least = 216;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n;

  // Design ports
  logic [95:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [0:0]   s_axis_tuser;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [8:0]   scan_out;

  nve dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  nve_tb_source source (
    .core_clk      (core_clk),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready)
  );

  nve_tb_sink sink (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  nve_tb_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  nve_tb_scoreboard scoreboard (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // Tones and the plan of what is sent
  typedef struct packed {
    int tone;
    bit start;
    int variant;
    int length;
  } planned_t;

  tone_t    tones[$];
  planned_t plan[$];
  int       starts_queued = 0;
  bit       random_user = 1'b0;
  bit       policies_on = 1'b0;
  bit       sink_locked = 1'b0;
  int       enable_write = 0;
  realtime  second_handshake_time = -1.0;
  int       errors = 0;
  int       checks = 0;

  // Steps of the runs. They are class methods so that Verilator compiles
  // each once instead of inlining it at every call.
  class Bench;

    static function void fail(string text);
      errors++;
      if (errors <= 20) $display("ERROR %0t: %s", $time, text);
    endfunction

    static task finish();
      int total = errors + ring.errors + scoreboard.errors + sink.errors;
      $display("test %s seed %0d: %0d tones accepted, %0d packets and %0d beats checked, %0d ring frames checked, %0d register checks",
               test, seed, scoreboard.tones_accepted, scoreboard.packets_checked, scoreboard.beats_checked,
               ring.frames_checked, checks);
      $display("errors: %0d bench, %0d core side, %0d ring side, %0d packet shape", errors, scoreboard.errors, ring.errors,
               sink.errors);
      if (total == 0 && scoreboard.packets_checked > 0 && ring.frames_checked > 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    static task fail_now(string text);
      fail(text);
      finish();
    endtask

    static task core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // Twice the slowest crossing measured: a copy reaches the core 7.5 ring
    // cycles after a write, and the status mirror is at most 10.5 cycles old.
    static task settle();
      ring_cycles(16);
    endtask

    // Vectors
    static task load(string name, ref int ids[$]);
      tone_t read[$];
      string path = {cases, "/", name};
      int    count = read_vectors(path, read);
      if (count <= 0) fail_now($sformatf("no tones from %s", path));
      foreach (read[i]) begin
        ids.push_back(tones.size());
        tones.push_back(read[i]);
        scoreboard.learn(read[i]);
      end
      $display("%s: %0d tones", path, count);
    endtask

    static function void members(int ids[$], logic [15:0] s2, ref int found[$]);
      found.delete();
      foreach (ids[i]) if (tones[ids[i]].s2 == s2) found.push_back(ids[i]);
    endfunction

    static function void noise_values(int ids[$], ref logic [15:0] values[$]);
      values.delete();
      foreach (ids[i]) begin
        bit seen = 1'b0;
        foreach (values[j]) if (values[j] == tones[ids[i]].s2) seen = 1'b1;
        if (!seen) values.push_back(tones[ids[i]].s2);
      end
    endfunction

    // Noise values of at least least, by how many tones carry them, most first
    static function void noise_by_size(int ids[$], ref logic [15:0] values[$], input int least = 0);
      int          sizes[$];
      int          found[$];
      logic [15:0] all[$];
      noise_values(ids, all);
      values.delete();
      foreach (all[i]) if (all[i] >= least) values.push_back(all[i]);
      foreach (values[i]) begin
        members(ids, values[i], found);
        sizes.push_back(found.size());
      end
      for (int i = 0; i < values.size(); i++) begin
        for (int j = i + 1; j < values.size(); j++) begin
          if (sizes[j] > sizes[i]) begin
            int          size = sizes[i];
            logic [15:0] value = values[i];
            sizes[i] = sizes[j];
            values[i] = values[j];
            sizes[j] = size;
            values[j] = value;
          end
        end
      end
    endfunction

    static function void shuffle(ref int ids[$]);
      for (int i = ids.size() - 1; i > 0; i--) begin
        int j = random_range(0, i);
        int kept = ids[i];
        ids[i] = ids[j];
        ids[j] = kept;
      end
    endfunction

    // Sending
    static function logic user_bit();
      return random_user ? logic'(random_word() % 2) : 1'b0;
    endfunction

    static function void queue_tone(int id, bit start, int variant = NORMAL);
      tone_t tone = tones[id];
      int    beats = variant == EARLY_LAST_0 ? 1 : variant == EARLY_LAST_1 ? 2 : variant == EARLY_LAST_2 ? 3 :
                     variant == LONG_TONE ? 5 : 4;
      for (int b = 0; b < beats; b++) begin
        logic [95:0] data = b < 4 ? tone.beat[b] : random_beat();
        logic        last = b == beats - 1 && variant != MISSING_LAST;
        if (variant == LONG_TONE) last = b == 4;
        source.push(data, last, b == 0 ? start : user_bit(), b == 0 && start);
      end
      if (start) starts_queued++;
    endfunction

    static function void queue_beats(int id, int first, int last);
      for (int b = first; b <= last; b++) source.push(tones[id].beat[b], b == 3, b == 0 ? 1'b0 : user_bit());
    endfunction

    static task wait_starts();
      while (scoreboard.starts < starts_queued) @(posedge core_clk);
    endtask

    static task wait_sent();
      while (source.pending() > 0) @(posedge core_clk);
    endtask

    static task drain();
      while (source.pending() > 0 || scoreboard.packets.size() > 0) @(posedge core_clk);
      core_cycles(400);
    endtask

    // Configuration
    static task configure(logic [15:0] s2, int length);
      bit changed = 1'b0;
      if (source.holds_start()) fail("bench: configuration changed with a start of slot waiting");
      if (ring.noise_var != s2) begin
        ring.write_register(NOISE_VAR, s2);
        changed = 1'b1;
      end
      if (ring.tones_per_slot[9:0] != length[9:0]) begin
        ring.write_register(TONES_PER_SLOT, length[15:0]);
        changed = 1'b1;
      end
      if (changed) settle();
      scoreboard.config_s2 = s2;
      scoreboard.config_tones = length[9:0];
    endtask

    // The copy can reach the core before the frame is back, so tones are
    // allowed from the time the write is sent.
    static task set_enable(bit value);
      if (value) scoreboard.enable_low = 1'b0;
      ring.write_register(CONTROL, {15'h0000, value});
      settle();
      if (!value) scoreboard.enable_low = 1'b1;
    endtask

    static task check_register(logic [3:0] register, logic [15:0] expected, logic [15:0] mask = 16'hffff);
      logic [15:0] value;
      ring.read_register(register, value);
      checks++;
      if (((value ^ expected) & mask) != 0) fail($sformatf("register %0d reads %h, expected %h", register, value, expected));
    endtask

    static task check_counters();
      settle();
      check_register(STATUS, {14'h0000, !scoreboard.resync, ring.control[0]}, 16'h0003);
      check_register(TONE_COUNT, scoreboard.tone_count[15:0]);
      check_register(FRAME_ERRORS, scoreboard.frame_errors[15:0]);
      check_register(PIVOT_FLOORS, scoreboard.pivot_floors[15:0]);
      check_register(SLOT_ERRORS, scoreboard.slot_errors[15:0]);
    endtask

    static task check_config_registers();
      check_register(CONTROL, ring.control);
      check_register(NOISE_VAR, ring.noise_var);
      check_register(TONES_PER_SLOT, ring.tones_per_slot);
    endtask

    // Plans
    static function void plan_tone(int id, bit start = 1'b0, int variant = NORMAL, int length = 0);
      planned_t entry;
      entry.tone = id;
      entry.start = start;
      entry.variant = variant;
      entry.length = length;
      plan.push_back(entry);
    endfunction

    // count tones taken in turn from ids, as one slot
    static function void plan_slot(int ids[$], int count, int length = 0);
      for (int i = 0; i < count; i++) plan_tone(ids[i % ids.size()], i == 0, NORMAL, length);
    endfunction

    // Tones of equal s2 form slots, of random length up to longest or of longest
    static function void plan_grouped(int ids[$], int longest, bit random_lengths);
      logic [15:0] values[$];
      int          found[$];
      noise_values(ids, values);
      foreach (values[v]) begin
        int next = 0;
        members(ids, values[v], found);
        while (next < found.size()) begin
          int count = random_lengths ? random_range(1, longest) : longest;
          if (count > found.size() - next) count = found.size() - next;
          for (int i = 0; i < count; i++) plan_tone(found[next + i], i == 0);
          next += count;
        end
      end
    endfunction

    // Before each start of slot, the previous start must have been taken, so
    // that the new noise variance and slot length cannot reach it.
    static task run_plan();
      for (int i = 0; i < plan.size(); i++) begin
        if (plan[i].start) begin
          int length = plan[i].length;
          if (length == 0) begin
            length = 1;
            for (int j = i + 1; j < plan.size() && !plan[j].start; j++) if (plan[j].variant == NORMAL) length++;
          end
          wait_starts();
          configure(tones[plan[i].tone].s2, length);
        end
        queue_tone(plan[i].tone, plan[i].start, plan[i].variant);
      end
      plan.delete();
    endtask

    // Resets
    static task power_up();
      int id;
      core_cycles(2);
      if (random_range(0, 1) == 1) begin
        id = ring.post_reset(8);
        ring.wait_done(id);
        core_cycles(random_range(1, 30));
        release_core_reset();
      end else begin
        release_core_reset();
        core_cycles(random_range(1, 30));
        id = ring.post_reset(8);
        ring.wait_done(id);
      end
      ring_cycles(4);
    endtask

    static task assert_core_reset();
      #(period_ns * 0.37);
      core_rst_n = 1'b0;
      #0.5;
      if (s_axis_tready || m_axis_tvalid) fail("tready or tvalid still high 0.5 ns into core reset");
    endtask

    static task release_core_reset();
      @(posedge core_clk);
      #(period_ns * 0.41);
      core_rst_n = 1'b1;
    endtask

    // Traffic policies
    static task vary_policies();
      while (policies_on) begin
        case (random_range(0, 3))
          0: source.gap_percent = 0;
          1: source.gap_percent = 10;
          2: source.gap_percent = 40;
          default: source.gap_percent = 80;
        endcase
        source.gap_longest = random_range(1, 12);
        if (!sink_locked) begin
          sink.stall_percent = 0;
          case (random_range(0, 4))
            0: sink.ready_percent = 100;
            1: sink.ready_percent = 90;
            2: sink.ready_percent = 50;
            3: sink.ready_percent = 15;
            default: begin
              sink.ready_percent = 100;
              sink.stall_percent = 2;
              sink.stall_longest = random_range(20, 600);
            end
          endcase
        end
        core_cycles(random_range(200, 3000));
      end
    endtask

    // Runs

    static task test_workload();
      int  ids[$];
      int  first;
      int  last;
      real interval;
      load("workload.vec", ids);
      source.gap_percent = 0;
      sink.ready_percent = 100;
      power_up();
      set_enable(1'b1);
      plan_grouped(ids, 1023, 1'b0);
      run_plan();
      drain();
      check_counters();
      if (scoreboard.first_beats.size() < 8) begin
        fail("too few packets to measure the tone interval");
        return;
      end
      // A burst goes in at one tone every four cycles while slots are free
      checks++;
      for (int i = 1; i < 200 && i < scoreboard.tone_starts.size(); i++) begin
        if (scoreboard.tone_starts[i] - scoreboard.tone_starts[i - 1] != 4) begin
          fail($sformatf("tone %0d of the burst went in %0d cycles after the one before", i,
                         scoreboard.tone_starts[i] - scoreboard.tone_starts[i - 1]));
          break;
        end
      end

      first = scoreboard.first_beats.size() / 4;
      last = 3 * scoreboard.first_beats.size() / 4;
      interval = real'(scoreboard.first_beats[last] - scoreboard.first_beats[first]) / real'(last - first);
      $display("FIGURE tone_interval_cycles %.2f", interval);
      checks++;
      if (interval > 96.0) fail($sformatf("tone interval %.2f cycles, over 96", interval));

      // The schedules give 81 cycles at LANES = 1, and the factor unit's 65
      // above it
      if (interval > (lanes == 1 ? 81.5 : 65.5)) begin
        fail($sformatf("tone interval %.2f cycles, over the %0d of the schedules at LANES = %0d",
                       interval, lanes == 1 ? 81 : 65, lanes));
      end
    endtask

    // Waits for the input to stop with every ring slot in use. Short slots
    // hold the input back until the Gram array reaches them, which can take
    // a whole ring of tones, so the wait for the first stop is long.
    static task wait_full();
      int quiet = 0;
      int accepted = scoreboard.tones_accepted;
      while (scoreboard.in_flight < RING_SLOTS && quiet < 40000) begin
        @(posedge core_clk);
        quiet = scoreboard.tones_accepted == accepted ? quiet + 1 : 0;
        accepted = scoreboard.tones_accepted;
      end
      core_cycles(3000);
      checks++;
      if (scoreboard.in_flight != RING_SLOTS) begin
        fail($sformatf("input stalled with %0d tones in flight, expected %0d", scoreboard.in_flight, RING_SLOTS));
      end
    endtask

    static task full_ring(int ids[$]);
      logic [15:0] values[$];
      int          found[$];
      noise_by_size(ids, values);
      members(ids, values[0], found);
      sink_locked = 1'b1;
      sink.hold = 1'b1;
      plan_slot(found, 300);
      run_plan();
      wait_full();
      sink.hold = 1'b0;
      sink_locked = 1'b0;
    endtask

    static task test_random();
      int ids[$];
      load("random.vec", ids);
      shuffle(ids);
      random_user = 1'b1;
      power_up();
      set_enable(1'b1);
      policies_on = 1'b1;
      fork
        vary_policies();
      join_none
      plan_grouped(ids, seed % 2 == 1 ? 24 : 60, 1'b1);
      run_plan();
      drain();
      check_counters();
      full_ring(ids);
      drain();
      policies_on = 1'b0;
      check_counters();
      check_config_registers();
    endtask

    static task test_corners();
      int ids[$];
      int repeated[$];
      load("corners.vec", ids);
      power_up();
      set_enable(1'b1);

      // One tone at a time, with its floor count read back, and the latency
      // of an idle engine
      foreach (ids[i]) begin
        plan_tone(ids[i], 1'b1, NORMAL, 1);
        run_plan();
        drain();
        checks++;
        if (scoreboard.latency_last < latency_least || scoreboard.latency_last > latency_least + 17) begin
          fail($sformatf("latency %0d cycles, expected %0d to %0d at LANES = %0d", scoreboard.latency_last,
                         latency_least, latency_least + 17, lanes));
        end
        settle();
        check_register(PIVOT_FLOORS, scoreboard.pivot_floors[15:0]);
      end
      $display("FIGURE tone_latency_min_cycles %0d", scoreboard.latency_least);
      $display("FIGURE tone_latency_max_cycles %0d", scoreboard.latency_most);

      // Back to back, with backpressure
      sink.ready_percent = 60;
      repeat (3) foreach (ids[i]) repeated.push_back(ids[i]);
      plan_grouped(repeated, 1023, 1'b0);
      run_plan();
      drain();
      check_counters();
    endtask

    static task test_core_reset();
      int          ids[$];
      int          first[$];
      int          second[$];
      logic [15:0] values[$];
      int          taken;
      load("workload.vec", ids);
      load("random.vec", ids);
      noise_by_size(ids, values, 2);
      members(ids, values[0], first);
      members(ids, values[1], second);
      sink.ready_percent = 70;
      power_up();
      set_enable(1'b1);
      plan_slot(first, 20, 20);
      run_plan();
      drain();

      // Reset with the output in mid-packet and the input in mid-tone
      sink.hold = 1'b1;
      plan_slot(first, 8, 20);
      run_plan();
      wait_sent();
      while (!m_axis_tvalid) @(posedge core_clk);
      taken = sink.accepted;
      sink.budget = 2;
      sink.hold = 1'b0;
      while (sink.accepted < taken + 2) @(posedge core_clk);
      queue_beats(second[0], 0, 1);
      wait_sent();
      source.hold = 1'b1;
      queue_beats(second[0], 2, 3);
      @(posedge core_clk);
      #(period_ns * 0.5);
      source.hold = 1'b0;
      @(posedge core_clk);
      assert_core_reset();
      if (!s_axis_tvalid || source.pending() != 2) fail("bench: beat 2 was not waiting when core reset came");

      // The ring still works in core reset; the new noise variance must reach
      // the core with its first configuration copy.
      ring.write_register(NOISE_VAR, values[1]);
      check_register(CONTROL, 16'h0001);
      core_cycles(30);
      release_core_reset();
      sink.budget = -1;

      // Beats before the next start of slot are discarded
      queue_tone(second[1], 1'b0);
      wait_sent();
      check_counters();
      configure(values[1], 20);
      plan_slot(second, 20, 20);
      run_plan();
      drain();
      check_counters();
      check_config_registers();

      // Resets at random times in traffic
      policies_on = 1'b1;
      fork
        vary_policies();
      join_none
      for (int round = 0; round < 3; round++) begin
        fork
          begin
            for (int slot = 0; slot < 3; slot++) begin
              members(ids, values[random_range(0, values.size() > 3 ? 3 : values.size() - 1)], first);
              plan_slot(first, random_range(5, 30));
            end
            run_plan();
          end
          begin
            core_cycles(random_range(300, 4000));
            assert_core_reset();
            core_cycles(random_range(3, 40));
            release_core_reset();
          end
        join
        drain();
        check_counters();
      end
      policies_on = 1'b0;
    endtask

    static task test_ring_reset();
      int          ids[$];
      int          first[$];
      int          second[$];
      logic [15:0] values[$];
      int          id;
      load("workload.vec", ids);
      load("random.vec", ids);
      noise_by_size(ids, values, 2);
      members(ids, values[0], first);
      members(ids, values[1], second);
      power_up();
      set_enable(1'b1);

      // Ring reset in mid-frame, with the ring well filled
      source.gap_percent = 0;
      sink.hold = 1'b1;
      plan_slot(first, 200);
      run_plan();
      while (scoreboard.in_flight < 100) @(posedge core_clk);
      id = ring.post_reset_mid_frame(ring.frame_bytes(1'b1, 3'd0, NOISE_VAR, 16'h1234), 2, 50);
      while (ring_rst_n) @(posedge ring_clk);
      ring_cycles(10);
      sink.hold = 1'b0;
      sink.ready_percent = 70;
      ring.wait_done(id);

      // A frame in the first cycle after reset is ignored
      id = ring.post_reset(10, 1'b1, ring.frame_bytes(1'b1, 3'd0, CONTROL, 16'h0001));
      ring.wait_done(id);
      ring_cycles(20);
      check_config_registers();
      check_register(STATUS, 16'h0000, 16'h0001);
      ring_cycles(100);

      // One three cycles after reset is taken, and traffic resumes. The rest
      // of the slot keeps the noise variance it started with.
      id = ring.post_reset(6);
      ring.wait_done(id);
      set_enable(1'b1);
      checks++;
      if (ring.last_start_edge != ring.release_edge + 3) begin
        fail($sformatf("bench: the enable frame began %0d cycles after ring reset, not 3",
                       ring.last_start_edge - ring.release_edge));
      end
      check_register(STATUS, 16'h0001, 16'h0001);
      members(ids, values[1], second);
      plan_slot(second, 30);
      run_plan();
      drain();
      check_counters();

      // Ring resets at random times in traffic
      policies_on = 1'b1;
      fork
        vary_policies();
      join_none
      for (int round = 0; round < 3; round++) begin
        members(ids, values[random_range(0, values.size() > 3 ? 3 : values.size() - 1)], first);
        plan_slot(first, random_range(20, 60));
        run_plan();
        wait_starts();
        core_cycles(random_range(100, 2000));
        id = ring.post_reset(random_range(3, 60));
        ring.wait_done(id);
        ring_cycles(random_range(0, 10));
        set_enable(1'b1);
        drain();
      end
      policies_on = 1'b0;
      check_counters();
      check_config_registers();

      capture_sweep(ids, values);
      phase_sweep(ids, values);
      first_cycle_core(ids, values);
    endtask

    // Ring resets at twelve phases of core_clk, from just after a rising edge
    // to just before the next, each in a stream of tones. Every other reset
    // ends with a write of enable in the first ring cycle, which the node
    // must ignore. The others get the enable write at the earliest, so that
    // it falls in the first handshake after the reset.
    static task phase_sweep(int ids[$], logic [15:0] values[$]);
      int found[$];
      int next = 0;
      int mid_tone = 0;
      source.gap_percent = 0;
      sink.ready_percent = 100;
      sink.stall_percent = 0;
      for (int k = 0; k < 12; k++) begin
        real         phase = k == 0 ? 0.01 : k == 11 ? period_ns - 0.01 : period_ns * k / 11.0;
        logic [15:0] s2 = values[k % 2];
        bit          frame_first = k % 2 == 0;
        int          accepted = scoreboard.tones_accepted;
        int          fall = 0;
        int          beat_at_clear = 0;
        realtime     rise_time = -1.0;
        realtime     byte_3_time;
        realtime     lowest;
        realtime     highest;

        // Tones flowing
        members(ids, s2, found);
        configure(s2, 12);
        set_enable(1'b1);
        for (int i = 0; i < 12; i++) queue_tone(found[next++ % found.size()], i == 0);
        while (scoreboard.tones_accepted < accepted + 2) @(posedge core_clk);
        do @(negedge core_clk); while (scoreboard.beat != k % 4);
        if (!s_axis_tready || ring.busy) fail_now("bench: the input was not taking tones when the ring reset was due");

        // Ring reset at the phase, and enable written again once it has ended
        @(posedge core_clk);
        #(phase);
        enable_write = 0;
        second_handshake_time = -1.0;
        fork
          begin
            ring.reset_now(random_range(1, 4), frame_first, ring.frame_bytes(1'b1, 3'd0, CONTROL, 16'h0001));
            scoreboard.enable_low = 1'b0;
            enable_write = ring.post(1'b1, 3'd0, CONTROL, 16'h0001);
          end
          begin
            @(posedge ring_rst_n);
            repeat (SECOND_HANDSHAKE_EDGE) @(posedge ring_clk);
            second_handshake_time = $realtime;
          end
        join_none

        // tready after each edge: still high before the enable copy can
        // clear, and low at every tone boundary once it must have
        for (int edge_number = 1; edge_number <= RING_RESET_READY_LOW + 8; edge_number++) begin
          @(posedge core_clk);
          @(negedge core_clk);
          if (!s_axis_tready && fall == 0) fall = edge_number;
          if (edge_number == RING_RESET_READY_HIGH + 1) beat_at_clear = scoreboard.beat;
          checks++;
          if (edge_number <= RING_RESET_READY_HIGH && !s_axis_tready) begin
            fail($sformatf("ring reset %.3f ns after a core_clk edge: s_axis_tready low after edge %0d, expected high through edge %0d",
                           phase, edge_number, RING_RESET_READY_HIGH));
          end
          if (edge_number >= RING_RESET_READY_LOW && scoreboard.beat == 0 && s_axis_tready) begin
            fail($sformatf("ring reset %.3f ns after a core_clk edge: s_axis_tready high at a tone boundary after edge %0d",
                           phase, edge_number));
          end
        end
        if (beat_at_clear != 0) mid_tone++;

        // The tone under way completes, and the next one waits at its first beat
        core_cycles(20);
        checks++;
        if (scoreboard.beat != 0 || !s_axis_tvalid || s_axis_tready) begin
          fail($sformatf("ring reset %.3f ns after a core_clk edge: input at beat %0d, tvalid %b, tready %b after it",
                         phase, scoreboard.beat, s_axis_tvalid, s_axis_tready));
        end
        fork
          begin
            while (!s_axis_tready) @(negedge core_clk);
            rise_time = core_edge_time;
          end
        join_none
        wait (enable_write != 0);
        ring.wait_done(enable_write);
        byte_3_time = ring.last_end_time;
        while (rise_time < 0.0 && $realtime - byte_3_time < 1000.0) @(posedge core_clk);

        // A write reaches the core copy 2 to 8 ring cycles and 2 to 3 core
        // cycles after byte 3, and tready rises one core cycle later.
        lowest = 2 * 40.0 + 3 * period_ns;
        highest = 8 * 40.0 + 4 * period_ns;
        checks++;
        if (rise_time < 0.0 || rise_time - byte_3_time < lowest - 0.01 || rise_time - byte_3_time > highest + 0.01) begin
          fail($sformatf("ring reset %.3f ns after a core_clk edge: s_axis_tready rose %.1f ns after byte 3 of the enable write, expected %.1f to %.1f ns",
                         phase, rise_time - byte_3_time, lowest, highest));
        end

        // A write in the first handshake goes with the second. Its request
        // passes two synchronizer flops and is captured at the third core
        // edge, or the fourth where the synchronizer takes a cycle more.
        if (!frame_first) begin
          checks++;
          if (ring.last_start_edge != ring.release_edge + 3) begin
            fail($sformatf("bench: the enable write began %0d ring cycles after the release, not 3",
                           ring.last_start_edge - ring.release_edge));
          end
          lowest = 3 * period_ns;
          highest = 5 * period_ns;
          checks++;
          if (rise_time - second_handshake_time <= lowest || rise_time - second_handshake_time > highest + 0.01) begin
            fail($sformatf("ring reset %.3f ns after a core_clk edge: s_axis_tready rose %.1f ns after ring_clk edge %0d of the release, expected %.1f to %.1f ns",
                           phase, rise_time - second_handshake_time, SECOND_HANDSHAKE_EDGE, lowest, highest));
          end
        end
        $display("ring reset %.3f ns after a core_clk edge: tready low from edge %0d, input at beat %0d at the clear, enable back %.1f ns after byte 3 and %.1f ns after ring_clk edge %0d of the release",
                 phase, fall, beat_at_clear, rise_time - byte_3_time, rise_time - second_handshake_time, SECOND_HANDSHAKE_EDGE);
        settle();
        wait_sent();
      end
      drain();
      check_counters();
      check_config_registers();
      $display("%0d ring resets across the core_clk period, %0d with a tone under way at the clear", 12, mid_tone);
      checks++;
      if (mid_tone == 0 || mid_tone == 12) fail($sformatf("bench: %0d of 12 ring resets met a tone under way", mid_tone));
    endtask

    // A core reset with a beat on the port. The beat offered at the first
    // edge after the release must wait for the configuration copy, which
    // the scoreboard sees in the first cycle and in the noise variance
    // written during the reset, and is then discarded by the
    // resynchronization.
    static task first_cycle_core(int ids[$], logic [15:0] values[$]);
      int      found[$];
      int      taken;
      int      discarded;
      int      first = 0;
      realtime released;
      members(ids, values[1], found);
      source.gap_percent = 0;
      configure(values[0], 4);
      set_enable(1'b1);
      source.hold = 1'b1;
      assert_core_reset();

      source.push(random_beat(), 1'b0, 1'b0);
      ring.write_register(NOISE_VAR, values[1]);
      plan_slot(found, 4, 4);
      run_plan();
      source.hold = 1'b0;
      core_cycles(3);
      checks++;
      if (!s_axis_tvalid) fail("bench: no beat waiting at the end of the core reset");

      taken = source.accepted;
      discarded = scoreboard.discarded;
      release_core_reset();
      released = $realtime;
      for (int edge_number = 1; edge_number <= 100 && first == 0; edge_number++) begin
        @(posedge core_clk);
        @(negedge core_clk);
        if (source.accepted != taken) first = edge_number;
      end
      $display("first beat after the core reset taken at edge %0d, %.1f ns after the release", first, core_edge_time - released);
      checks++;
      if (first == 0 || core_edge_time - released > FIRST_COPY_NS + 2 * period_ns) begin
        fail($sformatf("first beat after the core reset taken at edge %0d, %.1f ns after the release, expected within %.1f ns",
                       first, core_edge_time - released, FIRST_COPY_NS + 2 * period_ns));
      end
      drain();
      checks++;
      if (scoreboard.discarded != discarded + 1) fail("bench: the beat offered after the core reset was not taken while resynchronizing");
      check_counters();
    endtask

    // Ring resets swept across the configuration handshake
    // After a release the handshake runs on a fixed ring_clk schedule, one
    // every 7 ring cycles (280 ns) at core periods under 13 ns, so the time
    // of the next reset after the release sets the phase it meets. Each step
    // resets 66 ring cycles after the last release, once the configuration
    // written since is back in the core, plus an offset that grows by 3/4 of
    // a core cycle a step across two handshakes.
    static task capture_sweep(int ids[$], logic [15:0] values[$]);
      int      found[$];
      int      next = 0;
      int      steps = int'($ceil(560.0 / (period_ns * 0.75)));
      realtime released;
      realtime reset_at;
      realtime lead;
      realtime longest = 0.0;
      $display("%0t: %0d ring resets in steps of %.2f ns", $time, steps, period_ns * 0.75);
      source.gap_percent = 0;
      sink.ready_percent = 90;
      sink.stall_percent = 0;
      ring.wait_idle();
      ring.reset_now(random_range(1, 4));
      released = $realtime;

      // One slot of four tones a step, the noise variance alternating
      for (int k = 0; k < steps; k++) begin
        logic [15:0] s2 = values[k % 2];
        members(ids, s2, found);

        // Start of slot waits for enable
        queue_tone(found[next++ % found.size()], 1'b1);
        check_register(STATUS, 16'h0000, 16'h0001);
        checks++;
        if (!s_axis_tvalid || s_axis_tready || scoreboard.beat != 0) begin
          fail($sformatf("tvalid %b, tready %b at beat %0d after a ring reset, expected a tone held at its first beat",
                         s_axis_tvalid, s_axis_tready, scoreboard.beat));
        end

        // Configuration written again
        ring.write_register(NOISE_VAR, s2);
        ring.write_register(TONES_PER_SLOT, 16'd4);
        scoreboard.config_s2 = s2;
        scoreboard.config_tones = 10'd4;
        set_enable(1'b1);
        check_register(STATUS, 16'h0001, 16'h0001);

        // Rest of the slot, a few cycles before the next reset
        if ($realtime - released > longest) longest = $realtime - released;
        lead = random_range(1, 8) * period_ns;
        reset_at = released + 66 * 40.0 + k * period_ns * 0.75;
        if (reset_at - lead < $realtime) fail_now("bench: configuration took longer than 66 ring cycles after ring reset");
        #(reset_at - lead - $realtime);
        for (int i = 0; i < 3; i++) queue_tone(found[next++ % found.size()], 1'b0);
        #(lead);
        ring.reset_now(random_range(1, 4));
        released = $realtime;
      end
      $display("%0d ring resets swept, enable read back %.0f ns after release at most", steps, longest);

      // Tones held back by the last reset
      configure(values[0], 4);
      set_enable(1'b1);
      drain();
      check_counters();
      check_config_registers();
    endtask

    static task test_registers();
      int          ids[$];
      int          first[$];
      int          second[$];
      logic [15:0] values[$];
      logic [15:0] value;
      logic [15:0] previous;
      int          low;
      load("workload.vec", ids);
      load("random.vec", ids);
      noise_by_size(ids, values, 2);
      members(ids, values[0], first);
      members(ids, values[1], second);
      power_up();

      // Reset values, and error responses from unused registers
      check_config_registers();
      for (int register = 3; register < 16; register++) check_register(register[3:0], 16'h0000, register == 3 ? 16'h0003 : 16'hffff);

      // Every writable register, with patterns
      for (int i = 0; i < 6; i++) begin
        logic [15:0] pattern = i == 0 ? 16'hffff : i == 1 ? 16'h0000 : i == 2 ? 16'ha5a5 :
                               i == 3 ? 16'h5a5a : i == 4 ? 16'h8001 : 16'hfc00;
        ring.write_register(NOISE_VAR, pattern);
        ring.write_register(TONES_PER_SLOT, pattern);
        check_config_registers();
      end
      ring.write_register(CONTROL, 16'hffff);
      check_config_registers();
      ring.write_register(CONTROL, 16'h0000);
      check_config_registers();

      // Writes to read-only and unused registers change nothing
      for (int register = 3; register < 16; register++) ring.write_register(register[3:0], 16'hffff);
      for (int register = 3; register < 16; register++) check_register(register[3:0], 16'h0000, register == 3 ? 16'h0003 : 16'hffff);
      check_config_registers();

      // Frames for other nodes, back to back with node 0 frames
      for (int i = 0; i < 40; i++) begin
        logic [2:0]  node = random_range(0, 7);
        logic [3:0]  register = random_range(0, 15);
        logic [15:0] data = random_word();
        if (node == 0) void'(ring.post(random_word() % 2 == 0, 3'd0, register, register == CONTROL ? data & 16'h0001 : data));
        else void'(ring.post(random_word() % 2 == 0, node, register, data, 8'(random_word())));
      end
      ring.wait_idle();
      check_config_registers();

      // Frames cut short pass on and change nothing; bytes after the fourth
      // are dropped
      ring.write_register(NOISE_VAR, 16'h0055);
      void'(ring.post_bytes(ring.frame_bytes(1'b1, 3'd0, NOISE_VAR, 16'h1111), 1));
      void'(ring.post_bytes(ring.frame_bytes(1'b1, 3'd0, NOISE_VAR, 16'h2222), 2));
      void'(ring.post_bytes(ring.frame_bytes(1'b1, 3'd0, NOISE_VAR, 16'h3333), 3));
      void'(ring.post_bytes(ring.frame_bytes(1'b1, 3'd0, CONTROL, 16'h0001), 3));
      void'(ring.post_bytes(ring.frame_bytes(1'b1, 3'd5, NOISE_VAR, 16'h4444), 3));
      void'(ring.post_bytes(ring.frame_bytes(1'b0, 3'd0, TONES_PER_SLOT, 16'h0000), 3));
      void'(ring.post_bytes(ring.frame_bytes(1'b0, 3'd0, NOISE_VAR, 16'h0000) | 64'hee_0000_0000, 5));
      void'(ring.post_bytes(ring.frame_bytes(1'b1, 3'd0, TONES_PER_SLOT, 16'h0123) | 64'h77ee_0000_0000, 6));
      ring.wait_idle();
      check_config_registers();

      // Enable cleared after beat 1 does not cut the tone
      set_enable(1'b1);
      configure(values[0], 8);
      queue_tone(first[0], 1'b1);
      queue_tone(first[1], 1'b0);
      queue_tone(first[2], 1'b0);
      queue_beats(first[3], 0, 1);
      wait_sent();
      set_enable(1'b0);
      queue_beats(first[3], 2, 3);
      core_cycles(20);
      checks++;
      if (source.pending() != 0) fail("the tone in progress stalled when enable was cleared");
      queue_tone(first[4], 1'b0);
      ring_cycles(100);
      check_register(STATUS, 16'h0000, 16'h0001);
      checks++;
      if (source.pending() != 4) fail("a tone started while enable was low");
      set_enable(1'b1);
      check_register(STATUS, 16'h0001, 16'h0001);

      // Slot length written in mid-slot applies at the next start of slot
      queue_tone(first[5], 1'b0);
      queue_tone(first[6], 1'b0);
      queue_tone(first[7], 1'b0);
      wait_starts();
      configure(values[0], 8);
      for (int i = 0; i < 4; i++) queue_tone(first[i], i == 0);
      wait_sent();
      ring.write_register(TONES_PER_SLOT, 16'd5);
      settle();
      for (int i = 4; i < 8; i++) queue_tone(first[i], 1'b0);
      plan_slot(first, 5, 5);
      run_plan();

      // So does a noise variance written in mid-slot
      wait_starts();
      configure(values[0], 5);
      queue_tone(first[0], 1'b1);
      queue_tone(first[1], 1'b0);
      wait_sent();
      ring.write_register(NOISE_VAR, values[1]);
      settle();
      for (int i = 2; i < 5; i++) queue_tone(first[i], 1'b0);
      plan_slot(second, 5, 5);
      run_plan();
      drain();
      check_counters();

      // Status read while tones complete: always a whole value within its age
      sink.ready_percent = 50;
      configure(values[0], 400);
      plan_slot(first, 400, 400);
      fork
        run_plan();
      join_none
      previous = 0;
      for (int i = 0; i < 60; i++) begin
        low = scoreboard.tone_count;
        ring_cycles(random_range(30, 60));
        ring.read_register(TONE_COUNT, value);
        checks++;
        if (value < low || value > scoreboard.tone_count || value < previous) begin
          fail($sformatf("TONE_COUNT read %0d, expected %0d to %0d", value, low, scoreboard.tone_count));
        end
        previous = value;
      end
      drain();
      check_counters();
      check_config_registers();

      noise_in_ring(ids, values);
    endtask

    // A slot's s2 stays with its tones however long they wait in the ring.
    // NOISE_VAR is written behind one long slot, then behind short slots
    // that fill the s2 queue and hold the input for thousands of cycles.
    static task noise_in_ring(int ids[$], logic [15:0] values[$]);
      int first[$];
      int second[$];
      int found[$];
      int lengths[$] = '{4, 1, 3, 2, 4, 1};
      int base = scoreboard.in_flight_at_start.size();
      int stall = 0;
      bit watching = 1'b1;
      members(ids, values[0], first);
      members(ids, values[1], second);
      source.gap_percent = 0;
      sink.ready_percent = 100;

      // Long slot, new NOISE_VAR, next slot
      plan_slot(first, 240, 240);
      plan_slot(second, 40, 40);
      run_plan();
      wait_starts();
      checks++;
      if (scoreboard.in_flight_at_start[base + 1] < 150) begin
        fail($sformatf("bench: only %0d tones in flight at the second start of slot",
                       scoreboard.in_flight_at_start[base + 1]));
      end
      drain();
      check_counters();

      // Short slots queued behind a long one
      // With enable on and ring slots free, only a full s2 queue holds a
      // tone back at a tone boundary. The margin of eight slots covers the
      // cycles by which in_flight leads the core's own count.
      fork
        while (watching) begin
          @(posedge core_clk);
          if (s_axis_tvalid && !s_axis_tready && scoreboard.beat == 0 && !scoreboard.resync &&
              !scoreboard.enable_low && scoreboard.in_flight < RING_SLOTS - 8) begin
            stall++;
          end
        end
      join_none
      plan_slot(second, 240, 240);
      foreach (lengths[i]) begin
        members(ids, values[i + 2], found);
        plan_slot(found, lengths[i], lengths[i]);
      end
      plan_slot(first, 20, 20);
      run_plan();
      drain();
      watching = 1'b0;
      check_counters();
      $display("input held at a tone boundary by the s2 queue for %0d cycles", stall);
      checks++;
      if (stall < 1000) fail($sformatf("input held by the s2 queue for %0d cycles, expected thousands", stall));
      for (int i = base; i < scoreboard.in_flight_at_start.size(); i++) begin
        $display("start of slot %0d: %0d tones in flight", i - base, scoreboard.in_flight_at_start[i]);
      end
    endtask

    static task test_framing();
      int          ids[$];
      int          first[$];
      logic [15:0] values[$];
      int          next = 0;
      int          errors_before;
      load("workload.vec", ids);
      load("random.vec", ids);
      noise_by_size(ids, values, 2);
      members(ids, values[0], first);
      sink.ready_percent = 80;
      power_up();
      set_enable(1'b1);

      // A whole slot, then each kind of framing error followed by resync
      for (int i = 0; i < 6; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      for (int i = 0; i < 3; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      plan_tone(first[next++ % first.size()], 1'b0, EARLY_LAST_1);
      plan_tone(first[next++ % first.size()], 1'b0);
      plan_tone(first[next++ % first.size()], 1'b0);
      for (int i = 0; i < 2; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      plan_tone(first[next++ % first.size()], 1'b0, MISSING_LAST);
      plan_tone(first[next++ % first.size()], 1'b0);
      for (int i = 0; i < 4; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      plan_tone(first[next++ % first.size()], 1'b0, EARLY_LAST_0);
      for (int i = 0; i < 1; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      plan_tone(first[next++ % first.size()], 1'b0, EARLY_LAST_2);
      plan_tone(first[next++ % first.size()], 1'b0);
      for (int i = 0; i < 3; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      plan_tone(first[next++ % first.size()], 1'b0, LONG_TONE);
      plan_tone(first[next++ % first.size()], 1'b0);

      // Slot errors: a start of slot early, then one late
      for (int i = 0; i < 6; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      for (int i = 0; i < 3; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      for (int i = 0; i < 8; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      for (int i = 0; i < 6; i++) plan_tone(first[next++ % first.size()], i == 0, NORMAL, 6);
      run_plan();
      drain();
      check_counters();
      checks++;
      if (scoreboard.frame_errors != 5 || scoreboard.slot_errors != 3) begin
        fail($sformatf("bench: %0d framing and %0d slot errors planned, model has %0d and %0d",
                       5, 3, scoreboard.frame_errors, scoreboard.slot_errors));
      end

      // Out of sync until the next start of slot
      plan_tone(first[next++ % first.size()], 1'b0, EARLY_LAST_1);
      plan_tone(first[next++ % first.size()], 1'b0);
      run_plan();
      drain();
      check_counters();
      plan_slot(first, 6, 6);
      run_plan();
      drain();
      check_counters();

      // Dropped tones give back their slots: the ring still fills to 256
      sink.hold = 1'b1;
      plan_slot(first, 240, 300);
      for (int i = 0; i < 10; i++) begin
        plan_tone(first[next++ % first.size()], 1'b0, i % 2 == 0 ? MISSING_LAST : EARLY_LAST_2);
        plan_tone(first[next++ % first.size()], 1'b1, NORMAL, 300);
      end
      for (int i = 0; i < 20; i++) plan_tone(first[next++ % first.size()], 1'b0);
      run_plan();
      wait_full();
      sink.hold = 1'b0;
      drain();
      check_counters();

      // FRAME_ERRORS saturates
      // A start of slot with TLAST on beat 0 ends the resync and is dropped
      // at once, so every such beat counts one error and the counter passes
      // 16'hffff within half a millisecond.
      errors_before = scoreboard.frame_errors;
      for (int i = errors_before; i < 16'hffff + 40; i++) queue_tone(first[0], 1'b1, EARLY_LAST_0);
      wait_sent();
      checks++;
      if (scoreboard.frame_errors != 16'hffff) begin
        fail($sformatf("bench: %0d framing errors sent after %0d, model has %0d",
                       16'hffff + 40 - errors_before, errors_before, scoreboard.frame_errors));
      end
      plan_slot(first, 6, 6);
      run_plan();
      drain();
      check_counters();

      slot_length(first);
    endtask

    // Slots one tone long and one tone short at TONES_PER_SLOT = 64. Every
    // tone gives a packet with its own TLAST, and the index runs on past 63
    // until the next flag.
    static task slot_length(int first[$]);
      int lengths[$] = '{65, 63, 4};
      int slot_errors = scoreboard.slot_errors;
      int packets = sink.packets;
      int base = sink.indices.size();
      int expected[$];
      source.gap_percent = 0;
      sink.ready_percent = 100;

      // Tone 65 comes without the flag where one is expected
      plan_slot(first, lengths[0], 64);
      run_plan();
      wait_sent();
      settle();
      check_register(SLOT_ERRORS, 16'(slot_errors + 1));

      // The next start of slot comes a tone late
      plan_slot(first, lengths[1], 64);
      run_plan();
      wait_sent();
      settle();
      check_register(SLOT_ERRORS, 16'(slot_errors + 2));

      // and the one after it a tone early
      plan_slot(first, lengths[2], 64);
      run_plan();
      drain();
      check_counters();
      check_register(SLOT_ERRORS, 16'(slot_errors + 3));

      // Indices from the sink
      foreach (lengths[slot]) for (int i = 0; i < lengths[slot]; i++) expected.push_back(i);
      checks++;
      if (sink.packets - packets != expected.size() || sink.indices.size() - base != expected.size()) begin
        fail($sformatf("%0d packets with TLAST and %0d first beats for %0d tones", sink.packets - packets,
                       sink.indices.size() - base, expected.size()));
      end
      foreach (expected[i]) begin
        if (base + i < sink.indices.size() && sink.indices[base + i] != expected[i]) begin
          fail($sformatf("packet %0d of the slot length cases has tone index %0d, expected %0d", i,
                         sink.indices[base + i], expected[i]));
          break;
        end
      end
    endtask

    // Frames for other nodes and reads, beside whatever the run does
    static task ring_chatter();
      while (policies_on) begin
        logic [2:0] node = random_range(0, 7);
        ring_cycles(random_range(5, 200));
        if (node == 0) void'(ring.post(1'b0, 3'd0, random_range(0, 15), 16'h0000));
        else void'(ring.post(random_word() % 2 == 0, node, random_range(0, 15), 16'(random_word()), 8'(random_word())));
      end
    endtask

    static function int random_variant();
      case (random_range(0, 4))
        0: return EARLY_LAST_0;
        1: return EARLY_LAST_1;
        2: return EARLY_LAST_2;
        3: return MISSING_LAST;
        default: return LONG_TONE;
      endcase
    endfunction

    // Everything at once: slots of both files under random traffic, with
    // one disturbance a round
    static task test_soak();
      int          ids[$];
      int          extra[$];
      int          found[$];
      logic [15:0] values[$];
      load("workload.vec", ids);
      load("random.vec", extra);
      noise_by_size(ids, values, 2);
      power_up();
      set_enable(1'b1);
      policies_on = 1'b1;
      fork
        vary_policies();
        ring_chatter();
      join_none
      for (int round = 0; round < 10; round++) begin
        int kind = random_range(0, 5);
        int count;
        for (int slot = 0; slot < 2; slot++) begin
          members(ids, values[random_range(0, values.size() - 1)], found);
          shuffle(found);
          plan_slot(found, random_range(3, 60));
        end
        found = extra;
        shuffle(found);
        found = found[0:9];
        plan_grouped(found, 4, 1'b1);
        count = 1;
        while (count < plan.size() && !plan[count].start) count++;
        case (kind)
          1: plan[random_range(1, count - 1)].variant = random_variant();
          2: plan[0].length = count + random_range(1, 3);
          3: plan[0].length = count > 2 ? count - 1 : count + 1;
          default: ;
        endcase
        $display("round %0d: %0d tones, disturbance %0d", round, plan.size(), kind);
        if (kind == 4) begin
          fork
            run_plan();
            begin
              core_cycles(random_range(100, 3000));
              assert_core_reset();
              core_cycles(random_range(3, 40));
              release_core_reset();
            end
          join
        end else begin
          run_plan();
        end
        wait_starts();
        if (kind == 5) begin
          int id;
          core_cycles(random_range(0, 1500));
          id = ring.post_reset(random_range(3, 40));
          ring.wait_done(id);
          set_enable(1'b1);
        end else if (kind == 0) begin
          core_cycles(random_range(0, 1500));
          set_enable(1'b0);
          core_cycles(random_range(0, 2000));
          set_enable(1'b1);
        end
        drain();
        check_counters();
      end
      policies_on = 1'b0;
      ring.wait_idle();
      check_config_registers();
    endtask

  endclass

  // Output timing
  // With no delays in the design, every core output moves in the time step
  // of a core_clk rising edge, and only the core reset may move one between
  // edges. A core register cleared straight from ring_rst_n would show here
  // as a change at the ring reset's own time. The ring outputs likewise move
  // only at a ring_clk edge or the ring reset.
  realtime core_edge_time = -1.0;
  realtime core_reset_time = -1.0;
  realtime ring_edge_time = -1.0;
  realtime ring_reset_time = -1.0;
  bit      outputs_reset = 1'b0;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;
  always @(negedge ring_rst_n) ring_reset_time = $realtime;

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    outputs_reset = 1'b1;
  end

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tuser or m_axis_tdata) begin
    if (outputs_reset && $realtime != core_edge_time && $realtime != core_reset_time) begin
      Bench::fail($sformatf("core output moved %.3f ns after a core_clk edge (tready %b, tvalid %b, ring_rst_n %b)",
                            $realtime - core_edge_time, s_axis_tready, m_axis_tvalid, ring_rst_n));
    end
  end

  always @(ring_out_valid or ring_out_data) begin
    if (outputs_reset && $realtime != ring_edge_time && $realtime != ring_reset_time) begin
      Bench::fail($sformatf("ring output moved %.3f ns after a ring_clk edge", $realtime - ring_edge_time));
    end
  end

  // Watchdog
  initial begin : watchdog
    Bench::core_cycles(10);
    forever begin
      Bench::core_cycles(1000);
      if ((source.pending() > 0 || scoreboard.packets.size() > 0) &&
          scoreboard.cycle - scoreboard.last_progress > 60000) begin
        Bench::fail_now($sformatf("watchdog: no transfer in 60000 cycles, %0d beats waiting to go in, %0d packets to come out",
                           source.pending(), scoreboard.packets.size()));
      end
      if ($realtime > limit_us * 1000.0) Bench::fail_now($sformatf("watchdog: run longer than %0d us", limit_us));
    end
  end

  // Main
  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("lanes=%d", lanes));
    latency_least = lanes == 1 ? 216 : lanes == 2 ? 182 : 168;
    seed_random(seed);
    ring_phase_ns = 3.0 + real'(random_range(0, 3400)) / 100.0;
    $display("test %s seed %0d core clock %.3f ns ring clock phase %.2f ns", test, seed, period_ns, ring_phase_ns);
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase_ns);
        forever #20.0 ring_clk = ~ring_clk;
      end
    join_none
    #1 core_rst_n = 1'b0;
    case (test)
      "workload":   Bench::test_workload();
      "random":     Bench::test_random();
      "corners":    Bench::test_corners();
      "core_reset": Bench::test_core_reset();
      "ring_reset": Bench::test_ring_reset();
      "registers":  Bench::test_registers();
      "framing":    Bench::test_framing();
      "soak":       Bench::test_soak();
      default:      Bench::fail($sformatf("unknown test %s", test));
    endcase
    Bench::finish();
  end

endmodule
