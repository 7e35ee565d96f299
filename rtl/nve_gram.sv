// Gram array: G = H^H H + s2 I, with a power-of-two scale per layer
//
// One complex multiply-accumulate pipe takes one product of two H entries a
// cycle, four per entry of G, with the four diagonal entries first so that
// each layer's scale k is known before the first off-diagonal sum leaves the
// accumulator. An off-diagonal entry (j, l) is stored already shifted by
// k[j] + k[l] - 14, and the diagonal is kept whole and shifted on the way out.
// The stored matrix is the output, so the next tone starts once the last one
// has been taken.
module nve_gram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [383:0] in_h,
  input  logic [15:0]  in_s2,
  input  logic [17:0]  in_tag,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [287:0] out_a,
  output logic [19:0]  out_scale,
  output logic [17:0]  out_tag
);

  // Products are selected in cycles 0 to 39 of a run and the last sum is
  // stored in cycle 41.
  localparam logic [5:0] LAST_SELECT = 6'd39;
  localparam logic [5:0] LAST_STORE = 6'd41;

  logic        take;
  logic        start;
  logic        loaded;
  logic        busy;
  logic [5:0]  count;
  logic        gated_clk;

  logic [383:0] channel;
  logic [15:0]  noise;
  logic [17:0]  tag;

  logic [1:0]  row;
  logic [3:0]  group;
  logic [1:0]  left;
  logic [1:0]  right;
  logic [95:0] beat;
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;

  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [3:0]  term_group;

  logic signed [26:0] base_re;
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;
  logic        sum_done;
  logic [3:0]  sum_group;

  logic [25:0] diagonal [4];
  logic [17:0] off_re [6];
  logic [17:0] off_im [6];
  logic [3:0]  scale [4];
  logic [3:0]  scale_max;
  logic [3:0]  scale_last;
  logic [3:0]  scale_low;
  logic [4:0]  off_shift;
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;
  logic [3:0]  off_index;

  // Half the index of the leading one, 0 to 12
  function automatic logic [3:0] layer_scale(input logic [25:0] value);
    layer_scale = 4'd0;
    for (int i = 0; i < 26; i++) begin
      if (value[i]) begin
        layer_scale = 4'(i >> 1);
      end
    end
  endfunction

  // Tone control
  assign take = in_valid & in_ready;
  assign start = (loaded | take) & ~busy & (~out_valid | out_ready);

  // in_ready rises once the last product has read the channel registers, and
  // falls only after a transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      busy <= 1'b0;
      count <= 6'd0;
      in_ready <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      loaded <= (loaded | take) & ~start;
      if (start) begin
        busy <= 1'b1;
      end else if (count == LAST_STORE) begin
        busy <= 1'b0;
      end
      if (start) begin
        count <= 6'd0;
      end else if (busy) begin
        count <= count + 6'd1;
      end
      in_ready <= ~((loaded | take) & ~start) & ~start & ~(busy & (count < LAST_SELECT));
      out_valid <= (busy & (count == LAST_STORE)) | (out_valid & ~out_ready);
    end
  end

  nve_clock_gate u_gate (
    .clk         (clk),
    .enable      (take | busy),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (gated_clk)
  );

  // Tone registers
  always_ff @(posedge gated_clk) begin
    if (take) begin
      channel <= in_h;
      noise <= (in_s2 == 16'd0) ? 16'd1 : in_s2;
      tag <= in_tag;
    end
    if (busy && count == 6'd0) begin
      out_tag <= tag;
    end
  end

  // Operand select
  assign row = count[1:0];
  assign group = count[5:2];

  always_comb begin
    case (group)
      4'd0: {left, right} = {2'd0, 2'd0};
      4'd1: {left, right} = {2'd1, 2'd1};
      4'd2: {left, right} = {2'd2, 2'd2};
      4'd3: {left, right} = {2'd3, 2'd3};
      4'd4: {left, right} = {2'd0, 2'd1};
      4'd5: {left, right} = {2'd0, 2'd2};
      4'd6: {left, right} = {2'd0, 2'd3};
      4'd7: {left, right} = {2'd1, 2'd2};
      4'd8: {left, right} = {2'd1, 2'd3};
      default: {left, right} = {2'd2, 2'd3};
    endcase
  end

  assign beat = channel[96*row +: 96];
  assign a_re = beat[24*left + 12 +: 12];
  assign a_im = beat[24*left +: 12];
  assign b_re = beat[24*right + 12 +: 12];
  assign b_im = beat[24*right +: 12];

  // Products
  always_ff @(posedge gated_clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
    term_group <= group;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= busy & (count <= LAST_SELECT);
      term_first <= row == 2'd0;
      term_last <= row == 2'd3;
    end
  end

  // Accumulate conj(a) b, with s2 on the diagonal
  assign base_re = !term_first ? sum_re : (term_group < 4'd4) ? 27'(noise) : 27'sd0;

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      sum_re <= base_re + product_rr + product_ii;
      sum_im <= (term_first ? 27'sd0 : sum_im) + product_ri - product_ir;
    end
    sum_group <= term_group;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_valid & term_last;
    end
  end

  // Store and normalize
  // The shift k[j] + k[l] - 14 runs from -14 to 10, so the sum is first moved
  // 14 places left and then shifted right by k[j] + k[l].
  assign off_index = sum_group - 4'd4;

  always_comb begin
    case (off_index[2:0])
      3'd0: off_shift = 5'(scale[0]) + 5'(scale[1]);
      3'd1: off_shift = 5'(scale[0]) + 5'(scale[2]);
      3'd2: off_shift = 5'(scale[0]) + 5'(scale[3]);
      3'd3: off_shift = 5'(scale[1]) + 5'(scale[2]);
      3'd4: off_shift = 5'(scale[1]) + 5'(scale[3]);
      default: off_shift = 5'(scale[2]) + 5'(scale[3]);
    endcase
  end

  assign shifted_re = $signed({sum_re, 14'd0}) >>> off_shift;
  assign shifted_im = $signed({sum_im, 14'd0}) >>> off_shift;

  assign scale_last = layer_scale(sum_re[25:0]);
  assign scale_low = (scale[0] > scale[1]) ? scale[0] : scale[1];

  always_ff @(posedge gated_clk) begin
    if (sum_done) begin
      if (sum_group < 4'd4) begin
        diagonal[sum_group[1:0]] <= sum_re[25:0];
        scale[sum_group[1:0]] <= scale_last;
      end else begin
        off_re[off_index[2:0]] <= shifted_re[17:0];
        off_im[off_index[2:0]] <= shifted_im[17:0];
      end
      if (sum_group == 4'd3) begin
        scale_max <= (scale_low > scale[2] && scale_low > scale_last) ? scale_low
                     : (scale[2] > scale_last) ? scale[2] : scale_last;
      end
    end
  end

  // Output
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [39:0] wide;
      wide = {diagonal[j], 14'd0} >> {scale[j], 1'b0};
      out_a[18*j +: 18] = {2'b00, wide[15:0]};
    end
    for (int n = 0; n < 6; n++) begin
      out_a[72 + 36*n +: 18] = off_re[n];
      out_a[72 + 36*n + 18 +: 18] = off_im[n];
    end
  end

  // Scale of the largest layer, and each layer's distance below it
  always_comb begin
    out_scale[19:16] = scale_max;
    for (int j = 0; j < 4; j++) begin
      out_scale[4*j +: 4] = scale_max - scale[j];
    end
  end

endmodule
