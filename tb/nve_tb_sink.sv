// Vector sink: m_axis_tready with random or no backpressure, and the shape of every packet
module nve_tb_sink
  import nve_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready,
  input  logic        m_axis_tlast,
  input  logic [15:0] m_axis_tuser
);

  // Backpressure policy, set by the test
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_longest = 200;
  bit hold = 1'b0;
  int budget = -1;

  int accepted = 0;
  int stall = 0;

  // Packet shape
  int         errors = 0;
  int         packets = 0;
  int         packet_beat = 0;
  logic [9:0] packet_index = '0;
  logic [3:0] layers_seen = '0;
  int         indices[$];

  initial m_axis_tready = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t sink: %s", $time, text);
  endfunction

  // Checked from the port alone, so that it holds whatever the scoreboard
  // expects: four beats of one tone index, TLAST on the fourth only, and
  // each layer once.
  task automatic check_beat();
    logic [9:0] index = m_axis_tuser[9:0];
    logic [1:0] layer = m_axis_tuser[11:10];
    if (packet_beat == 0) begin
      packet_index = index;
      layers_seen = '0;
      indices.push_back(index);
    end else if (index != packet_index) begin
      fail($sformatf("beat %0d of the packet of tone index %0d carries tone index %0d", packet_beat, packet_index, index));
    end
    if (packet_beat < 4 && layers_seen[layer]) begin
      fail($sformatf("packet of tone index %0d has layer %0d twice", packet_index, layer));
    end
    if (packet_beat < 4) layers_seen[layer] = 1'b1;
    if (m_axis_tlast != (packet_beat == 3)) begin
      fail($sformatf("tlast %b on beat %0d of the packet of tone index %0d", m_axis_tlast, packet_beat, packet_index));
    end
    if (m_axis_tlast) begin
      packets++;
      packet_beat = 0;
    end else begin
      packet_beat++;
    end
  endtask

  // A core reset truncates the packet in progress
  always @(negedge core_rst_n) packet_beat = 0;

  // budget counts the beats still to take before the sink holds; -1 is no limit
  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      accepted++;
      if (budget > 0) budget--;
      if (core_rst_n) check_beat();
    end
    if (stall > 0) begin
      stall--;
    end else if (chance(stall_percent)) begin
      stall = random_range(1, stall_longest);
    end
    m_axis_tready <= !hold && budget != 0 && stall == 0 && chance(ready_percent);
  end

endmodule
