// Factor store: five 256x64 SRAMs, one 320-bit factor word per slot
//
// The factor unit's write always goes first. A read that meets it is
// granted in a later cycle.
module nve_factor_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [7:0]   wr_slot,
  input  logic [319:0] wr_data,

  input  logic         rd_req,
  input  logic [7:0]   rd_slot,
  output logic         rd_grant,
  output logic         rd_valid,
  output logic [319:0] rd_data
);

  logic [7:0] address;
  logic [1:0] read_pipe;

  assign rd_grant = rd_req & ~wr_en;
  assign address = wr_en ? wr_slot : rd_slot;

  for (genvar m = 0; m < 5; m++) begin : g_macro
    nve_sram_256x64 sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (wr_en | rd_grant),
      .write   (wr_en),
      .addr    (address),
      .wdata   (wr_data[64 * m +: 64]),
      .rdata   (rd_data[64 * m +: 64])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], rd_grant};
    end
  end

  assign rd_valid = read_pipe[1];

endmodule
