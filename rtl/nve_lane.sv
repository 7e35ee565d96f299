// Deflation lane: four 18x18 multipliers behind an operand register
module nve_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             issue,
  input  logic [3:0][17:0] operand_a,
  input  logic [3:0][17:0] operand_b,
  output logic [3:0][35:0] product
);

  logic             busy;
  logic             gated_clk;
  logic [3:0][17:0] held_a;
  logic [3:0][17:0] held_b;

  // Gate open for the operand and the product edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= issue;
    end
  end

  nve_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue | busy),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_a <= operand_a;
    held_b <= operand_b;
  end

  // Products
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= 36'(signed'(held_a[i]) * signed'(held_b[i]));
    end
  end

endmodule
