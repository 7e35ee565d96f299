// Unit bench for nve_config_sync with both clocks at their real periods
`timescale 1ns / 1ps

module tb_nve_config_sync;

  localparam realtime RingPeriod = 40.0;
  localparam realtime CoreHalf = 3.571;
  localparam realtime ConfigWindow = 16 * RingPeriod;
  localparam realtime MirrorAge = 12 * RingPeriod;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_pin_n = 1'b1;
  logic        core_rst_pin_n = 1'b1;
  logic        ring_rst_n;
  logic        rst_n;
  logic        ring_rst_n_core;

  logic        cfg_enable_next = 1'b0;
  logic [15:0] cfg_s2_next = '0;
  logic [9:0]  cfg_tps_next = 10'd600;
  logic [1:0]  mirror_status;
  logic [15:0] mirror_tone_count;
  logic [15:0] mirror_frame_errors;
  logic [15:0] mirror_pivot_floors;
  logic [15:0] mirror_slot_errors;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [15:0] cfg_s2;
  logic [9:0]  cfg_tps;
  logic        ev_packet = 1'b0;
  logic        ev_frame_error = 1'b0;
  logic        ev_slot_error = 1'b0;
  logic [2:0]  factor_floors = '0;
  logic        factor_floors_valid = 1'b0;
  logic        deflate_floor = 1'b0;
  logic        in_sync = 1'b0;

  // Resets as the top level makes them
  nve_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  nve_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  nve_config_sync dut (.*);

  // The ring reset as the core sees it
  assign ring_rst_n_core = dut.ring_rst_n_core;

  // Clocks with a random phase between them
  realtime ring_phase;
  realtime core_phase;

  initial begin
    ring_phase = $urandom_range(0, 39999) / 1000.0;
    core_phase = $urandom_range(0, 7141) / 1000.0;
    fork
      begin
        #(ring_phase);
        forever #(RingPeriod / 2) ring_clk = ~ring_clk;
      end
      begin
        #(core_phase);
        forever #(CoreHalf) clk = ~clk;
      end
    join_none
  end

  int checks = 0;
  int failures = 0;

  // Random start state: nothing is checked before the first edge in reset
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;

  task automatic fail(string text);
    checks++;
    failures++;
    if (failures <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  task automatic check(logic condition, string text);
    if (condition) begin
      checks++;
    end else begin
      fail(text);
    end
  endtask

  // Next values of the ring registers, as the node would drive them
  // They change just after a ring edge, return to their reset values at once
  // on a ring reset and stay there for a few cycles after it.
  logic        live_moving = 1'b0;
  int          live_hold = 0;
  logic [26:0] config_history [$];
  realtime     config_start [$];

  function automatic logic [26:0] live_tuple();
    return {cfg_enable_next, cfg_s2_next, cfg_tps_next};
  endfunction

  task automatic record_live();
    if (config_history.size() == 0 || config_history[$] !== live_tuple()) begin
      config_history.push_back(live_tuple());
      config_start.push_back($realtime);
    end
    if (config_history.size() > 600) begin
      void'(config_history.pop_front());
      void'(config_start.pop_front());
    end
  endtask

  task automatic set_live(logic enable, logic [15:0] s2, logic [9:0] tps);
    cfg_enable_next = enable;
    cfg_s2_next = s2;
    cfg_tps_next = tps;
    record_live();
  endtask

  always @(negedge ring_rst_pin_n) begin
    set_live(1'b0, 16'd0, 10'd600);
    live_hold = $urandom_range(0, 8);
  end

  always @(posedge ring_clk) begin
    #1;
    if (!ring_rst_pin_n) begin
      live_hold = $urandom_range(0, 8);
    end else if (live_hold > 0) begin
      live_hold--;
    end else if (live_moving) begin
      set_live(1'($urandom), 16'($urandom), 10'($urandom));
    end
  end

  // Was this tuple live at some time within the window?
  function automatic logic config_recent(logic [26:0] value, realtime window);
    realtime finish;
    finish = $realtime;
    for (int i = config_history.size() - 1; i >= 0; i--) begin
      if (finish < $realtime - window) begin
        return 1'b0;
      end
      if (config_history[i] === value) begin
        return 1'b1;
      end
      finish = config_start[i];
    end
    return 1'b0;
  endfunction

  // Counter model, event drive and status history
  int          event_mode = 0;
  logic [15:0] model_tone_count = '0;
  logic [15:0] model_frame_errors = '0;
  logic [15:0] model_pivot_floors = '0;
  logic [15:0] model_slot_errors = '0;
  logic [65:0] status_history [$];
  realtime     status_start [$];

  function automatic logic [65:0] status_tuple();
    return {in_sync, cfg_enable, model_tone_count, model_frame_errors, model_pivot_floors, model_slot_errors};
  endfunction

  task automatic record_status();
    if (status_history.size() == 0 || status_history[$] !== status_tuple()) begin
      status_history.push_back(status_tuple());
      status_start.push_back($realtime);
    end
    if (status_history.size() > 2000) begin
      void'(status_history.pop_front());
      void'(status_start.pop_front());
    end
  endtask

  // Age of the newest time at which the tuple was current, or -1
  function automatic realtime status_age(logic [65:0] value, realtime window);
    realtime finish;
    finish = $realtime;
    for (int i = status_history.size() - 1; i >= 0; i--) begin
      if (finish < $realtime - window) begin
        return -1.0;
      end
      if (status_history[i] === value) begin
        return $realtime - finish;
      end
      finish = status_start[i];
    end
    return -1.0;
  endfunction

  always @(negedge clk) begin
    case (event_mode)
      1: begin
        ev_packet = $urandom_range(0, 3) == 0;
        ev_frame_error = $urandom_range(0, 7) == 0;
        ev_slot_error = $urandom_range(0, 7) == 0;
        factor_floors_valid = $urandom_range(0, 3) == 0;
        factor_floors = 3'($urandom_range(0, 4));
        deflate_floor = $urandom_range(0, 3) == 0;
        if ($urandom_range(0, 99) == 0) begin
          in_sync = ~in_sync;
        end
      end
      2: begin
        ev_packet = 1'b1;
        ev_frame_error = 1'b1;
        ev_slot_error = 1'b1;
        factor_floors_valid = 1'b1;
        factor_floors = 3'd4;
        deflate_floor = 1'b1;
      end
      3: begin
        ev_packet = 1'b0;
        ev_frame_error = 1'b0;
        ev_slot_error = 1'b0;
        factor_floors_valid = 1'b0;
        deflate_floor = 1'b0;
      end
      default: begin
      end
    endcase
  end

  function automatic logic [15:0] saturate(int value);
    return value > 65535 ? 16'hffff : 16'(value);
  endfunction

  always @(negedge rst_n) begin
    model_tone_count = '0;
    model_frame_errors = '0;
    model_pivot_floors = '0;
    model_slot_errors = '0;
    record_status();
  end

  always @(posedge clk) begin
    int floors;
    record_status();
    if (rst_n && core_armed) begin
      if (dut.tone_count !== model_tone_count || dut.frame_errors !== model_frame_errors ||
          dut.pivot_floors !== model_pivot_floors || dut.slot_errors !== model_slot_errors) begin
        fail($sformatf("counters %h %h %h %h, expected %h %h %h %h", dut.tone_count, dut.frame_errors,
                       dut.pivot_floors, dut.slot_errors, model_tone_count, model_frame_errors,
                       model_pivot_floors, model_slot_errors));
      end
      floors = int'(model_pivot_floors) + (factor_floors_valid ? int'(factor_floors) : 0) + int'(deflate_floor);
      model_tone_count = model_tone_count + 16'(ev_packet);
      model_frame_errors = saturate(int'(model_frame_errors) + int'(ev_frame_error));
      model_slot_errors = saturate(int'(model_slot_errors) + int'(ev_slot_error));
      model_pivot_floors = saturate(floors);
    end
  end

  // Configuration bundle steady at every ring_clk edge where the request
  // rises. Values are taken mid-cycle and compared just after the edge.
  logic        request_before = 1'b0;
  logic [26:0] bundle_before = '0;
  int          request_rises = 0;

  always @(negedge ring_clk) begin
    request_before = dut.config_request;
    bundle_before = dut.config_bundle;
  end

  always @(posedge ring_clk) begin
    #0.001;
    if (ring_armed && ring_rst_n && dut.config_request && !request_before) begin
      request_rises++;
      check(dut.config_bundle === bundle_before, "configuration bundle loaded at the edge where the request rose");
    end
  end

  // Core copy: whole, recent, enable cleared by a ring reset within four
  // core edges, and no capture before a full handshake has run after a ring
  // reset, except of the handshake under way until the core sees the reset
  logic [26:0] copy_last = '0;
  logic        copy_last_valid = 1'b0;
  logic        ring_reset_last = 1'b0;
  int          requests_since_ring_reset = 0;
  int          enable_clears = 0;
  int          captures = 0;
  int          late_captures = 0;
  logic        config_request_last = 1'b0;

  // Core edges since ring_rst_n last fell, and the edges at which the core
  // saw it and cleared the enable copy
  int          ring_fall_edges = 1000;
  logic        ring_reset_unseen = 1'b0;
  logic        enable_watch = 1'b0;
  int          level_edge_min = 1000;
  int          level_edge_max = 0;
  int          enable_edge_max = 0;

  // Sampled on core edges, so the count is up to date at the capture
  always @(posedge clk) begin
    if (dut.config_request && !config_request_last) begin
      requests_since_ring_reset++;
    end
    config_request_last = dut.config_request;
  end

  always @(negedge ring_rst_pin_n) begin
    requests_since_ring_reset = 0;
    ring_fall_edges = 0;
    ring_reset_unseen = core_armed;
    enable_watch = cfg_enable;
    if (cfg_enable) begin
      enable_clears++;
    end
  end

  // Values read at a core edge are those after the edge before it
  always @(posedge clk) begin
    logic [26:0] copy;
    copy = {cfg_enable, cfg_s2, cfg_tps};
    if (ring_fall_edges < 1000) begin
      ring_fall_edges++;
    end
    if (core_armed) begin
      if (!rst_n) begin
        check(!cfg_valid, "cfg_valid high in core reset");
      end
      if (ring_reset_unseen && !ring_rst_n_core) begin
        ring_reset_unseen = 1'b0;
        level_edge_min = ring_fall_edges - 1 < level_edge_min ? ring_fall_edges - 1 : level_edge_min;
        level_edge_max = ring_fall_edges - 1 > level_edge_max ? ring_fall_edges - 1 : level_edge_max;
      end
      if (ring_fall_edges == 4) begin
        check(!ring_rst_n_core, "ring reset not seen in the core by the third core edge");
      end
      if (enable_watch && !cfg_enable) begin
        enable_watch = 1'b0;
        enable_edge_max = ring_fall_edges - 1 > enable_edge_max ? ring_fall_edges - 1 : enable_edge_max;
      end
      if (ring_fall_edges == 5) begin
        check(!cfg_enable, "enable copy still high at the fourth core edge after the ring reset");
      end
      if (!ring_rst_n_core && ring_reset_last && cfg_enable) begin
        fail("enable copy high while the core sees the ring reset");
      end
      if (!ring_rst_n_core && ring_reset_last && copy_last_valid && copy[25:0] != copy_last[25:0]) begin
        fail("s2 or tps copy changed while the core sees the ring reset");
      end
      // The core clears enable at the first edge at which it sees the reset,
      // and captures nothing at that edge
      if (cfg_valid && (!copy_last_valid || copy != copy_last)) begin
        if (copy_last_valid && ring_reset_last && !copy[26] && copy[25:0] == copy_last[25:0]) begin
          checks++;
        end else begin
          check(config_recent(copy, ConfigWindow), $sformatf("copy %h was not live in the last 16 ring cycles", copy));
        end
      end
      if (dut.config_capture && rst_n) begin
        captures++;
        if (ring_reset_unseen) begin
          late_captures++;
          check(ring_fall_edges <= 3, "capture more than three core edges after the ring reset");
        end else begin
          check(requests_since_ring_reset >= 2, "capture before a full handshake after the ring reset");
        end
      end
    end
    copy_last = copy;
    copy_last_valid = cfg_valid && core_armed;
    ring_reset_last = !ring_rst_n_core;
    core_armed = core_armed || (!rst_n && !ring_rst_n_core);
  end

  // Core registers change only at core_clk edges, and those that the core
  // reset clears also where it asserts. A ring reset that reached one of
  // them without a core edge would show here.
  realtime core_edge_time = -1.0;
  realtime core_reset_fall_time = -1.0;
  int      edge_changes = 0;

  always @(posedge clk) begin
    core_edge_time = $realtime;
  end

  always @(negedge rst_n) begin
    core_reset_fall_time = $realtime;
  end

  task automatic at_core_edge(string name, logic core_reset_clears);
    if (core_armed) begin
      if ($realtime == core_edge_time || (core_reset_clears && $realtime == core_reset_fall_time)) begin
        edge_changes++;
      end else begin
        fail($sformatf("%s changed away from a core_clk edge", name));
      end
    end
  endtask

  always @(cfg_enable) at_core_edge("enable copy", 1'b1);
  always @(cfg_valid or cfg_s2 or cfg_tps) at_core_edge("configuration copy", 1'b1);
  always @(dut.config_request_core or dut.config_acknowledge or dut.config_blocked) begin
    at_core_edge("configuration handshake, core side", 1'b0);
  end
  always @(dut.status_request or dut.status_wait or dut.status_acknowledge_core or dut.status_bundle) begin
    at_core_edge("status handshake, core side", 1'b0);
  end
  always @(dut.ring_rst_n_core or dut.rst_n_synced) at_core_edge("reset level", 1'b0);

  // A status bundle loaded in the core cycle in which the core reset
  // asserted, up to and including the load edge, is never delivered
  realtime core_edge_before = -1.0;
  realtime load_edge = -1.0;
  realtime load_edge_before = -1.0;
  logic    load_pending = 1'b0;
  logic    load_tainted = 1'b0;
  logic    status_request_last = 1'b0;
  int      tainted_loads = 0;
  int      deliveries = 0;

  always @(posedge clk) begin
    if (load_pending) begin
      load_pending = 1'b0;
      load_tainted = core_reset_fall_time > load_edge_before && core_reset_fall_time <= load_edge;
      if (load_tainted) begin
        tainted_loads++;
      end
    end
    if (dut.status_request && !status_request_last && core_armed) begin
      deliveries++;
      check(!load_tainted, "status bundle loaded where the core reset asserted was delivered");
    end
    status_request_last = dut.status_request;
    if (dut.status_idle && dut.status_wait == 2'd0) begin
      load_pending = 1'b1;
      load_edge = $realtime;
      load_edge_before = core_edge_before;
    end
    core_edge_before = $realtime;
  end

  // Status mirror: whole and at most twelve ring cycles old; cleared by a
  // ring reset until its next capture. A core reset holds the status
  // request, so during it and for 16 ring cycles after it the mirror may
  // keep counts from before it.
  logic    mirror_fresh = 1'b0;
  realtime mirror_oldest = 0.0;
  realtime core_reset_pin_fall = -1.0e9;
  realtime core_reset_pin_rise = -1.0e9;
  realtime core_reset_mirror_max = 0.0;
  logic    core_reset_mirror_open = 1'b0;
  realtime bundle_load_time = -1.0;

  always @(negedge ring_rst_pin_n) begin
    mirror_fresh = 1'b0;
  end

  always @(negedge core_rst_pin_n) begin
    core_reset_pin_fall = $realtime;
    core_reset_mirror_open = 1'b0;
  end

  always @(posedge core_rst_pin_n) begin
    core_reset_pin_rise = $realtime;
    core_reset_mirror_open = 1'b1;
  end

  always @(posedge ring_clk) begin
    logic [65:0] mirror;
    realtime     age;
    mirror = {mirror_status, mirror_tone_count, mirror_frame_errors, mirror_pivot_floors, mirror_slot_errors};
    if (!ring_armed) begin
      ring_armed = !ring_rst_n;
    end else if (!mirror_fresh) begin
      if (!ring_rst_n) begin
        check(mirror == '0, "mirror not cleared by the ring reset");
      end
    end else if (!core_rst_pin_n || core_reset_pin_rise < core_reset_pin_fall ||
                 $realtime - core_reset_pin_rise < 16 * RingPeriod) begin
      age = status_age(mirror, $realtime - core_reset_pin_fall + MirrorAge);
      check(age >= 0.0, $sformatf("mirror %h not current in the core since 12 ring cycles before the core reset", mirror));
    end else begin
      age = status_age(mirror, MirrorAge);
      if (age < 0.0) begin
        fail($sformatf("mirror %h not current in the core in the last 12 ring cycles", mirror));
      end else begin
        checks++;
        if (age > mirror_oldest) begin
          mirror_oldest = age;
        end
      end
    end
    if (ring_rst_n && dut.status_request_ring && !dut.status_acknowledge) begin
      mirror_fresh = 1'b1;
      // First bundle loaded after a core reset ended
      if (core_reset_mirror_open && bundle_load_time > core_reset_pin_rise) begin
        core_reset_mirror_open = 1'b0;
        if ($realtime - core_reset_pin_rise > core_reset_mirror_max) begin
          core_reset_mirror_max = $realtime - core_reset_pin_rise;
        end
      end
    end
  end

  // Time of the latest status bundle load
  always @(posedge clk) begin
    if (dut.status_idle && dut.status_wait == 2'd0) begin
      bundle_load_time = $realtime;
    end
  end

  // Figures
  realtime config_delay_min = 1.0e9;
  realtime config_delay_max = 0.0;
  realtime config_delay_sum = 0.0;
  int      config_delay_count = 0;
  realtime status_delay_min = 1.0e9;
  realtime status_delay_max = 0.0;
  int      status_delay_count = 0;
  realtime ring_reset_copy_max = 0.0;
  realtime core_reset_valid_max = 0.0;

  task automatic wait_copy(logic [26:0] value, realtime since, output realtime delay);
    delay = -1.0;
    while ($realtime - since < 40 * RingPeriod) begin
      @(posedge clk);
      #0.001;
      if ({cfg_enable, cfg_s2, cfg_tps} == value && cfg_valid) begin
        delay = $realtime - 0.001 - since;
        return;
      end
    end
  endtask

  // The inputs are the registers' next values, so the registers change at
  // the edge after they do.
  task automatic measure_config_delay();
    realtime edge_time;
    realtime delay;
    @(posedge ring_clk);
    edge_time = $realtime + RingPeriod;
    #1;
    set_live(1'($urandom), 16'($urandom), 10'($urandom));
    wait_copy(live_tuple(), edge_time, delay);
    check(delay >= 0.0 && delay <= 12 * RingPeriod, $sformatf("copy delay %0.1f ns", delay));
    if (delay >= 0.0) begin
      config_delay_count++;
      config_delay_sum += delay;
      if (delay < config_delay_min) begin
        config_delay_min = delay;
      end
      if (delay > config_delay_max) begin
        config_delay_max = delay;
      end
    end
  endtask

  task automatic measure_status_delay();
    realtime edge_time;
    realtime delay;
    logic [15:0] target;
    @(negedge clk);
    ev_packet = 1'b1;
    @(posedge clk);
    edge_time = $realtime;
    target = model_tone_count + 16'd1;
    @(negedge clk);
    ev_packet = 1'b0;
    delay = -1.0;
    while ($realtime - edge_time < 40 * RingPeriod) begin
      @(posedge ring_clk);
      #0.001;
      if (mirror_tone_count == target) begin
        delay = $realtime - 0.001 - edge_time;
        break;
      end
    end
    check(delay >= 0.0 && delay <= 12 * RingPeriod, $sformatf("mirror delay %0.1f ns", delay));
    if (delay >= 0.0) begin
      status_delay_count++;
      if (delay < status_delay_min) begin
        status_delay_min = delay;
      end
      if (delay > status_delay_max) begin
        status_delay_max = delay;
      end
    end
  endtask

  // Reset at a chosen delay after one of the handshake edges, or in the core
  // cycle that ends with a status bundle load
  function automatic logic handshake_signal(int choice);
    case (choice)
      0: return dut.config_request;
      1: return dut.config_acknowledge;
      2: return !dut.config_request;
      3: return dut.status_request;
      4: return dut.status_acknowledge;
      default: return !dut.status_request;
    endcase
  endfunction

  task automatic align_status_load();
    for (int n = 0; n < 2000; n++) begin
      @(posedge clk);
      #0.001;
      if (dut.status_idle && dut.status_wait == 2'd0 && dut.rst_n_synced) begin
        break;
      end
    end
    // The load is at the next edge. Assert there, or up to a cycle before.
    if ($urandom_range(0, 2) == 0) begin
      @(posedge clk);
    end else begin
      #($urandom_range(0, 7141) / 1000.0);
    end
  endtask

  task automatic align(int choice);
    logic last;
    if (choice == 6) begin
      align_status_load();
      return;
    end
    last = handshake_signal(choice);
    for (int n = 0; n < 2000; n++) begin
      @(posedge clk);
      #0.001;
      if (handshake_signal(choice) && !last) begin
        break;
      end
      last = handshake_signal(choice);
    end
    #($urandom_range(0, 300000) / 1000.0);
  endtask

  task automatic ring_reset_trial(int trial);
    realtime release_time;
    realtime delay;
    live_moving = 1'b1;
    if (trial % 2 == 0) begin
      // Make sure an enable of 1 is in the core before the reset
      live_moving = 1'b0;
      @(posedge ring_clk);
      #1;
      set_live(1'b1, 16'($urandom), 10'($urandom));
      wait_copy(live_tuple(), $realtime, delay);
      live_moving = 1'b1;
    end
    align(trial % 6);
    ring_rst_pin_n = 1'b0;
    #($urandom_range(1000, 200000) / 1000.0);
    live_moving = 1'b0;
    ring_rst_pin_n = 1'b1;
    release_time = $realtime;
    wait_copy({1'b0, 16'd0, 10'd600}, release_time, delay);
    check(delay >= 0.0, "no copy of the reset values after the ring reset");
    if (delay > ring_reset_copy_max) begin
      ring_reset_copy_max = delay;
    end
    live_moving = 1'b1;
    repeat ($urandom_range(4, 30)) @(posedge ring_clk);
  endtask

  task automatic core_reset_trial(int trial);
    realtime release_time;
    int      request_edges;
    live_moving = 1'b1;
    align(trial % 7);
    core_rst_pin_n = 1'b0;
    request_edges = requests_since_ring_reset;
    #($urandom_range(1000, 400000) / 1000.0);
    if (trial % 4 == 0) begin
      // A long core reset: the ring side keeps running
      repeat (20) @(posedge ring_clk);
      check(requests_since_ring_reset > request_edges, "configuration handshake stopped in core reset");
    end
    core_rst_pin_n = 1'b1;
    release_time = $realtime;
    live_moving = 1'b0;
    while (!cfg_valid && $realtime - release_time < 40 * RingPeriod) begin
      @(posedge clk);
    end
    check(cfg_valid, "no configuration copy after the core reset");
    if ($realtime - release_time > core_reset_valid_max) begin
      core_reset_valid_max = $realtime - release_time;
    end
    live_moving = 1'b1;
    repeat ($urandom_range(4, 30)) @(posedge ring_clk);
  endtask

  initial begin
    int ring_requests;
    int status_requests;

    // Power-up: both resets, released apart
    #0.5;
    ring_rst_pin_n = 1'b0;
    core_rst_pin_n = 1'b0;
    #($urandom_range(50000, 200000) / 1000.0);
    ring_rst_pin_n = 1'b1;
    #($urandom_range(0, 200000) / 1000.0);
    core_rst_pin_n = 1'b1;

    // Everything moving
    live_moving = 1'b1;
    event_mode = 1;
    repeat (2000) @(posedge ring_clk);

    // Delays, one change at a time
    live_moving = 1'b0;
    event_mode = 3;
    repeat (20) @(posedge ring_clk);
    event_mode = 0;
    for (int n = 0; n < 300; n++) begin
      fork
        measure_config_delay();
        measure_status_delay();
      join
      repeat ($urandom_range(0, 8)) @(posedge ring_clk);
      #($urandom_range(0, 7142) / 1000.0);
    end

    // Ring reset alone, at every phase of both handshakes
    event_mode = 1;
    for (int trial = 0; trial < 240; trial++) begin
      ring_reset_trial(trial);
    end

    // Core reset alone, the same way and at status bundle loads
    for (int trial = 0; trial < 280; trial++) begin
      core_reset_trial(trial);
    end

    // Counters run into saturation, and the packet count wraps
    live_moving = 1'b1;
    event_mode = 2;
    repeat (70000) @(posedge clk);
    check(model_frame_errors == 16'hffff && model_slot_errors == 16'hffff && model_pivot_floors == 16'hffff,
          "counters not saturated");
    event_mode = 3;
    repeat (20) @(posedge ring_clk);
    check(mirror_frame_errors == 16'hffff && mirror_pivot_floors == 16'hffff && mirror_slot_errors == 16'hffff,
          "saturated counts not in the mirror");
    check(mirror_tone_count == model_tone_count, "wrapped packet count not in the mirror");

    // A core reset clears them, and the mirror follows
    @(negedge clk);
    core_rst_pin_n = 1'b0;
    repeat (3) @(negedge clk);
    core_rst_pin_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    check(mirror_frame_errors == 0 && mirror_pivot_floors == 0 && mirror_slot_errors == 0 && mirror_tone_count == 0,
          "mirror not cleared after the core reset");

    // Both handshakes still run
    ring_requests = requests_since_ring_reset;
    status_requests = 0;
    repeat (100) begin
      @(posedge ring_clk);
      status_requests += int'(dut.status_request_ring && !dut.status_acknowledge);
    end
    check(requests_since_ring_reset - ring_requests >= 12 && status_requests >= 12, "a handshake has stopped");

    $display("config copy after a register change: %0.1f to %0.1f ns, mean %0.1f ns, over %0d changes",
             config_delay_min, config_delay_max, config_delay_sum / config_delay_count, config_delay_count);
    $display("status mirror after a counter change: %0.1f to %0.1f ns, over %0d changes",
             status_delay_min, status_delay_max, status_delay_count);
    $display("oldest status mirror seen: %0.1f ns", mirror_oldest);
    $display("reset values in the core after a ring reset ends: at most %0.1f ns", ring_reset_copy_max);
    $display("cfg_valid after a core reset ends: at most %0.1f ns", core_reset_valid_max);
    $display("cleared counts in the mirror after a core reset ends: at most %0.1f ns", core_reset_mirror_max);
    $display("ring reset seen in the core at core edge %0d to %0d after ring_rst_n falls, enable copy low by edge %0d",
             level_edge_min, level_edge_max, enable_edge_max);
    $display("enable clears seen: %0d, captures: %0d, of them before the core saw the ring reset: %0d",
             enable_clears, captures, late_captures);
    $display("status bundles loaded where the core reset asserted: %0d, none of %0d deliveries", tainted_loads, deliveries);
    $display("core register changes, all at core edges or at a core reset: %0d", edge_changes);
    $display("configuration requests checked for a steady bundle: %0d", request_rises);
    check(tainted_loads > 0 && late_captures > 0 && enable_clears > 0 && request_rises > 0, "a reset case was never reached");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "nve_config_sync failed");
    end
    $finish;
  end

endmodule
