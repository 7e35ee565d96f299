// Channel input: port registers, framing and slot checks, ring writes
//
// Every s_axis input lands in a port register and s_axis_tready comes from a
// register, so the ready for the next beat is decided a cycle ahead. A beat
// that may start a tone is only let in when a tone could start, counting the
// tone still being written, so every accepted beat is used in the cycle after
// it arrives. The write stage registers the ring write and the tone commit.
module nve_axis_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [0:0]  s_axis_tuser,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_s2,
  input  logic [9:0]  cfg_tps,

  input  logic [8:0]  slots_used,
  input  logic [2:0]  s2_queue_used,

  output logic        wr_en,
  output logic [1:0]  wr_beat,
  output logic [95:0] wr_data,

  output logic        tone_commit,
  output logic        tone_sos,
  output logic [15:0] tone_s2,

  output logic        frame_error,
  output logic        slot_error,
  output logic        in_sync
);

  logic        port_valid;
  logic        port_ready;
  logic [95:0] port_data;
  logic        port_last;
  logic        port_start;

  logic        synced;
  logic [1:0]  beat_index;
  logic        tone_start_of_slot;
  logic [15:0] tone_noise;

  logic        slot_known;
  logic [9:0]  slot_position;
  logic [9:0]  slot_length;

  logic        beat;
  logic        in_tone;
  logic        starts;
  logic [1:0]  position;
  logic        framing_bad;
  logic        ends_good;
  logic        flag_expected;
  logic        slot_mismatch;

  logic        synced_next;
  logic [1:0]  beat_index_next;
  logic        sos_next;
  logic        mid_tone_next;
  logic        pending;
  logic        pending_sos;
  logic        slot_room;
  logic        queue_room;
  logic        can_start;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_last <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_ready <= s_axis_tready;
      port_last <= s_axis_tlast;
      port_start <= s_axis_tuser[0];
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
  end

  // Beat classification
  assign beat = port_valid & port_ready;
  assign in_tone = beat & (synced | port_start);
  assign position = synced ? beat_index : 2'd0;
  assign starts = in_tone & (position == 2'd0);
  assign framing_bad = in_tone & (port_last != (position == 2'd3));
  assign ends_good = in_tone & port_last & (position == 2'd3);

  // Slot check, made at beat 0 of every tone, also one that is dropped later
  assign flag_expected = slot_known & (slot_position + 10'd1 == slot_length);
  assign slot_mismatch = port_start ? (slot_known & ~flag_expected) : flag_expected;

  // Framing state after this cycle's beat
  always_comb begin
    synced_next = synced;
    beat_index_next = beat_index;
    if (framing_bad) begin
      synced_next = 1'b0;
      beat_index_next = 2'd0;
    end else if (in_tone) begin
      synced_next = 1'b1;
      beat_index_next = position + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      synced <= synced_next;
      beat_index <= beat_index_next;
    end
  end

  // Tone values, taken at beat 0 of a start-of-slot tone
  assign sos_next = starts ? port_start : tone_start_of_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_start_of_slot <= 1'b0;
      tone_noise <= 16'd0;
    end else if (starts) begin
      tone_start_of_slot <= port_start;
      if (port_start) begin
        tone_noise <= cfg_s2;
      end
    end
  end

  // A framing error clears slot_known, so that the start of slot that ends
  // the resynchronization is never an error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_known <= 1'b0;
      slot_position <= 10'd0;
      slot_length <= 10'd0;
    end else begin
      if (starts) begin
        if (port_start) begin
          slot_known <= 1'b1;
          slot_position <= 10'd0;
          slot_length <= cfg_tps;
        end else begin
          slot_position <= slot_position + 10'd1;
        end
      end
      if (framing_bad) begin
        slot_known <= 1'b0;
      end
    end
  end

  // Ready for the next beat
  // A beat arriving next cycle may start a tone unless the framing state
  // is exact and mid-tone. With a beat possibly arriving now, it is not
  // exact, because that beat may end the tone early. A tone that commits
  // before the new one starts is not yet in slots_used or s2_queue_used.
  assign mid_tone_next = synced_next & (beat_index_next != 2'd0);
  assign pending = tone_commit | ends_good | mid_tone_next;
  assign pending_sos = (tone_commit & tone_start_of_slot) | ((ends_good | mid_tone_next) & sos_next);
  assign slot_room = pending ? (slots_used < 9'd255) : (slots_used < 9'd256);
  assign queue_room = pending_sos ? (s2_queue_used < 3'd3) : (s2_queue_used < 3'd4);
  assign can_start = cfg_enable & slot_room & queue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= cfg_valid & (can_start | (~s_axis_tready & mid_tone_next));
    end
  end

  // Write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      tone_commit <= 1'b0;
      frame_error <= 1'b0;
      slot_error <= 1'b0;
    end else begin
      wr_en <= in_tone;
      tone_commit <= ends_good;
      frame_error <= framing_bad;
      slot_error <= starts & slot_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    wr_beat <= position;
    wr_data <= port_data;
  end

  // The tone registers change only at a beat 0, which comes after the
  // commit cycle, so they still hold the committing tone's values.
  assign tone_sos = tone_start_of_slot;
  assign tone_s2 = tone_noise;
  assign in_sync = synced;

endmodule
