// Unit bench for nve_gram against model vectors, with random backpressure
module tb_nve_gram;

  // Tones of the first part are read at once and taken at once, to measure
  // the tone interval. The rest see random read delays and out_ready.
  localparam int STEADY_TONES = 60;
  localparam int INTERVAL_LIMIT = 72;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [383:0] in_h = '0;
  logic [15:0]  in_s2 = '0;
  logic [17:0]  in_tag = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [287:0] out_a;
  logic [19:0]  out_scale;
  logic [17:0]  out_tag;

  nve_gram dut (.*);

  always #5 clk = ~clk;

  // With +gates_open the clock gate is held on through scan_mode, which must
  // not change a single result.
  initial begin
    scan_mode = $test$plusargs("gates_open");
  end

  logic [383:0] vector_h [$];
  logic [15:0]  vector_s2 [$];
  logic [17:0]  vector_tag [$];
  logic [287:0] vector_a [$];
  logic [19:0]  vector_scale [$];

  int cycle = 0;
  int checked = 0;
  int failed = 0;
  int received = 0;
  int take_cycle [$];
  bit steady = 1'b1;

  // Load vectors
  initial begin
    string path;
    int    file;
    logic [383:0] h;
    logic [15:0]  s2;
    logic [17:0]  tag;
    logic [287:0] a;
    logic [19:0]  scale;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h", h, s2, tag, a, scale) == 5) begin
      vector_h.push_back(h);
      vector_s2.push_back(s2);
      vector_tag.push_back(tag);
      vector_a.push_back(a);
      vector_scale.push_back(scale);
    end
    $fclose(file);
    if (vector_h.size() <= STEADY_TONES) begin
      $fatal(1, "only %0d vectors in %s", vector_h.size(), path);
    end
  end

  // Sequencer: a ring read starts while in_ready is high and returns two or
  // more cycles later
  initial begin
    int delay;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int next = 0; next < vector_h.size(); next++) begin
      @(negedge clk);
      while (!in_ready) begin
        @(negedge clk);
      end
      if (next == STEADY_TONES) begin
        steady = 1'b0;
      end
      delay = steady ? 0 : ($urandom_range(0, 9) == 0 ? $urandom_range(0, 40) : $urandom_range(0, 3));
      repeat (2 + delay) @(negedge clk);
      if (!in_ready) begin
        $display("ERROR: in_ready fell while a read was in flight");
        failed++;
      end
      in_valid = 1'b1;
      in_h = vector_h[next];
      in_s2 = vector_s2[next];
      in_tag = vector_tag[next];
      @(negedge clk);
      in_valid = 1'b0;
      in_h = {12{$urandom()}};
      in_s2 = 16'($urandom());
      in_tag = 18'($urandom());
    end
  end

  // Backpressure, in stretches of 150 cycles
  initial begin
    int percent;
    percent = 100;
    forever begin
      @(negedge clk);
      if (!steady && cycle % 150 == 0) begin
        case ($urandom_range(0, 4))
          0: percent = 0;
          1: percent = 10;
          2: percent = 50;
          3: percent = 90;
          default: percent = 100;
        endcase
      end
      out_ready = $urandom_range(0, 99) < percent;
    end
  end

  // Check outputs and the handshake rules
  logic         last_in_ready = 1'b0;
  logic         last_take = 1'b0;
  logic         last_stalled = 1'b0;
  logic [287:0] last_a;
  logic [19:0]  last_scale;
  logic [17:0]  last_tag;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (last_in_ready && !last_take && !in_ready) begin
        $display("ERROR: in_ready fell without a transfer in cycle %0d", cycle);
        failed++;
      end
      if (last_stalled && (!out_valid || out_a !== last_a || out_scale !== last_scale || out_tag !== last_tag)) begin
        $display("ERROR: output changed before it was taken in cycle %0d", cycle);
        failed++;
      end
      if (in_valid && in_ready) begin
        take_cycle.push_back(cycle);
      end
      if (out_valid && out_ready) begin
        if (received >= vector_h.size()) begin
          $display("ERROR: unexpected output");
          failed++;
        end else begin
          if (out_a !== vector_a[received] || out_scale !== vector_scale[received] || out_tag !== vector_tag[received]) begin
            if (failed < 10) begin
              $display("ERROR: tone %0d: a=%h kmax=%0d d=%h tag=%h", received, out_a, out_scale[19:16],
                       out_scale[15:0], out_tag);
              $display("       model a=%h kmax=%0d d=%h tag=%h", vector_a[received], vector_scale[received][19:16],
                       vector_scale[received][15:0], vector_tag[received]);
            end
            failed++;
          end
          checked++;
        end
        received++;
      end
    end
    last_in_ready <= in_ready;
    last_take <= in_valid && in_ready;
    last_stalled <= out_valid && !out_ready;
    last_a <= out_a;
    last_scale <= out_scale;
    last_tag <= out_tag;
  end

  // Finish
  initial begin
    int interval;
    int longest;
    int shortest;
    wait (rst_n);
    fork
      wait (received == vector_h.size());
      begin
        repeat (400 * vector_h.size()) @(posedge clk);
        $display("ERROR: timeout with %0d of %0d tones out", received, vector_h.size());
        failed++;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    if (received != vector_h.size()) begin
      failed++;
    end
    longest = 0;
    shortest = 1 << 30;
    for (int n = 1; n < STEADY_TONES; n++) begin
      interval = take_cycle[n] - take_cycle[n - 1];
      longest = interval > longest ? interval : longest;
      shortest = interval < shortest ? interval : shortest;
    end
    $display("tone interval %0d to %0d cycles with reads at once", shortest, longest);
    if (longest > INTERVAL_LIMIT) begin
      $display("ERROR: tone interval above %0d cycles", INTERVAL_LIMIT);
      failed++;
    end
    $display("%0d tones checked, %0d errors", checked, failed);
    if (failed != 0) begin
      $fatal(1, "nve_gram failed");
    end
    $finish;
  end

endmodule
