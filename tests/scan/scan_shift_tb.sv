// Scan shift bench: a walking one and a pseudo-random stream through all nine chains
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam realtime PERIOD = 40ns;
  localparam int LEAD = 16;
  localparam int GAP = 32;
  localparam int RANDOM_BITS = 256;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [15:0]  m_axis_tuser;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, ring_clk a quarter period behind. A ring
  // flop behind a core flop in a chain then takes its data in the same cycle,
  // and the chain comes out one flop short.
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Streams
  int length [CHAINS];
  int longest;
  int cycles;
  bit stream [CHAINS][$];

  function automatic void make_stream(int chain, int seed);
    logic [15:0] lfsr = 16'hace1 ^ 16'(seed * 40503 + chain * 4099);
    if (lfsr == 0) lfsr = 16'h1;

    // walking one, with the lead moved by chain so no two chains agree
    repeat (LEAD + chain) stream[chain].push_back(1'b0);
    stream[chain].push_back(1'b1);
    repeat (GAP) stream[chain].push_back(1'b0);

    // walking zero
    repeat (GAP) stream[chain].push_back(1'b1);
    stream[chain].push_back(1'b0);
    repeat (GAP) stream[chain].push_back(1'b1);

    // x^16 + x^14 + x^13 + x^11 + 1
    repeat (RANDOM_BITS) begin
      stream[chain].push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endfunction

  // Shift and compare
  // At falling edge c the output shows the bit that went in at falling edge
  // c - length, and the next input bit is set up for the coming rising edge.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int ones [CHAINS];
  int first_bad [CHAINS];
  bit done [CHAINS];

  task automatic shift_chain(int chain);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == RING_CHAIN) @(negedge ring_clk);
      else @(negedge core_clk);

      if (cycle >= length[chain] && cycle - length[chain] < stream[chain].size()) begin
        bit expected = stream[chain][cycle - length[chain]];
        checked[chain]++;
        if (scan_out[chain] === 1'b1) ones[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("chain %0d: cycle %0d gives %b for bit %0d, expected %b",
                     chain, cycle, scan_out[chain], cycle - length[chain], expected);
          if (mismatches[chain] == 0) first_bad[chain] = cycle - length[chain];
          mismatches[chain]++;
        end
      end

      scan_in[chain] = cycle < stream[chain].size() ? stream[chain][cycle] : 1'b0;
    end
    done[chain] = 1'b1;
  endtask

  int seed = 1;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: +length%0d is missing", chain);
    end
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    for (int chain = 0; chain < CHAINS; chain++) make_stream(chain, seed);
    cycles = longest + stream[CHAINS-1].size() + 1;
    $display("SCAN shift of %0d cycles at %0.0f ns, streams of %0d to %0d bits",
             cycles, PERIOD / 1ns, stream[0].size(), stream[CHAINS-1].size());

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (done.and() == 1'b1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %s  length %5d  bits checked %4d  ones %4d  mismatches %4d%s",
               chain, chain == RING_CHAIN ? "ring_clk" : "core_clk", length[chain], checked[chain],
               ones[chain], mismatches[chain],
               mismatches[chain] != 0 ? $sformatf("  first at bit %0d", first_bad[chain]) : "");
      if (mismatches[chain] != 0 || checked[chain] != stream[chain].size()) failed++;
    end
    if (failed != 0) $error("SCAN SHIFT FAIL: %0d chains", failed);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 100000);
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
