// Unit bench for nve_deflate against model vectors
module tb_nve_deflate;

  parameter int LANES = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [319:0] in_word = '0;
  logic [383:0] in_h = '0;
  logic [7:0]   in_slot = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic [15:0]  out_user;
  logic         out_last;
  logic [7:0]   out_slot;
  logic         floor_event;

  nve_deflate #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  // Vectors
  logic [319:0] tone_word [$];
  logic [383:0] tone_h [$];
  logic [7:0]   tone_slot [$];
  int           tone_floors [$];
  logic [127:0] beat_data [$];
  logic [15:0]  beat_user [$];
  logic [7:0]   beat_slot [$];

  int ready_percent = 100;
  int gap_percent = 0;
  int read_delay = 3;
  int cycle = 0;
  int failed = 0;
  int beats = 0;
  int floors = 0;
  int expected_floors = 0;
  int transfers = 0;
  int first_transfer = -1;
  int last_transfer = -1;
  int first_beat = -1;
  bit done = 1'b0;

  initial begin
    string path;
    int    file;
    logic [319:0] word;
    logic [383:0] h;
    logic [7:0]   slot;
    int           tone_floor;
    logic [127:0] data [4];
    logic [15:0]  user [4];
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("delay=%d", read_delay));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", word, h, slot, tone_floor,
                   data[0], user[0], data[1], user[1], data[2], user[2], data[3], user[3]) == 12) begin
      tone_word.push_back(word);
      tone_h.push_back(h);
      tone_slot.push_back(slot);
      expected_floors += tone_floor;
      for (int n = 0; n < 4; n++) begin
        beat_data.push_back(data[n]);
        beat_user.push_back(user[n]);
        beat_slot.push_back(slot);
      end
    end
    $fclose(file);
    if (tone_word.size() == 0) begin
      $fatal(1, "no tones in %s", path);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Source: a tone follows in_ready after the read delay, as from the sequencer
  initial begin
    int next;
    next = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (next < tone_word.size()) begin
      @(negedge clk);
      if (in_ready && $urandom_range(0, 99) >= gap_percent) begin
        repeat (read_delay - 1) @(negedge clk);
        in_valid = 1'b1;
        in_word = tone_word[next];
        in_h = tone_h[next];
        in_slot = tone_slot[next];
        @(negedge clk);
        in_valid = 1'b0;
        in_word = {10{$urandom()}};
        in_h = {12{$urandom()}};
        next++;
      end
    end
  end

  // Transfers and protocol
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      if (!in_ready) begin
        $display("ERROR: tone offered while in_ready is low");
        failed++;
      end
      if (first_transfer < 0) begin
        first_transfer = cycle;
      end
      last_transfer = cycle;
      transfers++;
    end
    if (rst_n && floor_event) begin
      floors++;
    end
  end

  // Sink with random backpressure
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic [15:0]  held_user;

  always @(negedge clk) begin
    out_ready = $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && held_valid && (!out_valid || out_data != held_data || out_user != held_user)) begin
      $display("ERROR: beat changed before it was accepted");
      failed++;
    end
    held_valid <= out_valid && !out_ready;
    held_data <= out_data;
    held_user <= out_user;

    if (rst_n && out_valid && out_ready) begin
      if (first_beat < 0) begin
        first_beat = cycle;
      end
      if (beats >= beat_data.size()) begin
        $display("ERROR: unexpected beat %h", out_data);
        failed++;
      end else if (out_data !== beat_data[beats] || out_user !== beat_user[beats]
                   || out_last !== ((beats % 4) == 3) || out_slot !== beat_slot[beats]) begin
        if (failed < 12) begin
          $display("ERROR: tone %0d beat %0d: data %h user %h last %b slot %h, model %h %h slot %h",
                   beats / 4, beats % 4, out_data, out_user, out_last, out_slot,
                   beat_data[beats], beat_user[beats], beat_slot[beats]);
        end
        failed++;
      end
      beats++;
      if (beats == beat_data.size()) begin
        done = 1'b1;
      end
    end
  end

  // End of run
  initial begin
    int limit;
    wait (tone_word.size() != 0);
    limit = 400 * tone_word.size() + 1000;
    while (!done && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (!done) begin
      $display("ERROR: timeout with %0d of %0d beats", beats, beat_data.size());
      failed++;
    end
    if (floors != expected_floors) begin
      $display("ERROR: %0d floor events, model %0d", floors, expected_floors);
      failed++;
    end
    $display("LANES %0d: %0d tones, %0d beats, %0d floor events", LANES, transfers, beats, floors);
    $display("tone interval %0.2f cycles, first beat %0d cycles after the first load",
             real'(last_transfer - first_transfer) / real'(transfers - 1), first_beat - first_transfer);
    $display("%0d passed, %0d failed", (failed == 0) ? beats : 0, failed);
    if (failed != 0) begin
      $fatal(1, "nve_deflate failed");
    end
    $finish;
  end

endmodule
