// Select and swap for one working matrix
//
// The smallest norm key among unplaced positions wins, with ties going to the
// lower layer tag, and its row and column move to position 3 while the other
// positions close up in order. Placed positions compare above every key. Only the upper triangle is stored, so an entry
// that crosses the diagonal on the way keeps its bits and toggles its
// conjugate flag instead of being negated.
module nve_crossbar (
  input  logic [3:0][17:0] diag,
  input  logic [3:0][22:0] key,
  input  logic [5:0][17:0] off_re,
  input  logic [5:0][17:0] off_im,
  input  logic [5:0]       off_conj,
  input  logic [3:0][1:0]  tag,
  input  logic [3:0]       placed,
  output logic [3:0][17:0] diag_out,
  output logic [3:0][22:0] key_out,
  output logic [5:0][17:0] off_re_out,
  output logic [5:0][17:0] off_im_out,
  output logic [5:0]       off_conj_out,
  output logic [3:0][1:0]  tag_out,
  output logic [17:0]      pivot,
  output logic             floored
);

  logic [3:0][25:0] order_key;
  logic [3:0][3:0]  less;
  logic [3:0]       select;
  logic [3:0]       shifted;

  function automatic int unsigned off_index(input int unsigned row, input int unsigned column);
    if (row == 0) begin
      return column - 1;
    end else if (row == 1) begin
      return column + 1;
    end
    return 5;
  endfunction

  // Sort keys: placed rows all ones, otherwise a zero flag, the key and the tag
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      order_key[a] = placed[a] ? '1 : {1'b0, key[a], tag[a]};
    end
  end

  // Six comparators
  always_comb begin
    less = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        less[a][b] = order_key[a] < order_key[b];
        less[b][a] = ~less[a][b];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      select[a] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b != a) begin
          select[a] = select[a] & less[a][b];
        end
      end
    end
  end

  // Positions at or after the winner take their right neighbour
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      shifted[a] = 1'b0;
      for (int k = 0; k <= a; k++) begin
        shifted[a] = shifted[a] | select[k];
      end
    end
  end

  // Diagonal and tags
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      diag_out[a] = shifted[a] ? diag[a + 1] : diag[a];
      key_out[a] = shifted[a] ? key[a + 1] : key[a];
      tag_out[a] = shifted[a] ? tag[a + 1] : tag[a];
    end
    key_out[3] = '0;
    diag_out[3] = '0;
    tag_out[3] = '0;
    pivot = '0;
    floored = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (select[k]) begin
        diag_out[3] = diag_out[3] | diag[k];
        tag_out[3] = tag_out[3] | tag[k];
        floored = floored | diag[k][17] | (diag[k] == '0);
        pivot = pivot | ((diag[k][17] | (diag[k] == '0)) ? 18'd1 : diag[k]);
      end
    end
  end

  // Off-diagonal entries among positions 0 to 2
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = a + 1; b < 3; b++) begin
        int unsigned target;
        int unsigned source;
        target = off_index(a, b);
        if (shifted[a]) begin
          source = off_index(a + 1, b + 1);
        end else if (shifted[b]) begin
          source = off_index(a, b + 1);
        end else begin
          source = off_index(a, b);
        end
        off_re_out[target] = off_re[source];
        off_im_out[target] = off_im[source];
        off_conj_out[target] = off_conj[source];
      end
    end

    // Column 3 holds the winner, conjugated where the winner was the lower index
    for (int a = 0; a < 3; a++) begin
      int unsigned target;
      target = off_index(a, 3);
      off_re_out[target] = '0;
      off_im_out[target] = '0;
      off_conj_out[target] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (select[k]) begin
          if (k > a) begin
            off_re_out[target] = off_re_out[target] | off_re[off_index(a, k)];
            off_im_out[target] = off_im_out[target] | off_im[off_index(a, k)];
            off_conj_out[target] = off_conj_out[target] | off_conj[off_index(a, k)];
          end else begin
            off_re_out[target] = off_re_out[target] | off_re[off_index(k, a + 1)];
            off_im_out[target] = off_im_out[target] | off_im[off_index(k, a + 1)];
            off_conj_out[target] = off_conj_out[target] | ~off_conj[off_index(k, a + 1)];
          end
        end
      end
    end
  end

endmodule
