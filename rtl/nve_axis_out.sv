// Vector output: port registers with a skid register behind them
//
// The m_axis outputs come straight from the output register, and in_ready
// comes from a register, so the deflation array never sees a path from
// m_axis_tready. A beat that arrives while the output register is held goes
// into the skid register, and in_ready falls while the skid register is full.
// The output register moves on when it is empty or its beat is taken.
module nve_axis_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_user,
  input  logic         in_last,
  output logic         packet_done,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_user;
  logic         skid_last;

  logic         taken;
  logic         advance;
  logic         in_fire;
  logic         port_ready;
  logic         port_was_valid;
  logic         port_was_last;

  assign in_ready = ~skid_valid;
  assign in_fire = in_valid & ~skid_valid;

  // AXI lets a beat go only on the edge where the sink is ready, so
  // m_axis_tready must steer the output register in the same cycle. It is
  // the only logic between that port and a register.
  assign advance = ~m_axis_tvalid | m_axis_tready;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (advance) begin
      m_axis_tvalid <= skid_valid | in_fire;
      m_axis_tlast <= skid_valid ? skid_last : in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_axis_tdata <= skid_valid ? skid_data : in_data;
      m_axis_tuser <= skid_valid ? skid_user : in_user;
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // While empty the skid register follows the input, which keeps in_valid
  // off the enable of its 145 flops
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_user <= in_user;
      skid_last <= in_last;
    end
  end

  // Packet end, seen through the registered ready
  assign taken = port_was_valid & port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      port_was_valid <= 1'b0;
      port_was_last <= 1'b0;
    end else begin
      port_ready <= m_axis_tready;
      port_was_valid <= m_axis_tvalid;
      port_was_last <= m_axis_tlast;
    end
  end

  assign packet_done = taken & port_was_last;

endmodule
