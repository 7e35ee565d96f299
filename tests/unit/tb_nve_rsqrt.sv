// Unit bench for nve_rsqrt against model vectors
module tb_nve_rsqrt;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_p = '0;
  logic        out_valid;
  logic [16:0] out_y;
  logic [3:0]  out_h;

  nve_rsqrt dut (.*);

  always #5 clk = ~clk;

  logic [31:0] vector_p [$];
  logic [16:0] vector_y [$];
  logic [3:0]  vector_h [$];
  int          checked = 0;
  int          failed = 0;
  int          expect_index = 0;
  int          issue_cycle [$];
  int          cycle = 0;

  // Load vectors
  initial begin
    string path;
    int    file;
    int    count;
    logic [31:0] p;
    logic [16:0] y;
    logic [3:0]  h;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", p, y, h) == 3) begin
      vector_p.push_back(p);
      vector_y.push_back(y);
      vector_h.push_back(h);
    end
    $fclose(file);
    count = vector_p.size();
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // Drive, with random gaps
  initial begin
    int next;
    next = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (next < vector_p.size()) begin
      @(negedge clk);
      if ($urandom_range(0, 7) != 0) begin
        in_valid = 1'b1;
        in_p = vector_p[next];
        issue_cycle.push_back(cycle);
        next++;
      end else begin
        in_valid = 1'b0;
        in_p = $urandom();
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (expect_index != vector_p.size()) begin
      $display("ERROR: %0d results of %0d", expect_index, vector_p.size());
      failed++;
    end
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "nve_rsqrt failed");
    end
    $finish;
  end

  // Check results and latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (expect_index >= vector_p.size()) begin
        $display("ERROR: unexpected result");
        failed++;
      end else begin
        if (cycle - issue_cycle[expect_index] != 5) begin
          $display("ERROR: latency %0d", cycle - issue_cycle[expect_index]);
          failed++;
        end else if (out_y !== vector_y[expect_index] || out_h !== vector_h[expect_index]) begin
          if (failed < 10) begin
            $display("ERROR: p=%h: y=%h h=%0d, model y=%h h=%0d", vector_p[expect_index], out_y, out_h,
                   vector_y[expect_index], vector_h[expect_index]);
          end
          failed++;
        end
        checked++;
        expect_index++;
      end
    end
  end

endmodule
