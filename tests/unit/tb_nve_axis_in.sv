// Unit bench for nve_axis_in
//
// A random source sends tones with framing faults, stray beats and start-of-slot
// flags off their place, and a stand-in for the sequencer frees slots and pops
// the s2 queue. A reference model follows the accepted beats and gives the
// expected ring writes, commits and error pulses in order. Inputs change on
// the falling edge and outputs are observed just before the rising edge.
module tb_nve_axis_in;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic [95:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [0:0]  s_axis_tuser = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [15:0] cfg_s2 = '0;
  logic [9:0]  cfg_tps = 10'd8;
  logic [8:0]  slots_used = '0;
  logic [2:0]  s2_queue_used = '0;
  logic        wr_en;
  logic [1:0]  wr_beat;
  logic [95:0] wr_data;
  logic        tone_commit;
  logic        tone_sos;
  logic [15:0] tone_s2;
  logic        frame_error;
  logic        slot_error;
  logic        in_sync;

  nve_axis_in dut (.*);

  typedef struct packed {
    logic [95:0] data;
    logic        last;
    logic        start;
  } beat_t;

  typedef struct packed {
    logic [1:0]  index;
    logic [95:0] data;
  } write_t;

  typedef struct packed {
    logic        sos;
    logic [15:0] s2;
  } commit_t;

  // Source
  beat_t beats [$];
  int    valid_rate = 100;
  int    slot_position = 0;
  int    fault_rate = 0;
  int    flag_fault_rate = 0;

  // Configuration copy, applied on the falling edge
  bit          set_valid = 1'b0;
  bit          set_enable = 1'b0;
  logic [15:0] set_s2 = '0;
  logic [9:0]  set_tps = 10'd8;

  // Sequencer stand-in
  int    used = 0;
  int    queue = 0;
  int    free_rate = 100;
  int    pop_rate = 100;

  // Reference model
  bit          model_synced = 1'b0;
  int          model_index = 0;
  bit          model_sos = 1'b0;
  logic [15:0] model_s2 = '0;
  bit          model_slot_known = 1'b0;
  int          model_position = 0;
  logic [9:0]  model_slot_length = '0;
  bit          arrived = 1'b0;
  beat_t       arrived_beat;
  write_t      expect_writes [$];
  commit_t     expect_commits [$];
  int          expect_frame_errors = 0;
  int          expect_slot_errors = 0;
  int          seen_frame_errors = 0;
  int          seen_slot_errors = 0;
  int          model_tones = 0;
  int          model_starts = 0;

  // Checks and counters
  int cycle = 0;
  int failed = 0;
  int checked = 0;
  int accepted = 0;
  int bubbles = 0;
  int full_stalls = 0;
  int queue_stalls = 0;
  int enable_stalls = 0;
  bit [1:0] enable_history = 2'b00;
  bit count_bubbles = 1'b0;

  task automatic check(input bit condition, input string what);
    checked++;
    if (!condition) begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [95:0] random_data();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // One tone, or a faulty piece of one, onto the source queue
  task automatic add_tone();
    bit    start;
    int    length;
    int    fault;
    beat_t item;
    start = (slot_position >= int'(cfg_tps)) || (slot_position == 0);
    if ($urandom_range(0, 99) < flag_fault_rate) begin
      start = !start;
    end
    slot_position = start ? 1 : slot_position + 1;
    fault = ($urandom_range(0, 99) < fault_rate) ? $urandom_range(1, 3) : 0;
    length = (fault == 1) ? $urandom_range(1, 3) : (fault == 3) ? 1 : 4;
    for (int k = 0; k < length; k++) begin
      item.data = random_data();
      item.start = (k == 0) ? ((fault == 3) ? 1'($urandom_range(0, 1)) : start) : 1'($urandom_range(0, 9) == 0);
      case (fault)
        1: item.last = (k == length - 1);
        2: item.last = 1'b0;
        3: item.last = 1'($urandom_range(0, 1));
        default: item.last = (k == 3);
      endcase
      beats.push_back(item);
    end
  endtask

  // Reference model of one accepted beat, in the cycle after it arrives
  task automatic model_beat(input beat_t item);
    bit in_tone;
    bit bad;
    int position;
    bit expected;
    in_tone = model_synced || item.start;
    if (!in_tone) begin
      return;
    end
    position = model_synced ? model_index : 0;
    expect_writes.push_back({2'(position), item.data});
    if (position == 0) begin
      model_starts++;
      model_sos = item.start;
      expected = model_slot_known && (10'(model_position + 1) == model_slot_length);
      if (item.start) begin
        model_s2 = cfg_s2;
        if (model_slot_known && !expected) begin
          expect_slot_errors++;
        end
        model_slot_known = 1'b1;
        model_position = 0;
        model_slot_length = cfg_tps;
      end else begin
        if (expected) begin
          expect_slot_errors++;
        end
        model_position = model_position + 1;
      end
    end
    bad = (item.last != (position == 3));
    if (bad) begin
      expect_frame_errors++;
      model_synced = 1'b0;
      model_index = 0;
      model_slot_known = 1'b0;
      return;
    end
    model_synced = 1'b1;
    model_index = (position + 1) % 4;
    if (position == 3) begin
      expect_commits.push_back({model_sos, model_s2});
      model_tones++;
    end
  endtask

  task automatic drive();
    beat_t item;
    cfg_valid = set_valid;
    cfg_enable = set_enable;
    cfg_s2 = set_s2;
    cfg_tps = set_tps;

    // The sequencer stand-in's counts change on the rising edge
    slots_used = 9'(used);
    s2_queue_used = 3'(queue);

    // Source: a presented beat holds until it is taken
    if (arrived) begin
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid) begin
      if (beats.size() < 8) begin
        add_tone();
      end
      if ($urandom_range(0, 99) < valid_rate) begin
        item = beats.pop_front();
        s_axis_tvalid = 1'b1;
        s_axis_tdata = item.data;
        s_axis_tlast = item.last;
        s_axis_tuser = item.start;
      end
    end
  endtask

  task automatic observe();
    write_t  write;
    commit_t commit;
    bit      take;

    // Outputs of the write stage, for beats modelled in earlier cycles
    if (wr_en) begin
      check(expect_writes.size() != 0, "ring write without a beat");
      if (expect_writes.size() != 0) begin
        write = expect_writes.pop_front();
        check(wr_beat == write.index && wr_data == write.data, $sformatf("ring write of beat %0d", write.index));
      end
    end
    if (tone_commit) begin
      check(expect_commits.size() != 0, "commit without a tone");
      if (expect_commits.size() != 0) begin
        commit = expect_commits.pop_front();
        check(tone_sos == commit.sos, "start-of-slot flag of the commit");
        check(!commit.sos || tone_s2 == commit.s2, "s2 of the commit");
      end
      check(used < 256, "commit into a full ring");
      check(!tone_sos || queue < 4, "commit into a full s2 queue");
    end
    if (frame_error) begin
      seen_frame_errors++;
    end
    if (slot_error) begin
      seen_slot_errors++;
    end
    check(expect_writes.size() == 0 && expect_commits.size() == 0, "write stage late");
    check(seen_frame_errors == expect_frame_errors, "frame errors");
    check(seen_slot_errors == expect_slot_errors, "slot errors");
    check(in_sync == model_synced, "in_sync");

    // Beat accepted on the last edge, as seen in the port register
    if (arrived) begin
      // Ready for this beat was decided two cycles ago
      if (model_synced ? model_index == 0 : arrived_beat.start) begin
        check(enable_history[1], "tone started with enable low");
      end
      model_beat(arrived_beat);
    end
    enable_history = {enable_history[0], cfg_enable};

    // Handshake at the coming edge
    take = s_axis_tvalid && s_axis_tready;
    check(cfg_valid || !s_axis_tready, "ready before the first configuration");
    if (s_axis_tvalid && !s_axis_tready) begin
      if (count_bubbles) begin
        bubbles++;
      end
      if (used == 256) begin
        full_stalls++;
      end
      if (queue == 4) begin
        queue_stalls++;
      end
      if (!cfg_enable) begin
        enable_stalls++;
      end
    end
    arrived = take;
    arrived_beat = {s_axis_tdata, s_axis_tlast, s_axis_tuser[0]};
    if (take) begin
      accepted++;
    end

    // Sequencer stand-in
    if (tone_commit) begin
      used++;
      if (tone_sos) begin
        queue++;
      end
    end
    if (used > 0 && $urandom_range(0, 99) < free_rate) begin
      used--;
    end
    if (queue > 0 && $urandom_range(0, 99) < pop_rate) begin
      queue--;
    end
  endtask

  task automatic step();
    @(negedge clk);
    drive();
    #1;
    observe();
    cycle++;
    if (cycle > 200000) begin
      $fatal(1, "no progress after %0d cycles", cycle);
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  initial begin
    int tones_before;
    int commits_before;

    // A falling edge, so that four-state simulators see the reset
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // No beat before the first configuration copy
    set_s2 = 16'h1234;
    set_enable = 1'b1;
    run(20);
    check(accepted == 0, "beat accepted before the first configuration");
    set_valid = 1'b1;

    // Clean bursts: one beat a cycle, never a bubble
    run(4);
    count_bubbles = 1'b1;
    run(2000);
    count_bubbles = 1'b0;
    check(bubbles == 0, $sformatf("%0d bubbles in a clean burst", bubbles));
    check(model_tones > 450, $sformatf("only %0d tones in 2000 cycles", model_tones));

    // Framing faults, stray beats, flags off their place, gaps, s2 and
    // tones per slot changing
    fault_rate = 15;
    flag_fault_rate = 5;
    valid_rate = 70;
    for (int k = 0; k < 40; k++) begin
      set_s2 = 16'($urandom());
      set_tps = 10'($urandom_range(2, 12));
      run(500);
    end
    check(expect_frame_errors > 100, $sformatf("only %0d frame errors", expect_frame_errors));
    check(expect_slot_errors > 50, $sformatf("only %0d slot errors", expect_slot_errors));

    // Enable toggling: tones complete, none starts while it is low
    for (int k = 0; k < 40; k++) begin
      set_enable = 1'b0;
      run($urandom_range(1, 40));
      set_enable = 1'b1;
      run($urandom_range(1, 40));
    end
    check(enable_stalls > 0, "no stall with enable low");
    set_enable = 1'b0;
    run(10);
    tones_before = model_starts;
    run(200);
    check(model_starts == tones_before, "tone started while enable stayed low");
    set_enable = 1'b1;

    // Full ring: nothing freed, the ring stops at 256 slots
    fault_rate = 0;
    flag_fault_rate = 0;
    valid_rate = 100;
    free_rate = 0;
    run(1500);
    check(used == 256, $sformatf("ring holds %0d tones", used));
    commits_before = model_tones;
    run(100);
    check(model_tones == commits_before, "tone accepted into a full ring");
    check(full_stalls > 90, "no stall on a full ring");
    free_rate = 100;
    run(600);

    // Full s2 queue: every tone starts a slot and nothing is popped
    set_tps = 10'd1;
    pop_rate = 0;
    run(200);
    check(queue == 4, $sformatf("s2 queue holds %0d", queue));
    check(queue_stalls > 100, "no stall on a full s2 queue");
    pop_rate = 20;
    run(2000);

    // Random everything
    fault_rate = 5;
    flag_fault_rate = 3;
    valid_rate = 60;
    free_rate = 30;
    pop_rate = 30;
    set_tps = 10'd6;
    for (int k = 0; k < 20; k++) begin
      set_enable = 1'($urandom_range(0, 4) != 0);
      run(1000);
    end

    $display("axis_in: %0d beats, %0d tones, %0d frame errors, %0d slot errors", accepted, model_tones, expect_frame_errors, expect_slot_errors);
    $display("axis_in: stalls of %0d cycles on a full ring, %0d on a full s2 queue, %0d with enable low", full_stalls, queue_stalls, enable_stalls);
    $display("axis_in: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "axis_in bench failed");
    end
    $finish;
  end

endmodule
