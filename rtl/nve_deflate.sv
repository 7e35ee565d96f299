// Deflation array: select, downdate and nulling vectors for two tones at once
//
// Each tone holds one of two contexts for two load frames and four step
// frames of 18 cycles, and context 1 runs half a frame behind context 0. A
// context issues lane operations only in cycles 6 to 14 of its own frame, so
// the lanes, the reciprocal square root and the shared pipelines serve one
// context at a time. Lane 0 follows a fixed table for the load and the
// downdate, and the nulling products fill every lane slot left over. Vectors
// wait in a buffer per context and leave as whole packets in tone order.
// Each layer carries the distance d of its Gram scale below the largest one,
// so the norms are compared as P[j][j] * 4**d[j] and the channel is held with
// column j shifted left by d[j].
module nve_deflate #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [319:0] in_word,
  input  logic [383:0] in_h,
  input  logic [7:0]   in_slot,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_user,
  output logic         out_last,
  output logic [7:0]   out_slot,
  output logic         floor_event
);

  localparam int FRAME = 18;
  localparam int HALF = 9;

  // Context modes
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] LOAD0 = 3'd2;
  localparam logic [2:0] LOAD1 = 3'd3;
  localparam logic [2:0] STEP = 3'd4;
  localparam logic [2:0] TAIL = 3'd5;

  // Lane 0 table operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_SQUARE = 3'd1;
  localparam logic [2:0] OP_LOAD = 3'd2;
  localparam logic [2:0] OP_SCALE = 3'd3;
  localparam logic [2:0] OP_MAGNITUDE = 3'd4;
  localparam logic [2:0] OP_CROSS = 3'd5;

  // Upper off-diagonal storage order: (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [2:0] off_index(input logic [1:0] row, input logic [1:0] column);
    case ({row, column})
      4'b0001: return 3'd0;
      4'b0010: return 3'd1;
      4'b0011: return 3'd2;
      4'b0110: return 3'd3;
      4'b0111: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end else if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [51:0] value);
    if (value > 52'sd32767) begin
      return 16'h7fff;
    end else if (value < -52'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sat18(p - rnd(a + b, 16)), or with a - b, folded into one sum of four terms
  function automatic logic signed [17:0] downdate(input logic signed [17:0] p, input logic signed [35:0] a,
                                                   input logic signed [35:0] b, input logic difference);
    logic signed [39:0] sum;
    if (difference) begin
      sum = (40'(p) <<< 16) - 40'(a) + 40'(b) + 40'sd32767;
    end else begin
      sum = (40'(p) <<< 16) - 40'(a) - 40'(b) + 40'sd32767;
    end
    return saturate18(sum >>> 16);
  endfunction

  // sat18(rnd(+-x, 16 - h)) for h in 0 to 8
  function automatic logic signed [17:0] round_scale(input logic signed [35:0] x, input logic negate,
                                                      input logic [3:0] h);
    logic signed [37:0] sum;
    logic signed [37:0] half;
    half = 38'sd1 <<< (15 - h);
    sum = (negate ? ~38'(x) : 38'(x)) + half + 38'(negate);
    return saturate18(40'(sum >>> (16 - h)));
  endfunction

  // Norm as an exponent and a normalized mantissa, so that keys compare as
  // max(value, 0) * 4**d
  function automatic logic [22:0] norm_key(input logic signed [17:0] value, input logic [3:0] d);
    logic [4:0]  bits;
    logic [16:0] mantissa;
    if (value <= 18'sd0) begin
      return '0;
    end
    bits = '0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        bits = 5'(i + 1);
      end
    end
    mantissa = value[16:0] << (5'd17 - bits);
    return {6'(bits) + {1'b0, d, 1'b0}, mantissa};
  endfunction

  // Channel column shifted left by its layer's d, 14 bits a part
  function automatic logic [447:0] scaled_channel(input logic [383:0] h, input logic [15:0] d);
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        logic signed [13:0] part_re;
        logic signed [13:0] part_im;
        part_re = 14'(signed'(h[96 * r + 24 * j + 12 +: 12])) <<< d[4 * j +: 4];
        part_im = 14'(signed'(h[96 * r + 24 * j +: 12])) <<< d[4 * j +: 4];
        scaled_channel[28 * (4 * r + j) +: 28] = {part_re, part_im};
      end
    end
  endfunction

  // Frame phase

  logic [4:0]      phase;
  logic [1:0][4:0] local_cycle;
  logic            owner;
  logic [4:0]      owner_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 5'(FRAME - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  assign local_cycle[0] = phase;
  assign local_cycle[1] = (phase >= 5'(HALF)) ? phase - 5'(HALF) : phase + 5'(HALF);
  assign owner = (phase < 5'd6) || (phase > 5'd14);
  assign owner_cycle = local_cycle[owner];

  // Context state

  logic [2:0]         mode [2];
  logic [1:0]         step [2];
  logic               load_context;
  logic [1:0]         transfer;
  logic [1:0]         select_fire;
  logic [1:0]         finished;
  logic [1:0]         drain [2];

  logic signed [17:0] diag [2][4];
  logic signed [17:0] off_re [2][6];
  logic signed [17:0] off_im [2][6];
  logic [5:0]         off_conj [2];
  logic [1:0]         tag [2][4];
  logic signed [17:0] pending [2][4];
  logic [447:0]       channel [2];
  logic [22:0]        key [2][4];
  logic [15:0]        distance [2];
  logic [5:0]         exponent [2];
  logic [4:0]         shift [2];
  logic [9:0]         tone_index [2];
  logic [7:0]         tone_slot [2];
  logic [1:0]         order [2][4];

  logic [1:0]         cursor_vector [2];
  logic [3:0]         cursor_op [2];
  logic [1:0]         cursor_done;
  logic [1:0]         cursor_gap;

  logic [3:0]         buffer_valid [2];
  logic [1:0]         buffer_empty;

  assign in_ready = (mode[load_context] == IDLE);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      transfer[c] = in_valid & in_ready & (load_context == 1'(c));
      select_fire[c] = (mode[c] == STEP) && (local_cycle[c] == 5'd0);
      finished[c] = cursor_done[c] && (drain[c] == 2'd0);
      buffer_empty[c] = (buffer_valid[c] == 4'd0);
    end
  end

  // Select and swap

  logic [3:0][17:0] cross_diag [2];
  logic [3:0][22:0] cross_key [2];
  logic [5:0][17:0] cross_re [2];
  logic [5:0][17:0] cross_im [2];
  logic [5:0]       cross_conj [2];
  logic [3:0][1:0]  cross_tag [2];
  logic [17:0]      cross_pivot [2];
  logic [1:0]       cross_floored;

  for (genvar c = 0; c < 2; c++) begin : g_crossbar
    logic [3:0][17:0] packed_diag;
    logic [3:0][22:0] packed_key;
    logic [5:0][17:0] packed_re;
    logic [5:0][17:0] packed_im;
    logic [3:0][1:0]  packed_tag;
    logic [3:0]       placed;

    always_comb begin
      for (int a = 0; a < 4; a++) begin
        packed_diag[a] = diag[c][a];
        packed_key[a] = key[c][a];
        packed_tag[a] = tag[c][a];
        placed[a] = (3'(a) + 3'(step[c])) > 3'd3;
      end
      for (int n = 0; n < 6; n++) begin
        packed_re[n] = off_re[c][n];
        packed_im[n] = off_im[c][n];
      end
    end

    nve_crossbar u_crossbar (
      .diag         (packed_diag),
      .key          (packed_key),
      .off_re       (packed_re),
      .off_im       (packed_im),
      .off_conj     (off_conj[c]),
      .tag          (packed_tag),
      .placed       (placed),
      .diag_out     (cross_diag[c]),
      .key_out      (cross_key[c]),
      .off_re_out   (cross_re[c]),
      .off_im_out   (cross_im[c]),
      .off_conj_out (cross_conj[c]),
      .tag_out      (cross_tag[c]),
      .pivot        (cross_pivot[c]),
      .floored      (cross_floored[c])
    );
  end

  // Pivot and reciprocal square root, shared by the contexts in turn

  logic [31:0]        pivot_operand;
  logic               rsqrt_issue;
  logic               rsqrt_valid;
  logic [16:0]        rsqrt_y;
  logic [3:0]         rsqrt_h;
  logic [16:0]        scale_y;
  logic [3:0]         scale_h;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsqrt_issue <= 1'b0;
      floor_event <= 1'b0;
    end else begin
      rsqrt_issue <= (select_fire[0] && step[0] != 2'd3) || (select_fire[1] && step[1] != 2'd3);
      floor_event <= (select_fire[0] && step[0] != 2'd3 && cross_floored[0])
                     || (select_fire[1] && step[1] != 2'd3 && cross_floored[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (select_fire[0]) begin
      pivot_operand <= {cross_pivot[0], 14'd0};
    end else if (select_fire[1]) begin
      pivot_operand <= {cross_pivot[1], 14'd0};
    end
  end

  nve_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rsqrt_issue),
    .in_p      (pivot_operand),
    .out_valid (rsqrt_valid),
    .out_y     (rsqrt_y),
    .out_h     (rsqrt_h)
  );

  always_ff @(posedge clk) begin
    if (rsqrt_valid) begin
      scale_y <= rsqrt_y;
      scale_h <= rsqrt_h;
    end
  end

  // Views of the context that owns the lanes this cycle

  logic [2:0]         own_mode;
  logic [1:0]         own_step;
  logic signed [17:0] own_diag [4];
  logic signed [17:0] own_re [6];
  logic signed [17:0] own_im [6];
  logic [5:0]         own_conj;
  logic [1:0]         own_tag [4];
  logic [1:0]         own_order [4];
  logic [447:0]       own_channel;

  always_comb begin
    own_mode = mode[owner];
    own_step = step[owner];
    own_conj = off_conj[owner];
    own_channel = channel[owner];
    for (int a = 0; a < 4; a++) begin
      own_diag[a] = diag[owner][a];
      own_tag[a] = tag[owner][a];
      own_order[a] = order[owner][a];
    end
    for (int n = 0; n < 6; n++) begin
      own_re[n] = off_re[owner][n];
      own_im[n] = off_im[owner][n];
    end
  end

  // Lane 0 table

  logic [2:0] table_op;
  logic [3:0] table_arg;

  always_comb begin
    table_op = OP_NONE;
    table_arg = '0;
    case (own_mode)
      LOAD0: begin
        if (owner_cycle <= 5'd9) begin
          table_op = OP_SQUARE;
          table_arg = 4'(owner_cycle - 5'd6);
        end else begin
          table_op = OP_LOAD;
          table_arg = 4'(owner_cycle - 5'd10);
        end
      end
      LOAD1: begin
        if (owner_cycle <= 5'd10) begin
          table_op = OP_LOAD;
          table_arg = 4'(owner_cycle - 5'd1);
        end
      end
      STEP: begin
        case ({own_step, owner_cycle})
          {2'd0, 5'd7}, {2'd1, 5'd7}: begin
            table_op = OP_SCALE;
            table_arg = 4'd0;
          end
          {2'd2, 5'd7}: begin
            table_op = OP_SCALE;
            table_arg = 4'd1;
          end
          {2'd0, 5'd8}: begin
            table_op = OP_SCALE;
            table_arg = 4'd2;
          end
          {2'd0, 5'd10}, {2'd1, 5'd10}: begin
            table_op = OP_MAGNITUDE;
            table_arg = 4'd0;
          end
          {2'd2, 5'd10}: begin
            table_op = OP_MAGNITUDE;
            table_arg = 4'd1;
          end
          {2'd0, 5'd11}: begin
            table_op = OP_MAGNITUDE;
            table_arg = 4'd2;
          end
          {2'd0, 5'd12}, {2'd1, 5'd11}: begin
            table_op = OP_CROSS;
            table_arg = 4'd0;
          end
          {2'd0, 5'd13}: begin
            table_op = OP_CROSS;
            table_arg = 4'd1;
          end
          {2'd0, 5'd14}: begin
            table_op = OP_CROSS;
            table_arg = 4'd3;
          end
          default: begin
            table_op = OP_NONE;
          end
        endcase
      end
      default: begin
        table_op = OP_NONE;
      end
    endcase
  end

  // Table operands

  logic signed [17:0] scale_re [3];
  logic signed [17:0] scale_im [3];
  logic [3:0][17:0]   table_a;
  logic [3:0][17:0]   table_b;
  logic [1:0]         table_negate;

  always_comb begin
    logic signed [17:0] x_re;
    logic signed [17:0] x_im;
    logic signed [17:0] z_re;
    logic signed [17:0] z_im;
    logic [1:0]         first;
    logic [1:0]         second;
    first = '0;
    second = '0;
    table_a = '0;
    table_b = '0;
    table_negate = '0;
    x_re = '0;
    x_im = '0;
    z_re = '0;
    z_im = '0;
    case (table_op)
      OP_SQUARE: begin
        case (table_arg[1:0])
          2'd0: table_a = {own_im[3], own_re[3], own_im[0], own_re[0]};
          2'd1: table_a = {own_im[4], own_re[4], own_im[1], own_re[1]};
          2'd2: table_a = {own_im[5], own_re[5], own_im[2], own_re[2]};
          default: table_a = {own_diag[3], own_diag[2], own_diag[1], own_diag[0]};
        endcase
        table_b = table_a;
      end
      OP_LOAD: begin
        case (table_arg)
          4'd0: {x_re, x_im, z_re} = {own_re[0], own_im[0], own_diag[1]};
          4'd1: {x_re, x_im, z_re, z_im} = {own_re[1], own_im[1], own_re[3], own_im[3]};
          4'd2: {x_re, x_im, z_re, z_im} = {own_re[2], own_im[2], own_re[4], own_im[4]};
          4'd3: {x_re, x_im, z_re} = {own_re[1], own_im[1], own_diag[2]};
          4'd4: {x_re, x_im, z_re, z_im} = {own_re[2], own_im[2], own_re[5], own_im[5]};
          4'd5: {x_re, x_im, z_re} = {own_re[3], own_im[3], own_diag[2]};
          4'd6: {x_re, x_im, z_re, z_im} = {own_re[4], own_im[4], own_re[5], own_im[5]};
          4'd7: {x_re, x_im, z_re} = {own_re[2], own_im[2], own_diag[3]};
          4'd8: {x_re, x_im, z_re} = {own_re[4], own_im[4], own_diag[3]};
          default: {x_re, x_im, z_re} = {own_re[5], own_im[5], own_diag[3]};
        endcase
        table_a = {x_re, x_im, x_im, x_re};
        table_b = {z_im, z_re, z_im, z_re};
      end
      OP_SCALE: begin
        case (table_arg[1:0])
          2'd0: begin
            table_a = {own_im[4], own_re[4], own_im[2], own_re[2]};
            table_negate = {own_conj[4], own_conj[2]};
          end
          2'd1: begin
            table_a = {18'd0, 18'd0, own_im[2], own_re[2]};
            table_negate = {1'b0, own_conj[2]};
          end
          default: begin
            table_a = {18'd0, 18'd0, own_im[5], own_re[5]};
            table_negate = {1'b0, own_conj[5]};
          end
        endcase
        table_b = {4{1'b0, scale_y}};
      end
      OP_MAGNITUDE: begin
        case (table_arg[1:0])
          2'd0: table_a = {scale_im[1], scale_re[1], scale_im[0], scale_re[0]};
          2'd1: table_a = {18'd0, 18'd0, scale_im[0], scale_re[0]};
          default: table_a = {18'd0, 18'd0, scale_im[2], scale_re[2]};
        endcase
        table_b = table_a;
      end
      OP_CROSS: begin
        case (table_arg[1:0])
          2'd0: begin
            first = 2'd0;
            second = 2'd1;
          end
          2'd1: begin
            first = 2'd0;
            second = 2'd2;
          end
          default: begin
            first = 2'd1;
            second = 2'd2;
          end
        endcase
        table_a = {scale_re[first], scale_im[first], scale_im[first], scale_re[first]};
        table_b = {scale_im[second], scale_re[second], scale_im[second], scale_re[second]};
      end
      default: begin
        table_a = '0;
      end
    endcase
  end

  // Nulling cursor of the owning context

  logic [1:0]  null_vector;
  logic [3:0]  null_op;
  logic [4:0]  null_total;
  logic        null_available;
  logic        lane0_free;
  logic [1:0]  free_lanes;
  logic [4:0]  null_left;
  logic [1:0]  null_count;
  logic [1:0]  member [4];
  logic [1:0]  row_position;

  always_comb begin
    logic [3:0] prior;
    logic [2:0] count;
    null_vector = cursor_vector[owner];
    null_op = cursor_op[owner];
    null_total = 5'd16 - {1'b0, null_vector, 2'b00};
    null_available = !cursor_done[owner] && !cursor_gap[owner]
                     && ((own_mode == STEP && null_vector <= own_step) || own_mode == TAIL)
                     && (null_vector != 2'd0 || null_op != 4'd0 || buffer_empty[owner]);
    lane0_free = (table_op == OP_NONE);
    free_lanes = 2'(LANES) - (lane0_free ? 2'd0 : 2'd1);
    null_left = null_total - {1'b0, null_op};
    if (!null_available) begin
      null_count = 2'd0;
    end else if ({3'd0, free_lanes} < null_left) begin
      null_count = free_lanes;
    end else begin
      null_count = null_left[1:0];
    end

    // Layers of this vector in ascending order
    prior = '0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < null_vector) begin
        prior[own_order[i]] = 1'b1;
      end
    end
    count = '0;
    for (int i = 0; i < 4; i++) begin
      member[i] = '0;
    end
    for (int layer = 0; layer < 4; layer++) begin
      if (!prior[layer]) begin
        member[count[1:0]] = 2'(layer);
        count = count + 3'd1;
      end
    end

    row_position = '0;
    for (int a = 0; a < 4; a++) begin
      if (own_tag[a] == own_order[null_vector]) begin
        row_position = 2'(a);
      end
    end
  end

  // Nulling operands, one set per issue slot

  logic [3:0][17:0] slot_a [LANES];
  logic [3:0][17:0] slot_b [LANES];
  logic             slot_valid [LANES];
  logic [1:0]       slot_row [LANES];
  logic             slot_first [LANES];
  logic             slot_last [LANES];
  logic             slot_negate [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_slot
    always_comb begin
      logic [3:0]         number;
      logic [1:0]         layer;
      logic [1:0]         column;
      logic [1:0]         low;
      logic [1:0]         high;
      logic [2:0]         index;
      logic signed [17:0] p_re;
      logic signed [17:0] p_im;
      logic [27:0]        h;
      number = null_op + 4'(i);
      layer = member[number[3:2]];
      slot_valid[i] = 2'(i) < null_count;
      slot_row[i] = number[1:0];
      slot_first[i] = (number[3:2] == 2'd0);
      slot_last[i] = ({1'b0, number} == null_total - 5'd1);

      column = '0;
      for (int a = 0; a < 4; a++) begin
        if (own_tag[a] == layer) begin
          column = 2'(a);
        end
      end
      low = (row_position < column) ? row_position : column;
      high = (row_position < column) ? column : row_position;
      index = off_index(low, high);
      if (row_position == column) begin
        p_re = own_diag[column];
        p_im = '0;
        slot_negate[i] = 1'b0;
      end else begin
        p_re = own_re[index];
        p_im = own_im[index];
        slot_negate[i] = own_conj[index] ^ (row_position > column);
      end

      // P times conj(H): products re*re, im*im, im*re, re*im
      h = own_channel[28 * {number[1:0], layer} +: 28];
      slot_a[i] = {p_re, p_im, p_im, p_re};
      slot_b[i] = {{{4{h[13]}}, h[13:0]}, {{4{h[27]}}, h[27:14]}, {{4{h[13]}}, h[13:0]}, {{4{h[27]}}, h[27:14]}};
    end
  end

  // Lanes

  logic [3:0][17:0] lane_a [LANES];
  logic [3:0][17:0] lane_b [LANES];
  logic             lane_issue [LANES];
  logic             lane_null [LANES];
  logic [1:0]       lane_row [LANES];
  logic             lane_first [LANES];
  logic             lane_last [LANES];
  logic             lane_negate [LANES];
  logic [3:0][35:0] product [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int s;
      s = (lane0_free || l == 0) ? l : l - 1;
      if (l == 0 && !lane0_free) begin
        lane_a[l] = table_a;
        lane_b[l] = table_b;
        lane_null[l] = 1'b0;
        lane_row[l] = '0;
        lane_first[l] = 1'b0;
        lane_last[l] = 1'b0;
        lane_negate[l] = 1'b0;
      end else begin
        lane_a[l] = slot_a[s];
        lane_b[l] = slot_b[s];
        lane_null[l] = slot_valid[s];
        lane_row[l] = slot_row[s];
        lane_first[l] = slot_first[s];
        lane_last[l] = slot_last[s];
        lane_negate[l] = slot_negate[s];
      end
      lane_issue[l] = lane_null[l] || (l == 0 && !lane0_free);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    nve_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .issue     (lane_issue[l]),
      .operand_a (lane_a[l]),
      .operand_b (lane_b[l]),
      .product   (product[l])
    );
  end

  // Operation tags, aligned with the products two cycles later

  logic [2:0] op_1;
  logic [2:0] op_2;
  logic [3:0] arg_1;
  logic [3:0] arg_2;
  logic [1:0] negate_1;
  logic [1:0] negate_2;
  logic       context_1;
  logic       context_2;
  logic [1:0] vector_1;
  logic [1:0] vector_2;
  logic       null_1 [LANES];
  logic       null_2 [LANES];
  logic [1:0] row_1 [LANES];
  logic [1:0] row_2 [LANES];
  logic       first_1 [LANES];
  logic       first_2 [LANES];
  logic       last_1 [LANES];
  logic       last_2 [LANES];
  logic       conj_1 [LANES];
  logic       conj_2 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_1 <= OP_NONE;
      op_2 <= OP_NONE;
      for (int l = 0; l < LANES; l++) begin
        null_1[l] <= 1'b0;
        null_2[l] <= 1'b0;
      end
    end else begin
      op_1 <= table_op;
      op_2 <= op_1;
      for (int l = 0; l < LANES; l++) begin
        null_1[l] <= lane_null[l];
        null_2[l] <= null_1[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    arg_1 <= table_arg;
    arg_2 <= arg_1;
    negate_1 <= table_negate;
    negate_2 <= negate_1;
    context_1 <= owner;
    context_2 <= context_1;
    vector_1 <= null_vector;
    vector_2 <= vector_1;
    for (int l = 0; l < LANES; l++) begin
      row_1[l] <= lane_row[l];
      row_2[l] <= row_1[l];
      first_1[l] <= lane_first[l];
      first_2[l] <= first_1[l];
      last_1[l] <= lane_last[l];
      last_2[l] <= last_1[l];
      conj_1[l] <= lane_negate[l];
      conj_2[l] <= conj_1[l];
    end
  end

  logic signed [35:0] m [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      m[i] = product[0][i];
    end
  end

  // Load: row norms from the squares, then sp and the scaled diagonal

  logic signed [37:0] norm [4];
  logic               sp_stage;
  logic               pending_stage;
  logic               stage_context_3;
  logic               stage_context_4;

  always_ff @(posedge clk) begin
    if (op_2 == OP_SQUARE) begin
      case (arg_2[1:0])
        2'd0: begin
          norm[0] <= 38'(m[0]) + 38'(m[1]);
          norm[1] <= 38'(m[2]) + 38'(m[3]);
        end
        2'd1: begin
          norm[0] <= norm[0] + 38'(m[0]) + 38'(m[1]);
          norm[1] <= norm[1] + 38'(m[2]) + 38'(m[3]);
        end
        2'd2: begin
          norm[0] <= norm[0] + 38'(m[0]) + 38'(m[1]);
          norm[2] <= 38'(m[2]) + 38'(m[3]);
        end
        default: begin
          norm[0] <= norm[0] + 38'(m[0]);
          norm[1] <= norm[1] + 38'(m[1]);
          norm[2] <= norm[2] + 38'(m[2]);
          norm[3] <= 38'(m[3]);
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_stage <= 1'b0;
      pending_stage <= 1'b0;
    end else begin
      sp_stage <= (op_2 == OP_SQUARE) && (arg_2[1:0] == 2'd3);
      pending_stage <= sp_stage;
    end
  end

  always_ff @(posedge clk) begin
    stage_context_3 <= context_2;
    stage_context_4 <= stage_context_3;
  end

  logic [4:0]         norm_sp;
  logic signed [17:0] norm_shifted [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      norm_shifted[j] = 18'(norm[j] >>> shift[stage_context_4]);
    end
  end

  always_comb begin
    logic [37:0] any;
    logic [5:0]  bits;
    any = norm[0] | norm[1] | norm[2] | norm[3];
    bits = '0;
    for (int i = 0; i < 38; i++) begin
      if (any[i]) begin
        bits = 6'(i + 1);
      end
    end
    norm_sp = (bits > 6'd17) ? 5'(bits - 6'd17) : 5'd0;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (sp_stage && stage_context_3 == 1'(c)) begin
        shift[c] <= norm_sp;
      end
      if (pending_stage && stage_context_4 == 1'(c)) begin
        for (int j = 0; j < 4; j++) begin
          pending[c][j] <= norm_shifted[j];
        end
      end
    end
  end

  // Load: off-diagonal sums, written after the shift by sp

  logic signed [37:0] load_re;
  logic signed [37:0] load_im;
  logic               load_write;
  logic [2:0]         load_target;
  logic               load_context_3;
  logic               load_first;
  logic               load_last;
  logic [2:0]         load_entry;

  always_comb begin
    case (arg_2)
      4'd0: {load_first, load_last, load_entry} = {1'b1, 1'b0, 3'd0};
      4'd1: {load_first, load_last, load_entry} = {1'b0, 1'b0, 3'd0};
      4'd2: {load_first, load_last, load_entry} = {1'b0, 1'b1, 3'd0};
      4'd3: {load_first, load_last, load_entry} = {1'b1, 1'b0, 3'd1};
      4'd4: {load_first, load_last, load_entry} = {1'b0, 1'b1, 3'd1};
      4'd5: {load_first, load_last, load_entry} = {1'b1, 1'b0, 3'd3};
      4'd6: {load_first, load_last, load_entry} = {1'b0, 1'b1, 3'd3};
      4'd7: {load_first, load_last, load_entry} = {1'b1, 1'b1, 3'd2};
      4'd8: {load_first, load_last, load_entry} = {1'b1, 1'b1, 3'd4};
      default: {load_first, load_last, load_entry} = {1'b1, 1'b1, 3'd5};
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_2 == OP_LOAD) begin
      load_re <= (load_first ? 38'sd0 : load_re) + 38'(m[0]) + 38'(m[1]);
      load_im <= (load_first ? 38'sd0 : load_im) + 38'(m[2]) - 38'(m[3]);
    end
    load_target <= load_entry;
    load_context_3 <= context_2;
  end

  logic signed [17:0] load_shifted_re;
  logic signed [17:0] load_shifted_im;

  assign load_shifted_re = 18'(load_re >>> shift[load_context_3]);
  assign load_shifted_im = 18'(load_im >>> shift[load_context_3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write <= 1'b0;
    end else begin
      load_write <= (op_2 == OP_LOAD) && load_last;
    end
  end

  // Downdate: v = sat18(rnd(P[j][k] y, 16 - h))

  always_ff @(posedge clk) begin
    if (op_2 == OP_SCALE) begin
      if (arg_2[1:0] == 2'd2) begin
        scale_re[2] <= round_scale(m[0], 1'b0, scale_h);
        scale_im[2] <= round_scale(m[1], negate_2[0], scale_h);
      end else begin
        scale_re[0] <= round_scale(m[0], 1'b0, scale_h);
        scale_im[0] <= round_scale(m[1], negate_2[0], scale_h);
      end
      if (arg_2[1:0] == 2'd0) begin
        scale_re[1] <= round_scale(m[2], 1'b0, scale_h);
        scale_im[1] <= round_scale(m[3], negate_2[1], scale_h);
      end
    end
  end

  // Downdate: new diagonal and off-diagonal values, written to the context below

  logic               magnitude_write [3];
  logic signed [17:0] magnitude_value [3];
  logic               cross_write;
  logic [2:0]         cross_entry;
  logic signed [17:0] cross_value_re;
  logic signed [17:0] cross_value_im;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      magnitude_write[j] = 1'b0;
    end
    magnitude_value[0] = downdate(diag[context_2][0], m[0], m[1], 1'b0);
    magnitude_value[1] = downdate(diag[context_2][1], m[2], m[3], 1'b0);
    magnitude_value[2] = downdate(diag[context_2][2], m[0], m[1], 1'b0);
    if (op_2 == OP_MAGNITUDE) begin
      case (arg_2[1:0])
        2'd0: begin
          magnitude_write[0] = 1'b1;
          magnitude_write[1] = 1'b1;
        end
        2'd1: magnitude_write[0] = 1'b1;
        default: magnitude_write[2] = 1'b1;
      endcase
    end

    cross_write = (op_2 == OP_CROSS);
    cross_entry = (arg_2[1:0] == 2'd3) ? 3'd3 : {1'b0, arg_2[1:0]};
    cross_value_re = downdate(off_re[context_2][cross_entry], m[0], m[1], 1'b0);
    cross_value_im = downdate(off_im[context_2][cross_entry], m[2], m[3], 1'b1);
  end

  // Keys of the downdated diagonal, one cycle after the values, so that the
  // normalization stays off the downdate path
  logic [2:0]         rekey_write;
  logic               rekey_context;
  logic signed [17:0] rekey_value [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rekey_write <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        rekey_write[j] <= magnitude_write[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    rekey_context <= context_2;
    for (int j = 0; j < 3; j++) begin
      rekey_value[j] <= magnitude_value[j];
    end
  end

  // Keys for the two writers of the diagonal, shared by the contexts. The
  // diagonal loads of the two contexts lie half a frame apart.
  logic [22:0] rekey [3];
  logic [22:0] load_key [4];
  logic        load_key_context;
  logic [447:0] scaled_h;

  always_comb begin
    load_key_context = (mode[1] == LOAD1) && (local_cycle[1] == 5'd11);
    for (int j = 0; j < 3; j++) begin
      rekey[j] = norm_key(rekey_value[j], distance[rekey_context][4 * tag[rekey_context][j] +: 4]);
    end
    for (int j = 0; j < 4; j++) begin
      load_key[j] = norm_key(pending[load_key_context][j], distance[load_key_context][4 * j +: 4]);
    end
  end

  assign scaled_h = scaled_channel(in_h, in_word[319:304]);

  // Working matrices and context registers

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic signed [17:0] matrix_diag [4];
    logic signed [17:0] matrix_re [6];
    logic signed [17:0] matrix_im [6];
    logic [5:0]         matrix_conj;
    logic [1:0]         matrix_tag [4];
    logic [447:0]       held_channel;
    logic [22:0]        matrix_key [4];
    logic [15:0]        held_distance;
    logic [5:0]         held_exponent;
    logic [9:0]         held_index;
    logic [7:0]         held_slot;

    logic matrix_clk;
    logic channel_clk;
    logic matrix_enable;
    logic diagonal_load;

    assign diagonal_load = (mode[c] == LOAD1) && (local_cycle[c] == 5'd11);
    assign matrix_enable = transfer[c] | select_fire[c] | diagonal_load
                           | (load_write && load_context_3 == 1'(c))
                           | (rekey_write != '0 && rekey_context == 1'(c))
                           | (context_2 == 1'(c) && (op_2 == OP_MAGNITUDE || op_2 == OP_CROSS));

    nve_clock_gate u_matrix_gate (
      .clk         (clk),
      .enable      (matrix_enable),
      .test_enable (scan_en | scan_mode),
      .gated_clk   (matrix_clk)
    );

    nve_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (transfer[c]),
      .test_enable (scan_en | scan_mode),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge matrix_clk) begin
      if (transfer[c]) begin
        for (int j = 0; j < 4; j++) begin
          matrix_diag[j] <= in_word[18 * j +: 18];
          matrix_tag[j] <= 2'(j);
        end
        for (int n = 0; n < 6; n++) begin
          matrix_re[n] <= in_word[72 + 36 * n +: 18];
          matrix_im[n] <= in_word[90 + 36 * n +: 18];
        end
        matrix_conj <= '0;
      end else if (select_fire[c]) begin
        for (int j = 0; j < 4; j++) begin
          matrix_diag[j] <= cross_diag[c][j];
          matrix_key[j] <= cross_key[c][j];
          matrix_tag[j] <= cross_tag[c][j];
        end
        for (int n = 0; n < 6; n++) begin
          matrix_re[n] <= cross_re[c][n];
          matrix_im[n] <= cross_im[c][n];
        end
        matrix_conj <= cross_conj[c];
      end else begin
        if (load_write && load_context_3 == 1'(c)) begin
          matrix_re[load_target] <= load_shifted_re;
          matrix_im[load_target] <= load_shifted_im;
        end
        if (diagonal_load) begin
          for (int j = 0; j < 4; j++) begin
            matrix_diag[j] <= pending[c][j];
            matrix_key[j] <= load_key[j];
          end
        end
        if (rekey_context == 1'(c)) begin
          for (int j = 0; j < 3; j++) begin
            if (rekey_write[j]) begin
              matrix_key[j] <= rekey[j];
            end
          end
        end
        if (context_2 == 1'(c)) begin
          for (int j = 0; j < 3; j++) begin
            if (magnitude_write[j]) begin
              matrix_diag[j] <= magnitude_value[j];
            end
          end
          if (cross_write) begin
            matrix_re[cross_entry] <= cross_value_re;
            matrix_im[cross_entry] <= cross_value_im;
          end
        end
      end
    end

    always_ff @(posedge channel_clk) begin
      held_channel <= scaled_h;
      held_distance <= in_word[319:304];
      held_exponent <= in_word[293:288];
      held_index <= in_word[303:294];
      held_slot <= in_slot;
    end

    for (genvar a = 0; a < 4; a++) begin : g_position
      assign diag[c][a] = matrix_diag[a];
      assign key[c][a] = matrix_key[a];
      assign tag[c][a] = matrix_tag[a];
    end

    for (genvar n = 0; n < 6; n++) begin : g_entry
      assign off_re[c][n] = matrix_re[n];
      assign off_im[c][n] = matrix_im[n];
    end

    assign off_conj[c] = matrix_conj;
    assign channel[c] = held_channel;
    assign distance[c] = held_distance;
    assign exponent[c] = held_exponent;
    assign tone_index[c] = held_index;
    assign tone_slot[c] = held_slot;

    always_ff @(posedge clk) begin
      if (select_fire[c]) begin
        order[c][step[c]] <= cross_tag[c][3];
      end
    end
  end

  // Context sequence

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_context <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        mode[c] <= IDLE;
        step[c] <= '0;
        drain[c] <= '0;
        cursor_vector[c] <= '0;
        cursor_op[c] <= '0;
        cursor_done[c] <= 1'b1;
        cursor_gap[c] <= 1'b0;
      end
    end else begin
      if (in_valid && in_ready) begin
        load_context <= ~load_context;
      end
      for (int c = 0; c < 2; c++) begin
        cursor_gap[c] <= 1'b0;
        if (drain[c] != 2'd0) begin
          drain[c] <= drain[c] - 2'd1;
        end

        if (transfer[c]) begin
          mode[c] <= (local_cycle[c] == 5'd5) ? LOAD0 : WAIT;
          step[c] <= '0;
          cursor_vector[c] <= '0;
          cursor_op[c] <= '0;
          cursor_done[c] <= 1'b0;
        end else begin
          case (mode[c])
            WAIT: begin
              if (local_cycle[c] == 5'd5) begin
                mode[c] <= LOAD0;
              end
            end
            LOAD0: begin
              if (local_cycle[c] == 5'(FRAME - 1)) begin
                mode[c] <= LOAD1;
              end
            end
            LOAD1: begin
              if (local_cycle[c] == 5'(FRAME - 1)) begin
                mode[c] <= STEP;
                step[c] <= '0;
              end
            end
            STEP, TAIL: begin
              if (finished[c]) begin
                mode[c] <= IDLE;
              end else if (local_cycle[c] == 5'(FRAME - 1)) begin
                if (mode[c] == STEP && step[c] == 2'd3) begin
                  mode[c] <= TAIL;
                end else if (mode[c] == STEP) begin
                  step[c] <= step[c] + 2'd1;
                end
              end
            end
            default: begin
            end
          endcase
        end

        // Nulling progress of the owner
        if (owner == 1'(c) && null_count != 2'd0) begin
          if ({1'b0, null_op} + {3'd0, null_count} == null_total) begin
            cursor_op[c] <= '0;
            cursor_gap[c] <= 1'b1;
            if (null_vector == 2'd3) begin
              cursor_done[c] <= 1'b1;
              drain[c] <= 2'd3;
            end else begin
              cursor_vector[c] <= null_vector + 2'd1;
            end
          end else begin
            cursor_op[c] <= null_op + 4'(null_count);
          end
        end
      end
    end
  end

  // Nulling sums, one bank per context

  // A product is below 2**31 and a sum of four below 2**33, because every part
  // of the scaled channel is below 2**13.
  logic signed [35:0] acc_re [2][4];
  logic signed [35:0] acc_im [2][4];
  logic               vector_done;
  logic               done_context;
  logic [1:0]         done_vector;

  // Conjugated entries negate the im*im and im*re products, as an inverted
  // term and a carry, so that each sum stays one adder
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (null_2[l]) begin
        acc_re[context_2][row_2[l]] <= (first_2[l] ? 36'sd0 : acc_re[context_2][row_2[l]])
                                       + 36'(product[l][0]) + (36'(product[l][1]) ^ {36{conj_2[l]}})
                                       + 36'(conj_2[l]);
        acc_im[context_2][row_2[l]] <= (first_2[l] ? 36'sd0 : acc_im[context_2][row_2[l]])
                                       + (36'(product[l][2]) ^ {36{conj_2[l]}}) + ~36'(product[l][3])
                                       + 36'(conj_2[l]) + 36'sd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_done <= 1'b0;
    end else begin
      vector_done <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (null_2[l] && last_2[l]) begin
          vector_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    done_context <= context_2;
    done_vector <= vector_2;
  end

  // Exponent: nb, ex and the shift of the finished vector

  logic               shape_valid;
  logic               shape_context;
  logic [1:0]         shape_vector;
  logic [3:0]         shape_ex;
  logic [5:0]         shape_amount;
  logic [1:0]         shape_layer;
  logic [3:0]         vector_ex;
  logic [5:0]         vector_amount;

  always_comb begin
    logic [35:0]       any;
    logic [5:0]        nb;
    logic [1:0]        layer;
    logic signed [7:0] headroom;
    logic signed [7:0] difference;
    logic signed [7:0] amount;
    any = '0;
    for (int r = 0; r < 4; r++) begin
      any = any | (acc_re[done_context][r] ^ {36{acc_re[done_context][r][35]}});
      any = any | (acc_im[done_context][r] ^ {36{acc_im[done_context][r][35]}});
    end
    nb = 6'd1;
    for (int i = 0; i < 36; i++) begin
      if (any[i]) begin
        nb = 6'(i + 2);
      end
    end
    layer = order[done_context][done_vector];
    headroom = 8'(exponent[done_context]) - 8'(shift[done_context])
               - 8'(distance[done_context][4 * layer +: 4]);
    difference = headroom - 8'(nb);
    if (difference < 8'sd0) begin
      vector_ex = 4'd0;
    end else if (difference > 8'sd15) begin
      vector_ex = 4'd15;
    end else begin
      vector_ex = difference[3:0];
    end
    // A shift left by more than 16 saturates every entry but zero, as a shift
    // by exactly 16 does, so the amount stops at 0.
    amount = headroom - 8'(vector_ex);
    vector_amount = (amount < 8'sd0) ? 6'd0 : 6'(amount);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_valid <= 1'b0;
    end else begin
      shape_valid <= vector_done;
    end
  end

  always_ff @(posedge clk) begin
    shape_context <= done_context;
    shape_vector <= done_vector;
    shape_ex <= vector_ex;
    shape_amount <= vector_amount;
    shape_layer <= order[done_context][done_vector];
  end

  // Output entries: sat16(w >> R), with w << 16 shifted right by R + 16

  logic [127:0] shaped;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic signed [51:0] wide_re;
      logic signed [51:0] wide_im;
      wide_re = {acc_re[shape_context][r], 16'd0};
      wide_im = {acc_im[shape_context][r], 16'd0};
      wide_re = wide_re >>> shape_amount;
      wide_im = wide_im >>> shape_amount;
      shaped[32 * r + 16 +: 16] = saturate16(wide_re);
      shaped[32 * r +: 16] = saturate16(wide_im);
    end
  end

  // Vector buffer and packet output in tone order

  logic [127:0] buffer_data [2][4];
  logic [1:0]   buffer_layer [2][4];
  logic [3:0]   buffer_ex [2][4];
  logic [9:0]   packet_index [2];
  logic [7:0]   packet_slot [2];
  logic         out_context;
  logic [1:0]   out_beat;
  logic         packet_start;

  assign packet_start = (null_count != 2'd0) && (null_vector == 2'd0) && (null_op == 4'd0);

  always_ff @(posedge clk) begin
    if (shape_valid) begin
      buffer_data[shape_context][shape_vector] <= shaped;
      buffer_layer[shape_context][shape_vector] <= shape_layer;
      buffer_ex[shape_context][shape_vector] <= shape_ex;
    end
    if (packet_start) begin
      packet_index[owner] <= tone_index[owner];
      packet_slot[owner] <= tone_slot[owner];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_context <= 1'b0;
      out_beat <= '0;
      for (int c = 0; c < 2; c++) begin
        buffer_valid[c] <= '0;
      end
    end else begin
      if (out_valid && out_ready) begin
        buffer_valid[out_context][out_beat] <= 1'b0;
        out_beat <= out_beat + 2'd1;
        if (out_beat == 2'd3) begin
          out_context <= ~out_context;
        end
      end
      if (shape_valid) begin
        buffer_valid[shape_context][shape_vector] <= 1'b1;
      end
    end
  end

  assign out_valid = buffer_valid[out_context][out_beat];
  assign out_data = buffer_data[out_context][out_beat];
  assign out_user = {buffer_ex[out_context][out_beat], buffer_layer[out_context][out_beat],
                     packet_index[out_context]};
  assign out_last = (out_beat == 2'd3);
  assign out_slot = packet_slot[out_context];

  // Checks

  for (genvar c = 0; c < 2; c++) begin : g_check
    logic [4:0] step_age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_age <= '0;
      end else if (select_fire[c]) begin
        step_age <= 5'd1;
      end else if (mode[c] == STEP && step_age != '1) begin
        step_age <= step_age + 5'd1;
      end else if (mode[c] != STEP) begin
        step_age <= '0;
      end
    end

    // A step runs from one select to the next within 18 cycles
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(mode[c] == STEP && step[c] != 2'd3) || step_age <= 5'd18);

    // Norms and their keys are final before they are compared
    assert property (@(posedge clk) disable iff (!rst_n)
                     !select_fire[c] || !(context_2 == 1'(c) && (op_2 == OP_MAGNITUDE || op_2 == OP_CROSS)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !select_fire[c] || !(rekey_context == 1'(c) && rekey_write != '0));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || in_ready);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(mode[0] == LOAD1 && local_cycle[0] == 5'd11 && load_key_context));
  assert property (@(posedge clk) disable iff (!rst_n) op_2 != OP_CROSS || !off_conj[context_2][arg_2[2:0]]);
  assert property (@(posedge clk) disable iff (!rst_n) !shape_valid || !buffer_valid[shape_context][shape_vector]);

endmodule
