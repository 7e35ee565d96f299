// Vector sink: m_axis_tready with random or no backpressure
module nve_tb_sink
  import nve_tb_pkg::*;
(
  input  logic core_clk,
  input  logic m_axis_tvalid,
  output logic m_axis_tready
);

  // Backpressure policy, set by the test
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_longest = 200;
  bit hold = 1'b0;
  int budget = -1;

  int accepted = 0;
  int stall = 0;

  initial m_axis_tready = 1'b0;

  // budget counts the beats still to take before the sink holds; -1 is no limit
  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      accepted++;
      if (budget > 0) budget--;
    end
    if (stall > 0) begin
      stall--;
    end else if (chance(stall_percent)) begin
      stall = random_range(1, stall_longest);
    end
    m_axis_tready <= !hold && budget != 0 && stall == 0 && chance(ready_percent);
  end

endmodule
