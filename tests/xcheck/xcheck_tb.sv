// Four-state check of the outputs after reset, with the engine idle
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_EDGES = 2;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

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
    .s_axis_tdata   (96'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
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

  // Checked outputs
  typedef enum int {TREADY, TVALID, TLAST, TDATA, TUSER, RING_VALID, RING_DATA, SCAN, SIGNALS} signal_t;
  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata",
                              "m_axis_tuser", "ring_out_valid", "ring_out_data", "scan_out"};
  int samples [SIGNALS];
  int unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  int high_edges [SIGNALS];

  function automatic void sample(signal_t signal, logic [127:0] value, bit is_unknown);
    samples[signal]++;
    if (is_unknown) begin
      if (unknown[signal] < 3)
        $display("unknown %s = %0h at %0.3f ns", names[signal], value, $realtime / 1ns);
      if (unknown[signal] == 0) first_unknown[signal] = $realtime;
      unknown[signal]++;
    end else if (value[0] === 1'b1) begin
      high_edges[signal]++;
    end
  endfunction

  // Checking starts a few edges of each clock into the reset
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edges < SETTLE_EDGES) core_edges++;
    if (core_edges >= SETTLE_EDGES) core_checked = 1'b1;
    if (core_checked) begin
      sample(TREADY, s_axis_tready, $isunknown(s_axis_tready));
      sample(TVALID, m_axis_tvalid, $isunknown(m_axis_tvalid));
      sample(TLAST, m_axis_tlast, $isunknown(m_axis_tlast));
      sample(SCAN, scan_out, $isunknown(scan_out));
      if (m_axis_tvalid === 1'b1) begin
        sample(TDATA, m_axis_tdata, $isunknown(m_axis_tdata));
        sample(TUSER, m_axis_tuser, $isunknown(m_axis_tuser));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_edges < SETTLE_EDGES) ring_edges++;
    if (ring_edges >= SETTLE_EDGES) ring_checked = 1'b1;
    if (ring_checked) begin
      sample(RING_VALID, ring_out_valid, $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) sample(RING_DATA, ring_out_data, $isunknown(ring_out_data));
    end
  end

  // Reset and run
  int core_cycles = 2000;
  int failed = 0;
  realtime ring_release;

  initial begin
    void'($value$plusargs("cycles=%d", core_cycles));

    #1ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    ring_release = $realtime;
    @(negedge core_clk) core_rst_n = 1'b1;
    $display("XCHECK resets asserted at 1 ns, ring_rst_n released at %0.3f ns and core_rst_n at %0.3f ns",
             ring_release / 1ns, $realtime / 1ns);

    repeat (core_cycles) @(posedge core_clk);
    @(negedge core_clk);

    $display("XCHECK %0d core cycles and %0d ring cycles after release", core_cycles,
             int'(core_cycles * CORE_PERIOD / RING_PERIOD));
    for (int signal = 0; signal < SIGNALS; signal++) begin
      $display("signal %15s  edges checked %5d  high %5d  X or Z %5d%s", names[signal], samples[signal],
               high_edges[signal], unknown[signal],
               unknown[signal] != 0 ? $sformatf("  first at %0.3f ns", first_unknown[signal] / 1ns) : "");
      if (unknown[signal] != 0) failed++;
    end
    if (samples[TREADY] == 0 || samples[RING_VALID] == 0) failed++;
    if (failed != 0) $error("XCHECK FAIL: %0d signals", failed);
    else $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 100000);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
