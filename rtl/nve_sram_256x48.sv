// 256x48 single-port SRAM with its read capture register
module nve_sram_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [47:0] macro_dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (en & ~scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // The macro's clock to A_DOUT takes most of the period, so nothing may sit
  // between A_DOUT and this register. A_DOUT holds between reads, which lets
  // the register load on every edge without an enable.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
