// Quick bench of the whole engine against model cases: single tones on an
// idle engine (latency), a stream of workload tones (tone interval), then a
// core reset and a ring reset, each alone in mid-traffic
module tb_nve_top #(
  parameter int LANES = 2
);

  localparam int CorePeriod = 7142;
  localparam int RingPeriod = 40000;
  localparam int SingleTones = 64;
  localparam int StreamTones = 300;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [95:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  nve #(.LANES(LANES)) dut (.*);

  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #(RingPeriod / 2) ring_clk = ~ring_clk;

  // Model cases
  typedef struct {
    logic [15:0]  s2;
    logic [95:0]  beat [4];
    logic [127:0] vector [4];
    logic [5:0]   user [4];
  } case_t;

  function automatic int read_cases(input string path, ref case_t cases [$], input int limit);
    int     file;
    string  text;
    case_t  item;
    int     floors;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file) && cases.size() < limit) begin
      void'($fgets(text, file));
      if (text.len() < 10 || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  item.s2, item.beat[0], item.beat[1], item.beat[2], item.beat[3],
                  item.vector[0], item.vector[1], item.vector[2], item.vector[3],
                  item.user[0], item.user[1], item.user[2], item.user[3], floors) == 14) begin
        cases.push_back(item);
      end
    end
    $fclose(file);
    return cases.size();
  endfunction

  case_t single [$];
  case_t workload [$];

  int cycle = 0;
  int failed = 0;
  int checked = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    checked++;
    if (!condition) begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Register ring writes, one frame after an idle cycle
  task automatic ring_write(input logic [3:0] register, input logic [15:0] value);
    logic [7:0] bytes [4];
    bytes[0] = {1'b1, 3'd0, register};
    bytes[1] = value[15:8];
    bytes[2] = value[7:0];
    bytes[3] = 8'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // The copy reaches the core within about twelve ring cycles
  task automatic wait_copy();
    repeat (24) @(negedge ring_clk);
  endtask

  // Sending and receiving
  case_t expect_queue [$];
  int    expect_index [$];
  int    last_in_cycle [$];
  int    received_tones = 0;
  int    received_beats = 0;
  int    first_out_cycle [$];
  int    sent_tones = 0;

  // A beat is presented on the falling edge and goes on the next rising edge
  // at which s_axis_tready is high, which is stable in between
  task automatic present_beats(input case_t item, input bit start_of_slot, input int first, input int last);
    @(negedge core_clk);
    for (int r = first; r <= last; r++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = item.beat[r];
      s_axis_tlast = (r == 3);
      s_axis_tuser = (r == 0) & start_of_slot;
      while (!s_axis_tready) begin
        @(negedge core_clk);
      end
      if (r == 3) begin
        last_in_cycle.push_back(cycle);
      end
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
  endtask

  task automatic send_tone(input case_t item, input bit start_of_slot, input int index);
    expect_queue.push_back(item);
    expect_index.push_back(index);
    present_beats(item, start_of_slot, 0, 3);
    sent_tones++;
  endtask

  task automatic wait_tones(input int count);
    int watchdog;
    watchdog = 0;
    while (received_tones < count && watchdog < 100000) begin
      @(posedge core_clk);
      watchdog++;
    end
    check(received_tones == count, $sformatf("%0d tones came out, %0d expected", received_tones, count));
  endtask

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (expect_queue.size() == 0) begin
        check(1'b0, "output beat without a tone");
      end else begin
        int    beat;
        case_t item;
        item = expect_queue[0];
        beat = received_beats % 4;
        if (beat == 0) begin
          first_out_cycle.push_back(cycle);
        end
        check(m_axis_tdata == item.vector[beat], $sformatf("tone %0d beat %0d data %h, model %h", received_tones, beat, m_axis_tdata, item.vector[beat]));
        check(m_axis_tuser[15:10] == item.user[beat], $sformatf("tone %0d beat %0d layer and exponent", received_tones, beat));
        check(int'(m_axis_tuser[9:0]) == expect_index[0], $sformatf("tone %0d beat %0d index %0d", received_tones, beat, m_axis_tuser[9:0]));
        check(m_axis_tlast == (beat == 3), "tlast");
        received_beats++;
        if (beat == 3) begin
          void'(expect_queue.pop_front());
          void'(expect_index.pop_front());
          received_tones++;
        end
      end
    end
  end

  // Shortest spacing of tones into each unit while streaming
  int unit_last [3] = '{-1, -1, -1};
  int unit_interval [3] = '{1000, 1000, 1000};
  bit streaming = 1'b0;

  always @(posedge core_clk) begin
    logic [2:0] event_now;
    event_now = {dut.deflate_in_valid, dut.store_valid, dut.gram_in_valid & dut.gram_in_ready};
    for (int u = 0; u < 3; u++) begin
      if (streaming && event_now[u]) begin
        if (unit_last[u] >= 0 && cycle - unit_last[u] < unit_interval[u]) begin
          unit_interval[u] = cycle - unit_last[u];
        end
        unit_last[u] = cycle;
      end
    end
  end

  initial begin
    string path;
    int    latency;
    int    latency_min;
    int    latency_max;
    int    interval;
    int    watchdog;
    int    tones_before;

    if (!$value$plusargs("single=%s", path) || read_cases(path, single, SingleTones) != SingleTones) begin
      $fatal(1, "give +single= with %0d tones", SingleTones);
    end
    if (!$value$plusargs("workload=%s", path) || read_cases(path, workload, StreamTones) != StreamTones) begin
      $fatal(1, "give +workload= with %0d tones", StreamTones);
    end

    // Resets, with a falling edge so that four-state simulators see them,
    // then three idle ring cycles before the first frame
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    check(!s_axis_tready, "ready with enable low");

    // Single tones on an idle engine, each starting a slot with its own s2
    latency_max = 0;
    for (int n = 0; n < SingleTones; n++) begin
      ring_write(4'd1, single[n].s2);
      ring_write(4'd0, 16'd1);
      wait_copy();
      repeat ($urandom_range(0, 40)) begin
        @(negedge core_clk);
      end
      send_tone(single[n], 1'b1, 0);
      watchdog = 0;
      while (received_tones <= n && watchdog < 2000) begin
        @(posedge core_clk);
        watchdog++;
      end
      check(received_tones == n + 1, $sformatf("tone %0d came out", n));
      latency = first_out_cycle[n] - last_in_cycle[n];
      latency_max = (latency > latency_max) ? latency : latency_max;
      latency_min = (n == 0 || latency < latency_min) ? latency : latency_min;
    end

    // Workload stream at full input rate, one slot, shared s2
    ring_write(4'd1, workload[0].s2);
    wait_copy();
    first_out_cycle.delete();
    last_in_cycle.delete();
    streaming = 1'b1;
    for (int n = 0; n < StreamTones; n++) begin
      send_tone(workload[n], n == 0, n);
    end
    watchdog = 0;
    while (received_tones < SingleTones + StreamTones && watchdog < 100 * StreamTones) begin
      @(posedge core_clk);
      watchdog++;
    end
    check(received_tones == SingleTones + StreamTones, $sformatf("%0d tones came out", received_tones));
    interval = (first_out_cycle[StreamTones - 1] - first_out_cycle[StreamTones / 2]) / (StreamTones - 1 - StreamTones / 2);
    streaming = 1'b0;

    // Core reset alone, with tones in flight and one cut after two beats.
    // Ready and valid fall at once, no beat goes in before the configuration
    // copy, and the input then waits for a start of slot.
    for (int n = 0; n < 12; n++) begin
      send_tone(workload[n], n == 0, n);
    end
    present_beats(workload[12], 1'b0, 0, 1);
    core_rst_n = 1'b0;
    #1;
    check(!s_axis_tready && !m_axis_tvalid, "ready and valid low at once in a core reset");
    expect_queue.delete();
    expect_index.delete();
    received_beats = 0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) begin
      @(negedge core_clk);
      check(!s_axis_tready, "ready in the first cycles after a core reset");
    end
    tones_before = received_tones;
    present_beats(workload[13], 1'b0, 0, 3);
    present_beats(workload[12], 1'b0, 2, 3);
    for (int n = 0; n < 6; n++) begin
      send_tone(workload[20 + n], n == 0, n);
    end
    wait_tones(tones_before + 6);

    // Ring reset alone: tones already taken leave with their values, no
    // tone goes in until enable is written again. The core sees the reset at
    // a core edge, and from the fifth edge after it the input takes no first
    // beat.
    for (int n = 0; n < 8; n++) begin
      send_tone(workload[n], n == 0, n);
    end
    tones_before = received_tones;
    @(negedge ring_clk);
    check(s_axis_tready, "ready at a tone boundary before the ring reset");
    ring_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    check(!s_axis_tready, "ready at a tone boundary five core edges into a ring reset");
    s_axis_tvalid = 1'b1;
    s_axis_tdata = workload[30].beat[0];
    s_axis_tuser = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (400) begin
      @(negedge core_clk);
      check(!s_axis_tready, "ready after a ring reset before enable is written");
    end
    wait_tones(tones_before + 8);
    check(!s_axis_tready, "ready after a ring reset before enable is written");
    ring_write(4'd1, workload[0].s2);
    ring_write(4'd0, 16'd1);
    for (int n = 0; n < 4; n++) begin
      send_tone(workload[30 + n], n == 0, n);
    end
    wait_tones(tones_before + 12);

    $display("top: LANES %0d, %0d to %0d cycles from beat 3 in to beat 0 out on an idle engine", LANES, latency_min, latency_max);
    $display("top: tone interval %0d cycles over the second half of %0d streamed tones", interval, StreamTones);
    $display("top: unit intervals at least %0d (Gram array), %0d (factor unit), %0d (deflation array)",
             unit_interval[0], unit_interval[1], unit_interval[2]);
    $display("top: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "top bench failed");
    end
    $finish;
  end

endmodule
