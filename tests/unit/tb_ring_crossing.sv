// Unit bench for the ring node and the crossings together, as the top level
// connects them
`timescale 1ns / 1ps

module tb_ring_crossing;

  localparam realtime RingPeriod = 40.0;
  localparam realtime CoreHalf = 3.571;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_pin_n = 1'b1;
  logic        core_rst_pin_n = 1'b1;
  logic        ring_rst_n;
  logic        rst_n;

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  logic        cfg_enable_next;
  logic [15:0] cfg_s2_next;
  logic [9:0]  cfg_tps_next;
  logic        cfg_enable_ring;
  logic [15:0] cfg_s2_ring;
  logic [9:0]  cfg_tps_ring;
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

  nve_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .cfg_enable_next     (cfg_enable_next),
    .cfg_s2_next         (cfg_s2_next),
    .cfg_tps_next        (cfg_tps_next),
    .mirror_status       (mirror_status),
    .mirror_tone_count   (mirror_tone_count),
    .mirror_frame_errors (mirror_frame_errors),
    .mirror_pivot_floors (mirror_pivot_floors),
    .mirror_slot_errors  (mirror_slot_errors)
  );

  nve_config_sync u_config_sync (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .cfg_enable_next     (cfg_enable_next),
    .cfg_s2_next         (cfg_s2_next),
    .cfg_tps_next        (cfg_tps_next),
    .mirror_status       (mirror_status),
    .mirror_tone_count   (mirror_tone_count),
    .mirror_frame_errors (mirror_frame_errors),
    .mirror_pivot_floors (mirror_pivot_floors),
    .mirror_slot_errors  (mirror_slot_errors),
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_s2              (cfg_s2),
    .cfg_tps             (cfg_tps),
    .ev_packet           (ev_packet),
    .ev_frame_error      (ev_frame_error),
    .ev_slot_error       (ev_slot_error),
    .factor_floors       (factor_floors),
    .factor_floors_valid (factor_floors_valid),
    .deflate_floor       (deflate_floor),
    .in_sync             (in_sync)
  );

  // Register values as the node holds them
  assign cfg_enable_ring = u_ring_node.cfg_enable_ring;
  assign cfg_s2_ring = u_ring_node.cfg_s2_ring;
  assign cfg_tps_ring = u_ring_node.cfg_tps_ring;

  // Clocks with a random phase between them
  initial begin
    realtime ring_phase;
    realtime core_phase;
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

  // Core events at random
  logic events_on = 1'b0;

  always @(negedge clk) begin
    if (events_on) begin
      ev_packet = $urandom_range(0, 3) == 0;
      ev_frame_error = $urandom_range(0, 15) == 0;
      ev_slot_error = $urandom_range(0, 15) == 0;
      factor_floors_valid = $urandom_range(0, 7) == 0;
      factor_floors = 3'($urandom_range(0, 4));
      deflate_floor = $urandom_range(0, 7) == 0;
      if ($urandom_range(0, 199) == 0) begin
        in_sync = ~in_sync;
      end
    end else begin
      ev_packet = 1'b0;
      ev_frame_error = 1'b0;
      ev_slot_error = 1'b0;
      factor_floors_valid = 1'b0;
      deflate_floor = 1'b0;
    end
  end

  // History of the status registers as counted in the core
  logic [15:0] status_history [$][8];
  realtime     status_start [$];

  always @(posedge clk) begin
    logic [15:0] now [8];
    now[3] = {14'd0, in_sync, cfg_enable};
    now[4] = u_config_sync.tone_count;
    now[5] = u_config_sync.frame_errors;
    now[6] = u_config_sync.pivot_floors;
    now[7] = u_config_sync.slot_errors;
    for (int r = 0; r < 3; r++) begin
      now[r] = '0;
    end
    if (status_history.size() == 0 || status_history[$] !== now) begin
      status_history.push_back(now);
      status_start.push_back($realtime);
    end
    if (status_history.size() > 2000) begin
      void'(status_history.pop_front());
      void'(status_start.pop_front());
    end
  end

  function automatic logic status_recent(int address, logic [15:0] value, realtime window);
    realtime finish;
    finish = $realtime;
    for (int i = status_history.size() - 1; i >= 0; i--) begin
      if (finish < $realtime - window) begin
        return 1'b0;
      end
      if (status_history[i][address] === value) begin
        return 1'b1;
      end
      finish = status_start[i];
    end
    return 1'b0;
  endfunction

  // Frames
  logic [7:0] burst [$];
  logic [7:0] bursts [$][$];
  realtime    byte3_time;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      burst.push_back(ring_out_data);
    end else if (burst.size() != 0) begin
      bursts.push_back(burst);
      burst = {};
    end
  end

  task automatic idle(int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
  endtask

  task automatic frame(logic [7:0] command, logic [15:0] data);
    logic [7:0] bytes [4];
    bytes = '{command, data[15:8], data[7:0], 8'd0};
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
    end
    @(posedge ring_clk);
    byte3_time = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic read(int address, output logic [15:0] value);
    logic [7:0] got [$];
    bursts = {};
    frame({4'd0, 4'(address)}, 16'd0);
    idle(4);
    value = 'x;
    if (bursts.size() != 1 || bursts[0].size() != 4) begin
      fail($sformatf("read %0d: no whole frame returned", address));
      return;
    end
    got = bursts.pop_front();
    value = {got[1], got[2]};
  endtask

  task automatic write(int address, logic [15:0] value);
    frame({4'd8, 4'(address)}, value);
  endtask

  // Time from the edge that took byte 3 to the core edge that shows the copy
  realtime write_delay_min = 1.0e9;
  realtime write_delay_max = 0.0;
  realtime write_delay_sum = 0.0;
  int      write_delay_count = 0;

  task automatic write_and_time(int address, logic [15:0] value);
    logic [26:0] target;
    realtime     delay;
    target = {cfg_enable_ring, cfg_s2_ring, cfg_tps_ring};
    case (address)
      0: target[26] = value[0];
      1: target[25:10] = value;
      default: target[9:0] = value[9:0];
    endcase
    byte3_time = -1.0e9;
    fork
      write(address, value);
    join_none
    delay = -1.0;
    while (delay < 0.0) begin
      @(posedge clk);
      #0.001;
      if ({cfg_enable, cfg_s2, cfg_tps} == target && byte3_time > $realtime - 30 * RingPeriod) begin
        delay = $realtime - 0.001 - byte3_time;
      end
    end
    wait fork;
    check(delay <= 12 * RingPeriod, $sformatf("copy %0.1f ns after the write", delay));
    write_delay_count++;
    write_delay_sum += delay;
    if (delay < write_delay_min) begin
      write_delay_min = delay;
    end
    if (delay > write_delay_max) begin
      write_delay_max = delay;
    end
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] s2_written;
    logic [15:0] tps_written;

    #0.5;
    ring_rst_pin_n = 1'b0;
    core_rst_pin_n = 1'b0;
    #200;
    ring_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    idle(3);
    events_on = 1'b1;

    // Copy delay of register writes, at random phases
    byte3_time = -1.0e9;
    for (int n = 0; n < 300; n++) begin
      // Every write changes the register, so the copy can be timed
      case (n % 3)
        0: value = {15'd0, ~cfg_enable_ring};
        1: value = cfg_s2_ring ^ 16'($urandom_range(1, 65535));
        default: value = {6'd0, cfg_tps_ring ^ 10'($urandom_range(1, 1023))};
      endcase
      write_and_time(n % 3, value);
      idle($urandom_range(1, 12));
      #($urandom_range(0, 7142) / 1000.0);
    end

    // Status reads while the counters run: whole and recent
    write(0, 16'd1);
    idle(20);
    for (int n = 0; n < 400; n++) begin
      int address;
      address = 3 + n % 5;
      read(address, value);
      check(status_recent(address, value, 16 * RingPeriod),
            $sformatf("status register %0d read %h, not counted in the last 16 ring cycles", address, value));
    end
    read(3, value);
    check(value[0] == 1'b1, "STATUS does not show enable");

    // Core reset alone leaves the ring registers alone
    write(1, 16'h1234);
    write(2, 16'h0123);
    idle(20);
    for (int n = 0; n < 40; n++) begin
      #($urandom_range(0, 300000) / 1000.0);
      core_rst_pin_n = 1'b0;
      #($urandom_range(1000, 300000) / 1000.0);
      core_rst_pin_n = 1'b1;
      read(0, value);
      check(value == 16'd1, "CONTROL changed by a core reset");
      read(1, value);
      check(value == 16'h1234, "NOISE_VAR changed by a core reset");
      read(2, value);
      check(value == 16'h0123, "TONES_PER_SLOT changed by a core reset");
      idle(12);
      check(cfg_valid && cfg_enable && cfg_s2 == 16'h1234 && cfg_tps == 10'h123, "no copy after the core reset");
    end

    // Ring reset alone clears the registers, then the copy. The core sees
    // it at a core edge, and its enable copy is low by the fourth.
    for (int n = 0; n < 40; n++) begin
      s2_written = 16'($urandom);
      tps_written = 16'($urandom_range(0, 1023));
      write(0, 16'd1);
      write(1, s2_written);
      write(2, tps_written);
      idle(12);
      check(cfg_enable && cfg_s2 == s2_written && cfg_tps == tps_written[9:0], "copy before the ring reset");
      #($urandom_range(0, 300000) / 1000.0);
      ring_rst_pin_n = 1'b0;
      repeat (4) @(posedge clk);
      #0.001;
      check(!cfg_enable, "enable copy still high at the fourth core edge after the ring reset");
      check(cfg_s2 == s2_written && cfg_tps == tps_written[9:0], "s2 or tps copy lost in the ring reset");
      #($urandom_range(1000, 300000) / 1000.0);
      @(negedge ring_clk);
      ring_rst_pin_n = 1'b1;
      idle(3);
      read(1, value);
      check(value == 16'd0, "NOISE_VAR not reset");
      idle(12);
      check(!cfg_enable && cfg_s2 == 16'd0 && cfg_tps == 10'd600, "copy not back to the reset values");
    end

    $display("copy in the core after byte 3 of a write: %0.1f to %0.1f ns, mean %0.1f ns, over %0d writes",
             write_delay_min, write_delay_max, write_delay_sum / write_delay_count, write_delay_count);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "register ring failed");
    end
    $finish;
  end

endmodule
