// Unit bench for nve_sequencer with nve_channel_ring and nve_factor_store
//
// Stand-ins take the place of the input, the Gram array, the factor unit, the
// deflation array and the output, each keeping to its handshake rules. Inputs
// change on the falling edge and outputs are observed just before the rising
// edge.
module tb_nve_sequencer;

  localparam int Tones = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // Input side
  logic         wr_en = 1'b0;
  logic [1:0]   wr_beat = '0;
  logic [95:0]  wr_data = '0;
  logic         tone_commit = 1'b0;
  logic         tone_sos = 1'b0;
  logic [15:0]  tone_s2 = '0;
  logic [7:0]   wr_slot;
  logic [8:0]   slots_used;
  logic [2:0]   s2_queue_used;

  // Ring
  logic         ring_rd_req;
  logic [7:0]   ring_rd_slot;
  logic         ring_rd_grant;
  logic         ring_rd_valid;
  logic [383:0] ring_rd_data;

  // Gram array
  logic         gram_in_valid;
  logic         gram_in_ready = 1'b0;
  logic [15:0]  gram_in_s2;
  logic [17:0]  gram_in_tag;

  // Factor store
  logic         store_valid = 1'b0;
  logic [7:0]   store_slot = '0;
  logic [319:0] store_word = '0;
  logic         store_rd_req;
  logic [7:0]   store_rd_slot;
  logic         store_rd_grant;
  logic         store_rd_valid;
  logic [319:0] store_rd_data;

  // Deflation array and output
  logic         deflate_in_valid;
  logic         deflate_in_ready = 1'b0;
  logic [383:0] deflate_in_h;
  logic [7:0]   deflate_in_slot;
  logic         packet_done = 1'b0;

  nve_sequencer sequencer (.*);

  nve_channel_ring ring (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_slot  (wr_slot),
    .wr_beat  (wr_beat),
    .wr_data  (wr_data),
    .rd_req   (ring_rd_req),
    .rd_slot  (ring_rd_slot),
    .rd_grant (ring_rd_grant),
    .rd_valid (ring_rd_valid),
    .rd_data  (ring_rd_data)
  );

  nve_factor_store store (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (store_valid),
    .wr_slot  (store_slot),
    .wr_data  (store_word),
    .rd_req   (store_rd_req),
    .rd_slot  (store_rd_slot),
    .rd_grant (store_rd_grant),
    .rd_valid (store_rd_valid),
    .rd_data  (store_rd_data)
  );

  // Tones of the run
  logic [383:0] tone_h [Tones];
  logic [319:0] tone_word [Tones];
  bit           tone_start [Tones];
  logic [15:0]  tone_noise [Tones];
  logic [9:0]   expect_index [Tones];
  logic [15:0]  expect_noise [Tones];

  function automatic logic [383:0] random_h();
    logic [383:0] value;
    for (int k = 0; k < 12; k++) begin
      value[32 * k +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [319:0] random_word();
    logic [319:0] value;
    for (int k = 0; k < 10; k++) begin
      value[32 * k +: 32] = $urandom();
    end
    return value;
  endfunction

  initial begin
    logic [9:0]  index;
    logic [15:0] noise;
    int          run;
    run = 0;
    for (int n = 0; n < Tones; n++) begin
      tone_h[n] = random_h();
      tone_word[n] = random_word();
      // Short slots now and then, and a stretch of very short ones, so
      // that the s2 queue fills
      if (run == 0) begin
        if (n >= 1000 && n < 1600) begin
          run = $urandom_range(1, 3);
        end else begin
          run = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 8) : $urandom_range(20, 300);
        end
      end
      tone_start[n] = (n == 0) || (run == 1) || ($urandom_range(0, 499) == 0);
      run--;
      tone_noise[n] = 16'($urandom());
      if (tone_start[n]) begin
        index = 10'd0;
        noise = tone_noise[n];
      end else begin
        index = index + 10'd1;
      end
      expect_index[n] = index;
      expect_noise[n] = noise;
    end
  end

  // Bench state
  int cycle = 0;
  int failed = 0;
  int checked = 0;
  int committed = 0;
  int grammed = 0;
  int factored = 0;
  int loaded = 0;
  int freed = 0;
  int input_beat = 0;
  int max_used = 0;
  int queue_full_cycles = 0;
  int ring_blocked = 0;
  int store_blocked = 0;

  // Modes: 0 random, 1 output stopped (ring fills), 2 fast units
  int mode = 0;
  int input_rate = 70;
  int gram_busy = 0;
  int deflate_busy = 0;
  int factor_due [$];
  int packet_due [$];

  // Overhead of the sequencer, from in_ready with work waiting to in_valid
  int gram_wait = -1;
  int deflate_wait = -1;
  int gram_overhead = 0;
  int deflate_overhead = 0;

  task automatic check(input bit condition, input string what);
    checked++;
    if (!condition) begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Drive one cycle's inputs
  task automatic drive();
    // Input: one beat a cycle at most, commit with beat 3
    wr_en = 1'b0;
    tone_commit = 1'b0;
    if (committed < Tones && $urandom_range(0, 99) < input_rate) begin
      if (input_beat != 0 || (slots_used < 9'd256 && (!tone_start[committed] || s2_queue_used < 3'd4))) begin
        wr_en = 1'b1;
        wr_beat = 2'(input_beat);
        wr_data = tone_h[committed][96 * input_beat +: 96];
        if (input_beat == 3) begin
          tone_commit = 1'b1;
          tone_sos = tone_start[committed];
          tone_s2 = tone_noise[committed];
        end
      end
    end

    // Factor unit: store writes in tone order
    store_valid = 1'b0;
    if (factor_due.size() != 0 && factor_due[0] <= cycle) begin
      void'(factor_due.pop_front());
      store_valid = 1'b1;
      store_slot = 8'(factored);
      store_word = tone_word[factored];
    end

    // Output: packets in tone order
    packet_done = 1'b0;
    if (mode != 1 && packet_due.size() != 0 && packet_due[0] <= cycle) begin
      void'(packet_due.pop_front());
      packet_done = 1'b1;
    end

    // Units: in_ready rises when idle, and falls only after a transfer
    if (gram_busy > 0) begin
      gram_busy--;
    end
    gram_in_ready = (gram_busy == 0);
    if (deflate_busy > 0) begin
      deflate_busy--;
    end
    deflate_in_ready = (deflate_busy == 0);
  endtask

  // Observe the cycle just before the rising edge
  task automatic observe();
    int n;
    if (ring_rd_req && !ring_rd_grant) begin
      ring_blocked++;
    end
    if (store_rd_req && !store_rd_grant) begin
      store_blocked++;
    end
    if (s2_queue_used == 3'd4) begin
      queue_full_cycles++;
    end
    if (int'(slots_used) > max_used) begin
      max_used = int'(slots_used);
    end
    check(int'(slots_used) == committed - freed, $sformatf("slots_used %0d, expected %0d", slots_used, committed - freed));
    check(wr_slot == 8'(committed), "write slot");
    check(slots_used <= 9'd256, "ring overfilled");

    if (gram_in_valid) begin
      n = grammed;
      check(gram_in_ready, "Gram tone without in_ready");
      check(ring_rd_data == tone_h[n], $sformatf("H of tone %0d to the Gram array", n));
      check(gram_in_tag == {expect_index[n], 8'(n)}, $sformatf("Gram tag of tone %0d: %h", n, gram_in_tag));
      check(gram_in_s2 == expect_noise[n], $sformatf("s2 of tone %0d", n));
      grammed++;
      gram_busy = (mode == 2) ? 40 : $urandom_range(1, 80);
      factor_due.push_back(cycle + ((mode == 2) ? 30 : $urandom_range(1, 100)));
    end

    if (store_valid) begin
      factored++;
    end

    if (deflate_in_valid) begin
      n = loaded;
      check(deflate_in_ready, "deflation tone without in_ready");
      check(deflate_in_h == tone_h[n], $sformatf("H of tone %0d to the deflation array", n));
      check(store_rd_data == tone_word[n], $sformatf("factor word of tone %0d", n));
      check(deflate_in_slot == 8'(n), "deflation slot");
      loaded++;
      deflate_busy = (mode == 2) ? 90 : $urandom_range(1, 120);
      packet_due.push_back(cycle + ((mode == 2) ? 60 : $urandom_range(5, 200)));
    end

    if (packet_done) begin
      freed++;
    end

    if (wr_en) begin
      if (input_beat == 3) begin
        committed++;
      end
      input_beat = (input_beat + 1) % 4;
    end

    // Overheads in the fast mode
    if (mode == 2) begin
      if (gram_in_ready && grammed < committed && gram_wait < 0) begin
        gram_wait = cycle;
      end
      if (gram_in_valid && gram_wait >= 0) begin
        gram_overhead = (cycle - gram_wait > gram_overhead) ? cycle - gram_wait : gram_overhead;
        gram_wait = -1;
      end
      if (deflate_in_ready && loaded < factored && deflate_wait < 0) begin
        deflate_wait = cycle;
      end
      if (deflate_in_valid && deflate_wait >= 0) begin
        deflate_overhead = (cycle - deflate_wait > deflate_overhead) ? cycle - deflate_wait : deflate_overhead;
        deflate_wait = -1;
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    drive();
    #1;
    observe();
    cycle++;
    if (cycle > 2000000) begin
      $fatal(1, "no progress after %0d cycles", cycle);
    end
  endtask

  initial begin
    int fill_start;

    // A falling edge, so that four-state simulators see the reset
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Random traffic
    while (freed < 1000) begin
      step();
    end

    // Output stopped and the Gram array held for a while: the s2 queue fills
    // first, then the ring fills to 256 slots and the input stalls
    mode = 1;
    input_rate = 100;
    gram_busy = 2000;
    fill_start = cycle;
    while (cycle - fill_start < 6000) begin
      step();
    end
    check(slots_used == 9'd256, $sformatf("ring full, %0d slots used", slots_used));
    mode = 0;
    input_rate = 70;
    while (freed < 2000) begin
      step();
    end

    // Fast units, with the input well ahead of them
    mode = 2;
    input_rate = 30;
    while (freed < Tones) begin
      step();
    end

    check(max_used == 256, "ring reached 256 slots");
    check(queue_full_cycles > 0, "s2 queue was full");
    check(ring_blocked > 0, "ring reads were blocked by writes");
    $display("sequencer: %0d tones, %0d blocked ring reads, %0d blocked store reads, %0d cycles with the s2 queue full",
             freed, ring_blocked, store_blocked, queue_full_cycles);
    $display("sequencer: start overhead %0d cycles to the Gram array, %0d to the deflation array",
             gram_overhead, deflate_overhead);
    $display("sequencer: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer bench failed");
    end
    $finish;
  end

endmodule
