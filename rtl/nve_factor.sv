// Factor unit: Cholesky factor U of A, its inverse F, and the factor store word
//
// A fixed schedule of 32 operations runs one complex multiply-accumulate
// datapath in four stages: operand select, multiply, accumulate, then round
// and saturate into the register file. A result that the next operation needs
// at once is forwarded from the last stage to the operand registers. The
// schedule is built around the fixed latency of nve_rsqrt, which turns each
// pivot into its reciprocal square root while the other rows are updated. A
// tone is accepted every 65 cycles and its word is written 65 cycles later.
module nve_factor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [287:0] in_a,
  input  logic [19:0]  in_scale,
  input  logic [17:0]  in_tag,
  output logic         store_valid,
  output logic [7:0]   store_slot,
  output logic [319:0] store_word,
  output logic [2:0]   store_floors
);

  // Off-diagonal entries are numbered 0 to 5 in the order (0,1), (0,2),
  // (0,3), (1,2), (1,3), (2,3), for A, U and F alike.
  typedef enum logic [2:0] {
    NONE,
    PIVOT,
    ROW,
    SCALE_U,
    COLUMN,
    SCALE_F
  } kind_t;

  typedef enum logic [3:0] {
    A_ZERO,
    A_N01,
    A_N02,
    A_N03,
    A_FWD,
    A_U01,
    A_U02,
    A_U03,
    A_U12,
    A_U13,
    A_F00,
    A_F11,
    A_F22,
    A_F01,
    A_F02,
    A_F12
  } a_source_t;

  typedef enum logic [3:0] {
    B_ZERO,
    B_ROOT,
    B_Y0,
    B_Y1,
    B_Y2,
    B_Y3,
    B_FWD,
    B_U01,
    B_U02,
    B_U03,
    B_U12,
    B_U13,
    B_U23
  } b_source_t;

  typedef struct packed {
    kind_t       kind;
    logic        first;
    logic        last;
    logic [2:0]  entry;
    logic [1:0]  pivot;
    a_source_t   a;
    b_source_t   b;
  } operation_t;

  typedef struct packed {
    kind_t       kind;
    logic        first;
    logic        last;
    logic [2:0]  entry;
    logic [1:0]  pivot;
  } stage_t;

  typedef struct packed {
    kind_t       kind;
    logic        last;
    logic [2:0]  entry;
    logic [1:0]  pivot;
  } result_t;

  localparam logic [5:0] LAST_COUNT = 6'd63;
  localparam logic [41:0] ROUND_ROW = 42'd2048;
  localparam logic [41:0] ROUND_COLUMN = 42'd128;

  function automatic operation_t op(kind_t kind, logic first, logic last, int entry, int pivot,
                                    a_source_t a, b_source_t b);
    op = '{kind, first, last, 3'(entry), 2'(pivot), a, b};
  endfunction

  logic        take;
  logic        busy;
  logic [5:0]  count;
  logic        gated_clk;

  logic [15:0] a_diagonal [4];
  logic signed [17:0] a_re [6];
  logic signed [17:0] a_im [6];
  logic [19:0] scale;
  logic [17:0] tag;

  logic [31:0] pivot;
  logic        pivot_valid;
  logic [2:0]  floors;
  logic        root_valid;
  logic [16:0] root_y;
  logic [3:0]  root_h;
  logic [16:0] y [4];
  logic [3:0]  h [4];
  logic [3:0]  h_max;
  logic [3:0]  h_top;
  logic [16:0] y_all [4];
  logic [3:0]  h_all [4];
  logic [4:0]  diagonal_shift [4];
  logic [17:0] diagonal_sum [4];

  logic signed [17:0] u_re [6];
  logic signed [17:0] u_im [6];
  logic [15:0] f_diagonal [4];
  logic signed [17:0] f_re [6];
  logic signed [17:0] f_im [6];
  logic [5:0]  exponent;

  operation_t  issue;
  logic signed [23:0] select_a_re;
  logic signed [23:0] select_a_im;
  logic signed [17:0] select_b_re;
  logic signed [17:0] select_b_im;

  stage_t      operand_stage;
  logic signed [23:0] operand_a_re;
  logic signed [23:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  logic signed [17:0] operand_a_re_low;
  logic signed [17:0] operand_a_im_low;

  stage_t      product_stage;
  logic signed [41:0] product_rr;
  logic signed [41:0] product_ir;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;

  logic        conjugate;
  logic        negate;
  logic [3:0]  product_h;
  logic signed [17:0] row_re;
  logic signed [17:0] row_im;
  logic signed [41:0] init_re;
  logic signed [41:0] init_im;
  logic signed [41:0] base_re;
  logic signed [41:0] base_im;
  logic signed [41:0] term_rr;
  logic signed [41:0] term_ii;
  logic signed [41:0] term_ri;
  logic signed [41:0] term_ir;
  logic        negate_rr;
  logic        negate_ii;
  logic        negate_ri;
  logic        negate_ir;

  result_t     sum_stage;
  logic signed [41:0] sum_re;
  logic signed [41:0] sum_im;

  logic [3:0]  result_h;
  logic [3:0]  result_shift;
  logic        result_narrow;
  logic signed [33:0] sum_top_re;
  logic signed [33:0] sum_top_im;
  logic signed [33:0] scaled_re;
  logic signed [33:0] scaled_im;
  logic signed [23:0] forward_re;
  logic signed [23:0] forward_im;
  logic        floored;

  function automatic logic signed [23:0] saturate(logic signed [33:0] value, logic narrow);
    if (narrow) begin
      if (value > 34'sd131071) begin
        saturate = 24'sd131071;
      end else if (value < -34'sd131072) begin
        saturate = -24'sd131072;
      end else begin
        saturate = value[23:0];
      end
    end else begin
      if (value > 34'sd8388607) begin
        saturate = 24'sd8388607;
      end else if (value < -34'sd8388608) begin
        saturate = -24'sd8388608;
      end else begin
        saturate = value[23:0];
      end
    end
  endfunction

  // Tone control
  assign take = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 6'd0;
      in_ready <= 1'b1;
      store_valid <= 1'b0;
    end else begin
      busy <= take | (busy & (count != LAST_COUNT));
      count <= take ? 6'd0 : count + 6'(busy);
      in_ready <= ~take & ~(busy & (count != LAST_COUNT));
      store_valid <= busy & (count == LAST_COUNT);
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
      for (int j = 0; j < 4; j++) begin
        a_diagonal[j] <= in_a[18*j +: 16];
      end
      for (int n = 0; n < 6; n++) begin
        a_re[n] <= in_a[72 + 36*n +: 18];
        a_im[n] <= in_a[72 + 36*n + 18 +: 18];
      end
      scale <= in_scale;
      tag <= in_tag;
    end
  end

  // Pivots and their reciprocal square roots
  // The first pivot is A[0][0] itself, so it is sent to nve_rsqrt straight
  // from the input and the first row can start five cycles after the transfer.
  assign floored = sum_re < 42'sd16384;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
      floors <= 3'd0;
    end else if (take) begin
      pivot_valid <= 1'b1;
      floors <= {2'b00, in_a[15:0] == 16'd0};
    end else begin
      pivot_valid <= sum_stage.kind == PIVOT && sum_stage.last;
      if (sum_stage.kind == PIVOT && sum_stage.last && floored) begin
        floors <= floors + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      pivot <= (in_a[15:0] == 16'd0) ? 32'd16384 : {in_a[15:0], 16'd0};
    end else if (sum_stage.kind == PIVOT && sum_stage.last) begin
      pivot <= floored ? 32'd16384 : sum_re[31:0];
    end
  end

  nve_rsqrt u_rsqrt (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (pivot_valid),
    .in_p      (pivot),
    .out_valid (root_valid),
    .out_y     (root_y),
    .out_h     (root_h)
  );

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (busy && count == 6'(5 + 12*j)) begin
        y[j] <= root_y;
        h[j] <= root_h;
      end
    end
  end

  // Diagonal of F, once the last pivot is known
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      y_all[j] = y[j];
      h_all[j] = h[j];
    end
    y_all[3] = root_y;
    h_all[3] = root_h;
    h_max = h[0];
    if (h[1] > h_max) begin
      h_max = h[1];
    end
    if (h[2] > h_max) begin
      h_max = h[2];
    end
    h_top = (root_h > h_max) ? root_h : h_max;
    for (int j = 0; j < 4; j++) begin
      diagonal_shift[j] = 5'(h_top) + 5'd2 - 5'(h_all[j]);
      diagonal_sum[j] = 18'(y_all[j]) + (18'd1 << (diagonal_shift[j] - 5'd1));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (busy && count == 6'd41) begin
      for (int j = 0; j < 4; j++) begin
        f_diagonal[j] <= 16'(diagonal_sum[j] >> diagonal_shift[j]);
      end
      exponent <= 6'd28 - {1'b0, h_top, 1'b0} + {1'b0, scale[19:16], 1'b0};
    end
  end

  // Schedule
  // Each line is the cycle in which the operands are selected. A result is
  // forwarded three cycles after its last operands were selected and is in
  // the register file one cycle later. nve_rsqrt returns y[j] in cycle
  // 5 + 12 j.
  always_comb begin
    issue = op(NONE, 1'b0, 1'b0, 0, 0, A_ZERO, B_ZERO);
    if (busy) begin
      case (count)
        // row 0
        6'd5:  issue = op(SCALE_U, 1'b1, 1'b1, 0, 0, A_N01, B_ROOT);
        6'd6:  issue = op(SCALE_U, 1'b1, 1'b1, 1, 0, A_N02, B_Y0);
        6'd7:  issue = op(SCALE_U, 1'b1, 1'b1, 2, 0, A_N03, B_Y0);
        // row 1
        6'd8:  issue = op(PIVOT,   1'b1, 1'b1, 0, 1, A_FWD, B_FWD);
        6'd14: issue = op(ROW,     1'b1, 1'b1, 3, 1, A_U01, B_U02);
        6'd15: issue = op(ROW,     1'b1, 1'b1, 4, 1, A_U01, B_U03);
        6'd17: issue = op(SCALE_U, 1'b1, 1'b1, 3, 1, A_FWD, B_ROOT);
        6'd18: issue = op(SCALE_U, 1'b1, 1'b1, 4, 1, A_FWD, B_Y1);
        // row 2
        6'd19: issue = op(PIVOT,   1'b1, 1'b0, 0, 2, A_U02, B_U02);
        6'd20: issue = op(PIVOT,   1'b0, 1'b1, 0, 2, A_FWD, B_FWD);
        6'd25: issue = op(ROW,     1'b1, 1'b0, 5, 2, A_U02, B_U03);
        6'd26: issue = op(ROW,     1'b0, 1'b1, 5, 2, A_U12, B_U13);
        6'd29: issue = op(SCALE_U, 1'b1, 1'b1, 5, 2, A_FWD, B_ROOT);
        // row 3
        6'd30: issue = op(PIVOT,   1'b1, 1'b0, 0, 3, A_U03, B_U03);
        6'd31: issue = op(PIVOT,   1'b0, 1'b0, 0, 3, A_U13, B_U13);
        6'd32: issue = op(PIVOT,   1'b0, 1'b1, 0, 3, A_FWD, B_FWD);
        // inverse, first the entries next to the diagonal
        6'd42: issue = op(COLUMN,  1'b1, 1'b1, 5, 3, A_F22, B_U23);
        6'd43: issue = op(COLUMN,  1'b1, 1'b1, 0, 1, A_F00, B_U01);
        6'd44: issue = op(COLUMN,  1'b1, 1'b1, 3, 2, A_F11, B_U12);
        6'd45: issue = op(SCALE_F, 1'b1, 1'b1, 5, 3, A_FWD, B_Y3);
        6'd46: issue = op(SCALE_F, 1'b1, 1'b1, 0, 1, A_FWD, B_Y1);
        6'd47: issue = op(SCALE_F, 1'b1, 1'b1, 3, 2, A_FWD, B_Y2);
        // then two apart
        6'd48: issue = op(COLUMN,  1'b1, 1'b0, 1, 2, A_F00, B_U02);
        6'd49: issue = op(COLUMN,  1'b0, 1'b1, 1, 2, A_FWD, B_U12);
        6'd50: issue = op(COLUMN,  1'b1, 1'b0, 4, 3, A_F11, B_U13);
        6'd51: issue = op(COLUMN,  1'b0, 1'b1, 4, 3, A_F12, B_U23);
        6'd52: issue = op(SCALE_F, 1'b1, 1'b1, 1, 2, A_FWD, B_Y2);
        6'd54: issue = op(SCALE_F, 1'b1, 1'b1, 4, 3, A_FWD, B_Y3);
        // then the corner
        6'd55: issue = op(COLUMN,  1'b1, 1'b0, 2, 3, A_F00, B_U03);
        6'd56: issue = op(COLUMN,  1'b0, 1'b0, 2, 3, A_F02, B_U23);
        6'd57: issue = op(COLUMN,  1'b0, 1'b1, 2, 3, A_F01, B_U13);
        6'd60: issue = op(SCALE_F, 1'b1, 1'b1, 2, 3, A_FWD, B_Y3);
        default: ;
      endcase
    end
  end

  // Operand select
  always_comb begin
    select_a_re = 24'sd0;
    select_a_im = 24'sd0;
    case (issue.a)
      A_N01: {select_a_re, select_a_im} = {24'(a_re[0]) <<< 4, 24'(a_im[0]) <<< 4};
      A_N02: {select_a_re, select_a_im} = {24'(a_re[1]) <<< 4, 24'(a_im[1]) <<< 4};
      A_N03: {select_a_re, select_a_im} = {24'(a_re[2]) <<< 4, 24'(a_im[2]) <<< 4};
      A_FWD: {select_a_re, select_a_im} = {forward_re, forward_im};
      A_U01: {select_a_re, select_a_im} = {24'(u_re[0]), 24'(u_im[0])};
      A_U02: {select_a_re, select_a_im} = {24'(u_re[1]), 24'(u_im[1])};
      A_U03: {select_a_re, select_a_im} = {24'(u_re[2]), 24'(u_im[2])};
      A_U12: {select_a_re, select_a_im} = {24'(u_re[3]), 24'(u_im[3])};
      A_U13: {select_a_re, select_a_im} = {24'(u_re[4]), 24'(u_im[4])};
      A_F00: select_a_re = 24'(f_diagonal[0]);
      A_F11: select_a_re = 24'(f_diagonal[1]);
      A_F22: select_a_re = 24'(f_diagonal[2]);
      A_F01: {select_a_re, select_a_im} = {24'(f_re[0]), 24'(f_im[0])};
      A_F02: {select_a_re, select_a_im} = {24'(f_re[1]), 24'(f_im[1])};
      A_F12: {select_a_re, select_a_im} = {24'(f_re[3]), 24'(f_im[3])};
      default: ;
    endcase
  end

  always_comb begin
    select_b_re = 18'sd0;
    select_b_im = 18'sd0;
    case (issue.b)
      B_ROOT: select_b_re = 18'(root_y);
      B_Y0:   select_b_re = 18'(y[0]);
      B_Y1:   select_b_re = 18'(y[1]);
      B_Y2:   select_b_re = 18'(y[2]);
      B_Y3:   select_b_re = 18'(y[3]);
      B_FWD:  {select_b_re, select_b_im} = {forward_re[17:0], forward_im[17:0]};
      B_U01:  {select_b_re, select_b_im} = {u_re[0], u_im[0]};
      B_U02:  {select_b_re, select_b_im} = {u_re[1], u_im[1]};
      B_U03:  {select_b_re, select_b_im} = {u_re[2], u_im[2]};
      B_U12:  {select_b_re, select_b_im} = {u_re[3], u_im[3]};
      B_U13:  {select_b_re, select_b_im} = {u_re[4], u_im[4]};
      B_U23:  {select_b_re, select_b_im} = {u_re[5], u_im[5]};
      default: ;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    operand_a_re <= select_a_re;
    operand_a_im <= select_a_im;
    operand_b_re <= select_b_re;
    operand_b_im <= select_b_im;
  end

  // Multiply
  // Only the scalings by y carry 24-bit operands, and there b is real, so
  // the products with b.im need only the low 18 bits of a.
  assign operand_a_re_low = operand_a_re[17:0];
  assign operand_a_im_low = operand_a_im[17:0];

  always_ff @(posedge gated_clk) begin
    product_rr <= operand_a_re * operand_b_re;
    product_ir <= operand_a_im * operand_b_re;
    product_ii <= operand_a_im_low * operand_b_im;
    product_ri <= operand_a_re_low * operand_b_im;
  end

  // Accumulate
  // Rows and pivots subtract conj(a) b, the scaling of F subtracts a y, and
  // every other kind adds a b. The rounding half of the final shift is part
  // of the starting value.
  assign conjugate = product_stage.kind == PIVOT || product_stage.kind == ROW;
  assign negate = conjugate || product_stage.kind == SCALE_F;
  assign product_h = h[product_stage.pivot];

  always_comb begin
    row_re = a_re[5];
    row_im = a_im[5];
    for (int n = 0; n < 5; n++) begin
      if (product_stage.entry == 3'(n)) begin
        row_re = a_re[n];
        row_im = a_im[n];
      end
    end
  end

  always_comb begin
    case (product_stage.kind)
      PIVOT: begin
        init_re = 42'({a_diagonal[product_stage.pivot], 16'd0});
        init_im = 42'sd0;
      end
      ROW: begin
        init_re = (42'(row_re) <<< 16) + ROUND_ROW;
        init_im = (42'(row_im) <<< 16) + ROUND_ROW;
      end
      SCALE_U: begin
        init_re = 42'sd1 <<< (5'd18 - 5'(product_h));
        init_im = init_re;
      end
      SCALE_F: begin
        init_re = 42'sd1 <<< (5'd22 - 5'(product_h));
        init_im = init_re;
      end
      default: begin
        init_re = ROUND_COLUMN;
        init_im = ROUND_COLUMN;
      end
    endcase
  end

  assign base_re = product_stage.first ? init_re : sum_re;
  assign base_im = product_stage.first ? init_im : sum_im;

  assign negate_rr = negate;
  assign negate_ii = negate ^ ~conjugate;
  assign negate_ri = negate;
  assign negate_ir = negate ^ conjugate;

  // Negated terms enter as inverted bits plus a carry, so that synthesis
  // builds one adder tree for each part.
  assign term_rr = product_rr ^ {42{negate_rr}};
  assign term_ii = 42'(product_ii) ^ {42{negate_ii}};
  assign term_ri = 42'(product_ri) ^ {42{negate_ri}};
  assign term_ir = product_ir ^ {42{negate_ir}};

  always_ff @(posedge gated_clk) begin
    sum_re <= base_re + term_rr + term_ii + 42'(negate_rr) + 42'(negate_ii);
    sum_im <= base_im + term_ri + term_ir + 42'(negate_ri) + 42'(negate_ir);
  end

  // Control through the pipe
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_stage <= '0;
      product_stage <= '0;
      sum_stage <= '0;
    end else begin
      operand_stage <= '{issue.kind, issue.first, issue.last, issue.entry, issue.pivot};
      product_stage <= operand_stage;
      sum_stage <= '{product_stage.kind, product_stage.last, product_stage.entry, product_stage.pivot};
    end
  end

  // Round and saturate
  // The accumulator is shifted right by 8 to 23 bits: 12 for a row, 8 for a
  // column, 19 - h for U and 23 - h for F.
  assign result_h = h[sum_stage.pivot];

  always_comb begin
    case (sum_stage.kind)
      ROW:     result_shift = 4'd4;
      SCALE_U: result_shift = 4'd11 - result_h;
      SCALE_F: result_shift = 4'd15 - result_h;
      default: result_shift = 4'd0;
    endcase
  end

  assign result_narrow = sum_stage.kind == SCALE_U || sum_stage.kind == SCALE_F;
  assign sum_top_re = sum_re[41:8];
  assign sum_top_im = sum_im[41:8];
  assign scaled_re = sum_top_re >>> result_shift;
  assign scaled_im = sum_top_im >>> result_shift;
  assign forward_re = saturate(scaled_re, result_narrow);
  assign forward_im = saturate(scaled_im, result_narrow);

  always_ff @(posedge gated_clk) begin
    if (sum_stage.last) begin
      if (sum_stage.kind == SCALE_U) begin
        u_re[sum_stage.entry] <= forward_re[17:0];
        u_im[sum_stage.entry] <= forward_im[17:0];
      end
      if (sum_stage.kind == SCALE_F) begin
        f_re[sum_stage.entry] <= forward_re[17:0];
        f_im[sum_stage.entry] <= forward_im[17:0];
      end
    end
  end

  // Factor store word
  always_comb begin
    store_word = '0;
    for (int j = 0; j < 4; j++) begin
      store_word[18*j +: 18] = 18'(f_diagonal[j]);
    end
    for (int n = 0; n < 6; n++) begin
      store_word[72 + 36*n +: 18] = f_re[n];
      store_word[72 + 36*n + 18 +: 18] = f_im[n];
    end
    store_word[293:288] = exponent;
    store_word[303:294] = tag[17:8];
    store_word[319:304] = scale[15:0];
  end

  assign store_slot = tag[7:0];
  assign store_floors = floors;

  // nve_rsqrt must answer in the cycles the schedule reads it
  root_on_time: assert property (@(posedge clk) disable iff (!rst_n)
      !(busy && (count == 6'd5 || count == 6'd17 || count == 6'd29 || count == 6'd41)) || root_valid);

endmodule
