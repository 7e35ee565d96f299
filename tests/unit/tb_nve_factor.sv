// Unit bench for nve_factor against model vectors
module tb_nve_factor;

  // Tones of the first part are offered back to back, to measure the tone
  // interval. The rest come after random gaps.
  localparam int STEADY_TONES = 60;
  localparam int INTERVAL_LIMIT = 72;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [287:0] in_a = '0;
  logic [19:0]  in_scale = '0;
  logic [17:0]  in_tag = '0;
  logic         store_valid;
  logic [7:0]   store_slot;
  logic [319:0] store_word;
  logic [2:0]   store_floors;

  nve_factor dut (.*);

  always #5 clk = ~clk;

  // With +gates_open the clock gate is held on through scan_mode, which must
  // not change a single result.
  initial begin
    scan_mode = $test$plusargs("gates_open");
  end

  logic [287:0] vector_a [$];
  logic [19:0]  vector_scale [$];
  logic [17:0]  vector_tag [$];
  logic [319:0] vector_word [$];
  logic [2:0]   vector_floors [$];

  int cycle = 0;
  int checked = 0;
  int failed = 0;
  int received = 0;
  int floored_tones = 0;
  int take_cycle [$];
  int store_cycle [$];

  // Load vectors
  initial begin
    string path;
    int    file;
    logic [287:0] a;
    logic [19:0]  scale;
    logic [17:0]  tag;
    logic [319:0] word;
    logic [2:0]   floors;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h", a, scale, tag, word, floors) == 5) begin
      vector_a.push_back(a);
      vector_scale.push_back(scale);
      vector_tag.push_back(tag);
      vector_word.push_back(word);
      vector_floors.push_back(floors);
    end
    $fclose(file);
    if (vector_a.size() <= STEADY_TONES) begin
      $fatal(1, "only %0d vectors in %s", vector_a.size(), path);
    end
  end

  // Drive, holding each tone until it is taken
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int next = 0; next < vector_a.size(); next++) begin
      if (next >= STEADY_TONES) begin
        in_valid = 1'b0;
        in_a = {9{$urandom()}};
        in_scale = 20'($urandom());
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(0, 100) : $urandom_range(0, 4)) @(negedge clk);
      end
      in_valid = 1'b1;
      in_a = vector_a[next];
      in_scale = vector_scale[next];
      in_tag = vector_tag[next];
      while (!in_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
  end

  // Check the store writes
  logic last_store = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (in_valid && in_ready) begin
        take_cycle.push_back(cycle);
      end
      if (store_valid && last_store) begin
        $display("ERROR: store_valid longer than one cycle in cycle %0d", cycle);
        failed++;
      end
      if (store_valid) begin
        store_cycle.push_back(cycle);
        if (received >= vector_a.size()) begin
          $display("ERROR: unexpected store write");
          failed++;
        end else begin
          if (store_word !== vector_word[received] || store_slot !== vector_tag[received][7:0] ||
              store_floors !== vector_floors[received]) begin
            if (failed < 10) begin
              $display("ERROR: tone %0d: slot=%h floors=%0d E=%0d d=%h word=%h", received, store_slot,
                       store_floors, store_word[293:288], store_word[319:304], store_word);
              $display("       model slot=%h floors=%0d E=%0d d=%h word=%h", vector_tag[received][7:0],
                       vector_floors[received], vector_word[received][293:288], vector_word[received][319:304],
                       vector_word[received]);
            end
            failed++;
          end
          if (store_floors != 3'd0) begin
            floored_tones++;
          end
          checked++;
        end
        received++;
      end
    end
    last_store <= store_valid;
  end

  // Finish
  initial begin
    int interval;
    int longest;
    int shortest;
    wait (rst_n);
    fork
      wait (received == vector_a.size());
      begin
        repeat (300 * vector_a.size()) @(posedge clk);
        $display("ERROR: timeout with %0d of %0d tones out", received, vector_a.size());
        failed++;
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk);
    if (received != vector_a.size()) begin
      failed++;
    end
    longest = 0;
    shortest = 1 << 30;
    for (int n = 1; n < STEADY_TONES; n++) begin
      interval = take_cycle[n] - take_cycle[n - 1];
      longest = interval > longest ? interval : longest;
      shortest = interval < shortest ? interval : shortest;
    end
    $display("tone interval %0d to %0d cycles back to back, store write %0d cycles after the transfer",
             shortest, longest, store_cycle[0] - take_cycle[0]);
    if (longest > INTERVAL_LIMIT) begin
      $display("ERROR: tone interval above %0d cycles", INTERVAL_LIMIT);
      failed++;
    end
    $display("%0d tones checked (%0d with floored pivots), %0d errors", checked, floored_tones, failed);
    if (failed != 0) begin
      $fatal(1, "nve_factor failed");
    end
    $finish;
  end

endmodule
