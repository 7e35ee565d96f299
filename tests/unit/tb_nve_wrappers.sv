// Unit bench for the SRAM, clock-gate and synchronizer wrappers
module tb_nve_wrappers;

  logic clk = 1'b0;
  int   failed = 0;
  int   checked = 0;

  always #5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    checked++;
    if (!condition) begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // SRAM wrapper
  logic        scan_en = 1'b0;
  logic        en = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [47:0] wdata = '0;
  logic [47:0] rdata;

  nve_sram_256x48 sram (.*);

  // Stimulus changes on the falling edge, away from the sampling edge
  task automatic access(input bit is_write, input logic [7:0] where, input logic [47:0] value);
    en = 1'b1;
    write = is_write;
    addr = where;
    wdata = value;
    @(negedge clk);
    en = 1'b0;
    write = 1'b0;
  endtask

  function automatic logic [47:0] pattern(input int where);
    return {16'(where * 7 + 3), 16'(where ^ 16'h5a5a), 16'(~where)};
  endfunction

  // Clock gate and the flops behind it
  logic gate_enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [7:0] source = '0;
  logic [7:0] sink = '0;
  int   gated_edges = 0;

  nve_clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    source <= source + 8'd1;
  end

  always_ff @(posedge gated_clk) begin
    sink <= source;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Synchronizers
  logic reset_pin = 1'b0;
  logic scan_mode = 1'b0;
  logic reset_out;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  nve_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (reset_pin),
    .scan_mode (scan_mode),
    .rst_n_out (reset_out)
  );

  nve_sync #(.WIDTH(3)) sync (
    .clk   (clk),
    .rst_n (reset_out),
    .d     (sync_d),
    .q     (sync_q)
  );

  initial begin
    logic [7:0] source_then;

    // Reset release takes two edges, assertion none
    repeat (2) @(posedge clk);
    check(reset_out === 1'b0, "reset held");
    @(negedge clk);
    reset_pin = 1'b1;
    @(posedge clk);
    #1 check(reset_out === 1'b0, "reset after one edge");
    @(posedge clk);
    #1 check(reset_out === 1'b1, "reset released after two edges");
    #2 reset_pin = 1'b0;
    #1 check(reset_out === 1'b0, "reset asserted without a clock");
    scan_mode = 1'b1;
    #1 check(reset_out === 1'b0, "scan bypass low");
    reset_pin = 1'b1;
    #1 check(reset_out === 1'b1, "scan bypass follows the pin");
    scan_mode = 1'b0;
    #1 check(reset_out === 1'b0, "synchronizer still in reset");
    repeat (3) @(posedge clk);

    // Two-flop synchronizer latency
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #1 check(sync_q === 3'b000, "sync after one edge");
    @(posedge clk);
    #1 check(sync_q === 3'b101, "sync after two edges");

    // Fill and read back the SRAM
    @(negedge clk);
    for (int a = 0; a < 256; a++) begin
      access(1'b1, 8'(a), pattern(a));
    end
    for (int a = 0; a < 256; a++) begin
      access(1'b0, 8'(a), '0);
      check(rdata !== pattern(a), "read data not before two edges");
      @(negedge clk);
      check(rdata === pattern(a), $sformatf("read data of address %0d", a));
    end

    // Read data holds across idle cycles and writes
    access(1'b0, 8'd17, '0);
    @(negedge clk);
    repeat (3) access(1'b1, 8'd18, 48'h123456789abc);
    repeat (2) @(negedge clk);
    check(rdata === pattern(17), "read data held across writes");
    access(1'b0, 8'd18, '0);
    @(negedge clk);
    check(rdata === 48'h123456789abc, "written data read back");

    // Scan shift disables the macro
    scan_en = 1'b1;
    access(1'b1, 8'd19, 48'hdeadbeef0000);
    scan_en = 1'b0;
    access(1'b0, 8'd19, '0);
    @(negedge clk);
    check(rdata === pattern(19), "no write while scan_en is high");

    // Clock gate: edges only while enabled, and the gated flops see the
    // values from before the edge
    @(negedge clk);
    gated_edges = 0;
    gate_enable = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    gate_enable = 1'b0;
    source_then = source;
    repeat (4) @(posedge clk);
    @(negedge clk);
    check(gated_edges == 5, $sformatf("gated edges %0d, expected 5", gated_edges));
    check(sink == 8'(source_then - 8'd1), "gated flop samples before the edge");
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    check(gated_edges == 8, "test enable opens the gate");
    test_enable = 1'b0;

    // A glitch on the enable while the clock is high never reaches gated_clk
    @(posedge clk);
    #1 gate_enable = 1'b1;
    #2 gate_enable = 1'b0;
    @(negedge clk);
    check(gated_edges == 8 && gated_clk === 1'b0, "enable change in the high phase is ignored");

    $display("wrappers: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "wrapper bench failed");
    end
    $finish;
  end

endmodule
