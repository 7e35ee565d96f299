// Unit bench for nve_crossbar against the select rule written out here
module tb_nve_crossbar;

  localparam int RANDOM_CASES = 5000;
  localparam logic [22:0] KEY_MAX = '1;

  logic [3:0][17:0] diag;
  logic [3:0][22:0] key;
  logic [5:0][17:0] off_re;
  logic [5:0][17:0] off_im;
  logic [5:0]       off_conj;
  logic [3:0][1:0]  tag;
  logic [3:0]       placed;
  logic [3:0][17:0] diag_out;
  logic [3:0][22:0] key_out;
  logic [5:0][17:0] off_re_out;
  logic [5:0][17:0] off_im_out;
  logic [5:0]       off_conj_out;
  logic [3:0][1:0]  tag_out;
  logic [17:0]      pivot;
  logic             floored;

  nve_crossbar dut (.*);

  int checked = 0;
  int failed = 0;
  int tag_decided = 0;
  int placed_ties = 0;

  // Upper triangle in the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3)
  function automatic int off_index(input int row, input int column);
    return (row == 0) ? column - 1 : (row == 1) ? column + 1 : 5;
  endfunction

  // Smallest key among unplaced positions, ties to the lowest tag
  function automatic int winner();
    int best;
    best = -1;
    for (int a = 0; a < 4; a++) begin
      if (!placed[a] && (best < 0 || key[a] < key[best] || (key[a] == key[best] && tag[a] < tag[best]))) begin
        best = a;
      end
    end
    return best;
  endfunction

  task automatic check(input string label);
    int          best;
    int          order [4];
    int          count;
    int          chosen;
    int          target;
    int          source;
    logic        flip;
    logic        floor_expected;
    logic [17:0] pivot_expected;
    string       wrong;

    #1;
    best = winner();
    count = 0;
    for (int a = 0; a < 4; a++) begin
      if (a != best) begin
        order[count] = a;
        count++;
      end
    end
    order[3] = best;

    // Coverage
    for (int a = 0; a < 4; a++) begin
      if (a != best && key[a] == key[best]) begin
        if (placed[a]) begin
          placed_ties++;
        end else begin
          tag_decided++;
        end
      end
    end

    // Selected row
    chosen = -1;
    for (int a = 0; a < 4; a++) begin
      if (tag[a] == tag_out[3]) begin
        chosen = a;
      end
    end
    if (chosen >= 0 && placed[chosen]) begin
      if (failed < 10) begin
        $display("ERROR: %s: placed[3:0] %b keys %h %h %h %h tags %0d %0d %0d %0d: placed position %0d (tag %0d) selected",
                 label, placed, key[0], key[1], key[2], key[3], tag[0], tag[1], tag[2], tag[3], chosen, tag[chosen]);
      end
      failed++;
    end

    // Every output against the permutation
    wrong = "";
    for (int a = 0; a < 4; a++) begin
      if (diag_out[a] !== diag[order[a]]) begin
        wrong = {wrong, $sformatf(" diag_out[%0d]", a)};
      end
      if (tag_out[a] !== tag[order[a]]) begin
        wrong = {wrong, $sformatf(" tag_out[%0d]", a)};
      end
      if (a < 3 && key_out[a] !== key[order[a]]) begin
        wrong = {wrong, $sformatf(" key_out[%0d]", a)};
      end
    end

    // Position 3 reads a zero key, since a placed position never compares on it
    if (key_out[3] !== '0) begin
      wrong = {wrong, " key_out[3]"};
    end

    for (int a = 0; a < 3; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        target = off_index(a, b);
        flip = order[a] > order[b];
        source = flip ? off_index(order[b], order[a]) : off_index(order[a], order[b]);
        if (off_re_out[target] !== off_re[source] || off_im_out[target] !== off_im[source]
            || off_conj_out[target] !== (off_conj[source] ^ flip)) begin
          wrong = {wrong, $sformatf(" off_out[%0d]", target)};
        end
      end
    end
    floor_expected = diag[best][17] || diag[best] == '0;
    pivot_expected = floor_expected ? 18'd1 : diag[best];
    if (pivot !== pivot_expected || floored !== floor_expected) begin
      wrong = {wrong, " pivot"};
    end

    if (wrong != "") begin
      if (failed < 10) begin
        $display("ERROR: %s: placed[3:0] %b keys %h %h %h %h tags %0d %0d %0d %0d: wrong%s, selected tag %0d diag %h, model tag %0d diag %h",
                 label, placed, key[0], key[1], key[2], key[3], tag[0], tag[1], tag[2], tag[3], wrong,
                 tag_out[3], diag_out[3], tag[best], diag[best]);
      end
      failed++;
    end
    checked++;
  endtask

  task automatic randomize_entries();
    for (int a = 0; a < 4; a++) begin
      diag[a] = ($urandom_range(0, 7) == 0) ? '0 : 18'($urandom());
    end
    for (int n = 0; n < 6; n++) begin
      off_re[n] = 18'($urandom());
      off_im[n] = 18'($urandom());
    end
    off_conj = 6'($urandom());
  endtask

  task automatic shuffle_tags();
    int other;
    logic [1:0] swap;
    for (int a = 0; a < 4; a++) begin
      tag[a] = 2'(a);
    end
    for (int a = 3; a > 0; a--) begin
      other = $urandom_range(0, a);
      swap = tag[a];
      tag[a] = tag[other];
      tag[other] = swap;
    end
  endtask

  initial begin
    logic [22:0] shared;
    int          saturated_cases;

    // Saturated keys: every step, tag order and placed key
    for (int step = 0; step < 4; step++) begin
      for (int code = 0; code < 256; code++) begin
        for (int a = 0; a < 4; a++) begin
          tag[a] = 2'(code >> (2 * a));
        end
        if (tag[0] == tag[1] || tag[0] == tag[2] || tag[0] == tag[3] || tag[1] == tag[2] || tag[1] == tag[3]
            || tag[2] == tag[3]) begin
          continue;
        end
        for (int placed_key = 0; placed_key < 3; placed_key++) begin
          randomize_entries();
          for (int a = 0; a < 4; a++) begin
            placed[a] = a + step > 3;
            if (!placed[a]) begin
              key[a] = KEY_MAX;
            end else begin
              key[a] = (placed_key == 0) ? KEY_MAX : (placed_key == 1) ? '0 : 23'($urandom());
            end
          end
          check($sformatf("saturated, step %0d", step));
        end
      end
    end
    $display("saturated keys: %0d cases, %0d ties with a placed key, %0d decided by tag", checked, placed_ties,
             tag_decided);

    // Random keys, with shared, saturated and zero values for ties
    saturated_cases = checked;
    placed_ties = 0;
    tag_decided = 0;
    for (int n = 0; n < RANDOM_CASES; n++) begin
      randomize_entries();
      shuffle_tags();
      shared = 23'($urandom());
      for (int a = 0; a < 4; a++) begin
        case ($urandom_range(0, 4))
          0: key[a] = KEY_MAX;
          1: key[a] = shared;
          2: key[a] = '0;
          default: key[a] = 23'($urandom());
        endcase
      end
      if (n % 2 == 0) begin
        for (int a = 0; a < 4; a++) begin
          placed[a] = a + n / 2 % 4 > 3;
        end
      end else begin
        placed = 4'($urandom_range(0, 14));
      end
      check("random");
    end
    $display("random keys: %0d cases, %0d ties with a placed key, %0d decided by tag", checked - saturated_cases,
             placed_ties, tag_decided);

    $display("%0d cases checked, %0d errors", checked, failed);
    if (failed != 0) begin
      $fatal(1, "nve_crossbar failed");
    end
    $finish;
  end

endmodule
