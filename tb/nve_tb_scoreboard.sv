// Scoreboard: follows the input as the engine must frame it, and checks every output beat
module nve_tb_scoreboard
  import nve_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_rst_n,
  input logic [95:0]  s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic         s_axis_tlast,
  input logic [0:0]   s_axis_tuser,
  input logic [127:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic         m_axis_tlast,
  input logic [15:0]  m_axis_tuser
);

  typedef struct packed {
    int tone;
    int index;
    int accepted;
  } packet_t;

  // Expected results, by s2 and channel
  tone_t tones[$];
  int    tone_by_key[string];

  // Configuration as copied into the core, kept by the test
  logic [15:0] config_s2 = 16'h0000;
  logic [9:0]  config_tones = 10'd600;
  bit          enable_low = 1'b1;

  // Input framing and slot state
  bit              resync = 1'b1;
  bit              fresh = 1'b1;
  int              beat = 0;
  int              index = 0;
  int              slot_tones = 0;
  int              slot_length = 600;
  logic [15:0]     slot_s2 = 16'h0000;
  logic [3:0][95:0] gathered = '0;

  // Counters as the registers must show them
  int tone_count = 0;
  int frame_errors = 0;
  int slot_errors = 0;
  int pivot_floors = 0;

  // Output side
  packet_t packets[$];
  int      out_beat = 0;
  bit      held = 1'b0;
  logic [144:0] held_beat = '0;

  // Bookkeeping
  int in_flight = 0;
  int starts = 0;
  int tones_accepted = 0;
  int packets_checked = 0;
  int beats_checked = 0;
  int discarded = 0;
  int cycle = 0;
  int last_progress = 0;
  int since_release = 0;
  int latency_least = 0;
  int latency_most = 0;
  int latency_last = 0;
  int first_beats[$];
  int tone_starts[$];
  int in_flight_at_start[$];
  int errors = 0;
  int reset_grace = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t core: %s", $time, text);
  endfunction

  function automatic void learn(tone_t tone);
    tones.push_back(tone);
    tone_by_key[tone_key(tone.s2, tone.beat)] = tones.size() - 1;
  endfunction

  function automatic int saturate(int value);
    return value > 16'hffff ? 16'hffff : value;
  endfunction

  // Core reset flushes every tone and clears the counters
  always @(negedge core_rst_n) begin
    packets.delete();
    out_beat = 0;
    held = 1'b0;
    resync = 1'b1;
    beat = 0;
    in_flight = 0;
    tone_count = 0;
    frame_errors = 0;
    slot_errors = 0;
    pivot_floors = 0;
    since_release = 0;
  end

  // Ring reset clears the enable copy. A tone may still start at the last
  // edge before s_axis_tready must be low at a tone boundary.
  always @(negedge ring_rst_n) begin
    reset_grace = RING_RESET_READY_LOW + 1;
  end

  // Input
  task automatic start_tone();
    if (enable_low) fail("tone accepted while enable is low");
    if (in_flight >= RING_SLOTS) fail("tone accepted with all 256 ring slots in use");
    in_flight++;
    tone_starts.push_back(cycle);
    if (s_axis_tuser[0]) begin
      if (!fresh && slot_tones != slot_length) slot_errors = saturate(slot_errors + 1);
      index = 0;
      slot_tones = 1;
      slot_length = config_tones;
      slot_s2 = config_s2;
      starts++;
      in_flight_at_start.push_back(in_flight - 1);
    end else begin
      if (slot_tones == slot_length) slot_errors = saturate(slot_errors + 1);
      index = (index + 1) % 1024;
      slot_tones++;
    end
    fresh = 1'b0;
  endtask

  task automatic drop_tone();
    frame_errors = saturate(frame_errors + 1);
    in_flight--;
    resync = 1'b1;
    beat = 0;
  endtask

  task automatic complete_tone();
    packet_t packet;
    string   key = tone_key(slot_s2, gathered);
    packet.index = index;
    packet.accepted = cycle;
    if (tone_by_key.exists(key)) begin
      packet.tone = tone_by_key[key];
    end else begin
      packet.tone = -1;
      fail($sformatf("bench: tone with index %0d is in no vector file with s2 %h", index, slot_s2));
    end
    packets.push_back(packet);
    tones_accepted++;
    beat = 0;
  endtask

  task automatic take_input();
    last_progress = cycle;
    if (resync) begin
      if (!s_axis_tuser[0]) begin
        discarded++;
        return;
      end
      resync = 1'b0;
      fresh = 1'b1;
      beat = 0;
    end
    if (beat == 0) start_tone();
    gathered[beat] = s_axis_tdata;
    if (beat < 3 && s_axis_tlast) drop_tone();
    else if (beat == 3 && !s_axis_tlast) drop_tone();
    else if (beat == 3) complete_tone();
    else beat++;
  endtask

  // Output
  task automatic compare(string field, packet_t packet, logic [127:0] expected, logic [127:0] got);
    tone_t tone;
    if (expected == got) return;
    tone = tones[packet.tone];
    fail($sformatf("tone index %0d (vector line %0d, s2 %h) beat %0d: %s expected %0h, got %0h",
                   packet.index, tone.line, tone.s2, out_beat, field, expected, got));
  endtask

  task automatic take_output();
    packet_t packet;
    tone_t   tone;
    last_progress = cycle;
    if (packets.size() == 0) begin
      fail($sformatf("unexpected output beat, tuser %h, data %h", m_axis_tuser, m_axis_tdata));
      return;
    end
    packet = packets[0];
    if (out_beat == 0) begin
      first_beats.push_back(cycle);
      latency_last = cycle - packet.accepted;
      if (latency_least == 0 || latency_last < latency_least) latency_least = latency_last;
      if (latency_last > latency_most) latency_most = latency_last;
    end
    if (m_axis_tuser[9:0] != packet.index[9:0]) begin
      fail($sformatf("tone index %0d beat %0d: tuser tone index %0d", packet.index, out_beat, m_axis_tuser[9:0]));
    end
    if (m_axis_tlast != (out_beat == 3)) begin
      fail($sformatf("tone index %0d beat %0d: tlast %b", packet.index, out_beat, m_axis_tlast));
    end
    if (packet.tone >= 0) begin
      tone = tones[packet.tone];
      compare("data", packet, tone.vector[out_beat], m_axis_tdata);
      compare("layer", packet, tone.user[out_beat][1:0], m_axis_tuser[11:10]);
      compare("exponent", packet, tone.user[out_beat][5:2], m_axis_tuser[15:12]);
    end
    beats_checked++;
    out_beat++;
    if (out_beat == 4) begin
      out_beat = 0;
      void'(packets.pop_front());
      packets_checked++;
      tone_count = (tone_count + 1) % 65536;
      if (packet.tone >= 0) pivot_floors = saturate(pivot_floors + tones[packet.tone].floors);
      in_flight--;
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (reset_grace > 0) begin
      reset_grace--;
      if (reset_grace == 0) enable_low = 1'b1;
    end
    if (!core_rst_n) begin
      if (s_axis_tready) fail("s_axis_tready high in core reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high in core reset");
    end else begin
      if (since_release == 0 && s_axis_tready) fail("s_axis_tready high in the first cycle after core reset");
      since_release++;
      if (s_axis_tvalid && s_axis_tready) take_input();
      if (m_axis_tvalid) begin
        if (held && held_beat != {m_axis_tdata, m_axis_tuser, m_axis_tlast}) begin
          fail("output beat changed before it was taken");
        end
        held = !m_axis_tready;
        held_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
        if (m_axis_tready) take_output();
      end else if (held) begin
        fail("m_axis_tvalid fell before the beat was taken");
        held = 1'b0;
      end
    end
  end

endmodule
