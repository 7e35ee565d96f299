// Channel ring: eight 256x48 SRAMs, one tone of H per address
//
// Beat k of a tone is written into macros 2k and 2k+1 at the tone's slot, and
// a read returns all eight macros, the whole tone, in one access. A write on
// any pair blocks a read of the ring in that cycle, and the read is granted
// in a later cycle without a write.
module nve_channel_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [7:0]   wr_slot,
  input  logic [1:0]   wr_beat,
  input  logic [95:0]  wr_data,

  input  logic         rd_req,
  input  logic [7:0]   rd_slot,
  output logic         rd_grant,
  output logic         rd_valid,
  output logic [383:0] rd_data
);

  logic [7:0] address;
  logic [1:0] read_pipe;

  assign rd_grant = rd_req & ~wr_en;
  assign address = wr_en ? wr_slot : rd_slot;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic write;

    assign write = wr_en & (wr_beat == 2'(m / 2));

    nve_sram_256x48 sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (write | rd_grant),
      .write   (write),
      .addr    (address),
      .wdata   (wr_data[48 * (m % 2) +: 48]),
      .rdata   (rd_data[48 * m +: 48])
    );
  end

  // Read data leaves the capture registers two edges after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], rd_grant};
    end
  end

  assign rd_valid = read_pipe[1];

endmodule
