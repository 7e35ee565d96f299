// Four-state check of the outputs after reset, idle or with traffic (+traffic)
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_EDGES = 2;

  // Traffic run
  localparam logic [3:0] CONTROL        = 4'd0;
  localparam logic [3:0] NOISE_VAR      = 4'd1;
  localparam logic [3:0] TONES_PER_SLOT = 4'd2;
  localparam logic [3:0] STATUS         = 4'd3;
  localparam logic [3:0] TONE_COUNT     = 4'd4;
  localparam logic [3:0] FRAME_ERRORS   = 4'd5;
  localparam logic [3:0] SLOT_ERRORS    = 4'd7;
  localparam int SLOTS = 2;
  localparam int SLOT_TONES = 4;
  localparam int TONES = SLOTS * SLOT_TONES;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  bit   traffic = 1'b0;

  // Inputs start unknown, and the idle run ties them low
  logic [95:0]  s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'bx;
  logic [0:0]   s_axis_tuser = 'x;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_valid = 1'b0;

  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [15:0]  m_axis_tuser;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [8:0]   scan_out;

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
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // ring_clk starts at an odd phase, as the two clocks are asynchronous
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Random numbers of our own, so that a seed gives the same run in any simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    int unsigned x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Checked outputs
  typedef enum int {TREADY, TVALID, TLAST, TDATA, TUSER, RING_VALID, RING_DATA, SCAN, SIGNALS} signal_t;
  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata",
                              "m_axis_tuser", "ring_out_valid", "ring_out_data", "scan_out"};
  int samples [SIGNALS];
  int unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  int high_edges [SIGNALS];

  function automatic void sample(signal_t signal, logic [127:0] value, bit is_unknown, string clock);
    samples[signal]++;
    if (is_unknown) begin
      if (unknown[signal] < 3)
        $display("unknown %s = %0h at the %s edge at %0.3f ns", names[signal], value, clock, $realtime / 1ns);
      if (unknown[signal] == 0) first_unknown[signal] = $realtime;
      unknown[signal]++;
    end else if (value[0] === 1'b1) begin
      high_edges[signal]++;
    end
  endfunction

  // Every output at an edge of either clock; data only behind its valid
  function automatic void sample_all(string clock);
    sample(TREADY, s_axis_tready, $isunknown(s_axis_tready), clock);
    sample(TVALID, m_axis_tvalid, $isunknown(m_axis_tvalid), clock);
    sample(TLAST, m_axis_tlast, $isunknown(m_axis_tlast), clock);
    sample(SCAN, scan_out, $isunknown(scan_out), clock);
    if (m_axis_tvalid === 1'b1) begin
      sample(TDATA, m_axis_tdata, $isunknown(m_axis_tdata), clock);
      sample(TUSER, m_axis_tuser, $isunknown(m_axis_tuser), clock);
    end
    sample(RING_VALID, ring_out_valid, $isunknown(ring_out_valid), clock);
    if (ring_out_valid === 1'b1) sample(RING_DATA, ring_out_data, $isunknown(ring_out_data), clock);
  endfunction

  // Checking starts at the second edge of each clock inside the resets, and
  // both must have got there before either samples
  int core_edges = 0;
  int ring_edges = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edges < SETTLE_EDGES) core_edges++;
    checking = core_edges >= SETTLE_EDGES && ring_edges >= SETTLE_EDGES;
    if (checking) sample_all("core_clk");
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_edges < SETTLE_EDGES) ring_edges++;
    checking = core_edges >= SETTLE_EDGES && ring_edges >= SETTLE_EDGES;
    if (checking) sample_all("ring_clk");
  end

  // Sink: backpressure, beats and packets counted
  int ready_percent = 100;
  int beats_out = 0;
  int packets_out = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out++;
      if (m_axis_tlast === 1'b1) packets_out++;
    end
    if (traffic) m_axis_tready <= random_range(0, 99) < ready_percent;
  end

  // Returned ring frames
  logic [7:0] ring_run[$];
  logic [31:0] last_frame;
  int frames_sent = 0;
  int frames_back = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_run.push_back(ring_out_data);
    end else if (ring_run.size() > 0) begin
      if (ring_run.size() == 4) begin
        last_frame = {ring_run[0], ring_run[1], ring_run[2], ring_run[3]};
        frames_back++;
      end
      ring_run.delete();
    end
  end

  // Ring master
  // Data is unknown in every cycle without a valid byte.
  task automatic ring_frame(bit write, logic [3:0] register, logic [15:0] data);
    logic [7:0] frame [4] = '{{write, 3'd0, register}, data[15:8], data[7:0], 8'h00};
    foreach (frame[i]) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
    frames_sent++;
    repeat (random_range(1, 4)) @(posedge ring_clk);
  endtask

  task automatic ring_read(logic [3:0] register, output logic [15:0] value);
    int returned = frames_back;
    ring_frame(1'b0, register, 16'h0000);
    while (frames_back == returned) @(posedge ring_clk);
    value = last_frame[23:8];
  endtask

  // Source: random beats with random gaps of unknown data between them
  task automatic send_beat(bit last, bit user);
    int gap = random_range(0, 2) == 0 ? random_range(1, 6) : 0;
    if (gap > 0) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= 'x;
      s_axis_tlast <= 1'bx;
      s_axis_tuser <= 'x;
      repeat (gap) @(posedge core_clk);
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= {random_word(), random_word(), random_word()};
    s_axis_tlast <= last;
    s_axis_tuser <= user;
    do @(posedge core_clk); while (s_axis_tready !== 1'b1);
  endtask

  task automatic send_tones();
    @(posedge core_clk);
    for (int tone = 0; tone < TONES; tone++) begin
      for (int beat = 0; beat < 4; beat++) send_beat(beat == 3, beat == 0 && tone % SLOT_TONES == 0);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 'x;
    s_axis_tlast <= 1'bx;
    s_axis_tuser <= 'x;
  endtask

  // Reset and run
  int core_cycles = 2000;
  int seed = 1;
  int failed = 0;
  realtime ring_release;
  logic [15:0] tone_count;
  logic [15:0] status;
  logic [15:0] frame_errors;
  logic [15:0] slot_errors;

  initial begin
    void'($value$plusargs("cycles=%d", core_cycles));
    void'($value$plusargs("seed=%d", seed));
    traffic = $test$plusargs("traffic");
    random_state ^= seed * 32'h9e37_79b9;
    if (!traffic) begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
      s_axis_tuser = '0;
      ring_in_data = '0;
    end

    #1ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    ring_release = $realtime;
    @(negedge core_clk) core_rst_n = 1'b1;
    $display("XCHECK %s run, resets asserted at 1 ns, ring_rst_n released at %0.3f ns and core_rst_n at %0.3f ns",
             traffic ? "traffic" : "idle", ring_release / 1ns, $realtime / 1ns);

    if (traffic) begin
      ready_percent = 60;

      // The node ignores ring_in_valid for three cycles after the release
      repeat (3) @(posedge ring_clk);
      ring_frame(1'b1, NOISE_VAR, 16'h0190);
      ring_frame(1'b1, TONES_PER_SLOT, 16'(SLOT_TONES));
      ring_frame(1'b1, CONTROL, 16'h0001);

      // Tones until every beat is out, or the cycles run out
      fork
        send_tones();
      join_none
      fork
        wait (beats_out == 4 * TONES);
        repeat (core_cycles) @(posedge core_clk);
      join_any
      disable fork;

      // Counters read back once the mirror has caught up
      repeat (20) @(posedge ring_clk);
      ring_read(TONE_COUNT, tone_count);
      ring_read(STATUS, status);
      ring_read(FRAME_ERRORS, frame_errors);
      ring_read(SLOT_ERRORS, slot_errors);
      repeat (100) @(posedge core_clk);

      $display("XCHECK %0d of %0d beats and %0d of %0d packets out, %0d of %0d ring frames back",
               beats_out, 4 * TONES, packets_out, TONES, frames_back, frames_sent);
      $display("XCHECK STATUS reads %0h, TONE_COUNT %0h, FRAME_ERRORS %0h and SLOT_ERRORS %0h, expected 3, %0h, 0 and 0",
               status, tone_count, frame_errors, slot_errors, TONES);
      if (beats_out != 4 * TONES || packets_out != TONES || frames_back != frames_sent) failed++;
      if (status !== 16'h0003 || tone_count !== 16'(TONES) || frame_errors !== 16'h0000 || slot_errors !== 16'h0000) failed++;
    end else begin
      repeat (core_cycles) @(posedge core_clk);
      @(negedge core_clk);
      $display("XCHECK %0d core cycles and %0d ring cycles after release", core_cycles,
               int'(core_cycles * CORE_PERIOD / RING_PERIOD));
    end

    for (int signal = 0; signal < SIGNALS; signal++) begin
      $display("signal %15s  edges checked %5d  high %5d  X or Z %5d%s", names[signal], samples[signal],
               high_edges[signal], unknown[signal],
               unknown[signal] != 0 ? $sformatf("  first at %0.3f ns", first_unknown[signal] / 1ns) : "");
      if (unknown[signal] != 0) failed++;
    end
    if (samples[TREADY] == 0 || samples[RING_VALID] == 0) failed++;
    if (traffic && (samples[TDATA] == 0 || samples[RING_DATA] == 0)) failed++;
    if (failed != 0) $error("XCHECK FAIL: %0d checks", failed);
    else $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 100000);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
