// Channel source: AXI4-Stream beats from a queue, with random gaps
module nve_tb_source
  import nve_tb_pkg::*;
(
  input  logic        core_clk,
  output logic [95:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  output logic [0:0]  s_axis_tuser,
  input  logic        s_axis_tready
);

  typedef struct packed {
    logic [95:0] data;
    logic        last;
    logic        user;
    logic        start;
  } beat_t;

  beat_t queue[$];

  // Gap policy, set by the test
  int gap_percent = 0;
  int gap_longest = 6;
  bit hold = 1'b0;

  int accepted = 0;
  int gap = 0;
  bit presenting = 1'b0;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
  end

  // start marks beat 0 of a start-of-slot tone, whatever tuser says
  function automatic void push(logic [95:0] data, logic last, logic user, logic start = 1'b0);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.start = start;
    queue.push_back(beat);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic bit holds_start();
    foreach (queue[i]) if (queue[i].start) return 1'b1;
    return 1'b0;
  endfunction

  // A presented beat stays on the port until it is taken, through a core
  // reset too, as the channel estimator does not share core_rst_n.
  always @(posedge core_clk) begin
    if (presenting && s_axis_tready) begin
      void'(queue.pop_front());
      accepted++;
      presenting = 1'b0;
      gap = chance(gap_percent) ? random_range(1, gap_longest) : 0;
    end
    if (!presenting) begin
      if (gap > 0) begin
        gap--;
      end else if (queue.size() > 0 && !hold) begin
        presenting = 1'b1;
      end
    end
    if (presenting) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= queue[0].data;
      s_axis_tlast  <= queue[0].last;
      s_axis_tuser  <= queue[0].user;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= random_beat();
      s_axis_tlast  <= random_word() % 2;
      s_axis_tuser  <= random_word() % 2;
    end
  end

endmodule
