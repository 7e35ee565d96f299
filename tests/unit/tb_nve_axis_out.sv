// Unit bench for nve_axis_out: random backpressure on both sides
module tb_nve_axis_out;

  localparam int Beats = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [15:0]  in_user = '0;
  logic         in_last = 1'b0;
  logic         packet_done;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;

  nve_axis_out dut (.*);

  int cycle = 0;
  int failed = 0;
  int checked = 0;
  int sent = 0;
  int received = 0;
  int packets = 0;
  int done_pulses = 0;
  int send_rate = 100;
  int ready_rate = 100;
  bit last_taken = 1'b0;
  bit held = 1'b0;
  bit in_taken = 1'b0;
  logic [144:0] held_beat;

  task automatic check(input bit condition, input string what);
    checked++;
    if (!condition) begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [127:0] beat_data(input int n);
    return {32'(n), 32'(n * 3), 32'(~n), 32'(n ^ 32'h5a5a5a5a)};
  endfunction

  task automatic drive();
    // The upstream holds a beat until it is taken
    if (in_taken) begin
      in_valid = 1'b0;
    end
    if (!in_valid && sent < Beats && $urandom_range(0, 99) < send_rate) begin
      in_valid = 1'b1;
      in_data = beat_data(sent);
      in_user = 16'(sent * 7);
      in_last = (sent % 4 == 3);
    end
    m_axis_tready = ($urandom_range(0, 99) < ready_rate);
  endtask

  task automatic observe();
    // Output stability while not taken
    if (held) begin
      check(m_axis_tvalid, "valid dropped before the beat was taken");
      check({m_axis_tdata, m_axis_tuser, m_axis_tlast} == held_beat, "beat changed before it was taken");
    end

    // Packet end, one cycle after the last beat went
    check(packet_done == last_taken, "packet_done");
    if (packet_done) begin
      done_pulses++;
    end

    last_taken = 1'b0;
    if (m_axis_tvalid && m_axis_tready) begin
      check(m_axis_tdata == beat_data(received), $sformatf("beat %0d data", received));
      check(m_axis_tuser == 16'(received * 7), $sformatf("beat %0d user", received));
      check(m_axis_tlast == (received % 4 == 3), $sformatf("beat %0d last", received));
      last_taken = m_axis_tlast;
      received++;
    end
    held = m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};

    in_taken = in_valid && in_ready;
    if (in_taken) begin
      sent++;
    end
  endtask

  task automatic step();
    @(negedge clk);
    drive();
    #1;
    observe();
    cycle++;
    if (cycle > 400000) begin
      $fatal(1, "no progress after %0d cycles", cycle);
    end
  endtask

  initial begin
    int start_cycle;

    // A falling edge, so that four-state simulators see the reset
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!m_axis_tvalid, "in reset");
    rst_n = 1'b1;

    // Full rate both ways
    start_cycle = cycle;
    while (sent < 4000) begin
      step();
    end
    check(received >= sent - 2 && cycle - start_cycle < 4010, $sformatf("full rate: %0d beats in %0d cycles", received, cycle - start_cycle));

    // Random backpressure and gaps
    for (int k = 0; k < 30; k++) begin
      send_rate = $urandom_range(20, 100);
      ready_rate = $urandom_range(10, 100);
      repeat (1000) begin
        step();
      end
    end

    // Sink stopped, then free
    ready_rate = 0;
    send_rate = 100;
    repeat (50) begin
      step();
    end
    check(!in_ready, "in_ready low with the sink stopped");
    ready_rate = 100;
    while (received < Beats) begin
      step();
    end
    repeat (3) begin
      step();
    end

    check(received == Beats && sent == Beats, "every beat once");
    check(done_pulses == Beats / 4, $sformatf("%0d packet_done pulses", done_pulses));

    // Reset drops valid at once
    send_rate = 0;
    in_valid = 1'b1;
    ready_rate = 0;
    repeat (3) begin
      step();
    end
    #2 rst_n = 1'b0;
    #1 check(!m_axis_tvalid, "valid low in reset");

    $display("axis_out: %0d beats, %0d packets", received, done_pulses);
    $display("axis_out: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "axis_out bench failed");
    end
    $finish;
  end

endmodule
