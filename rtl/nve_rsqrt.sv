// Reciprocal square root: seed table and one Newton step, five stages
//
// The operand is normalized by an even shift, so the seed index and the
// Newton step see only the top 16 bits of the normalized value. The step
// y * (3 * 2**15 - q) is split into y * q in stage 4 and a subtraction from
// the constant multiple of y in stage 5, so that no stage holds a multiply
// and an adder behind it.
module nve_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_p,
  output logic        out_valid,
  output logic [16:0] out_y,
  output logic [3:0]  out_h
);

  logic [3:0]  pair_shift;
  logic [31:0] normalized;
  logic [16:0] seed;

  logic [3:0]  shift_1;
  logic [15:0] mantissa_1;
  logic [16:0] seed_1;

  logic [33:0] seed_square;
  logic [3:0]  shift_2;
  logic [15:0] mantissa_2;
  logic [16:0] seed_2;
  logic [18:0] square_2;

  logic [34:0] scaled;
  logic [3:0]  shift_3;
  logic [16:0] seed_3;
  logic [18:0] scaled_3;

  logic [3:0]  shift_4;
  logic [16:0] seed_4;
  logic [35:0] correction_4;

  logic [35:0] newton;
  logic [4:0]  valid_pipe;

  // Even normalization
  always_comb begin
    pair_shift = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (in_p[2*k +: 2] != 2'b00) begin
        pair_shift = 4'(15 - k);
      end
    end
  end

  assign normalized = in_p << {pair_shift, 1'b0};

  nve_rsqrt_seed u_seed (
    .index (normalized[31:25]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    shift_1 <= pair_shift;
    mantissa_1 <= normalized[31:16];
    seed_1 <= seed;
  end

  // Seed squared
  assign seed_square = seed_1 * seed_1;

  always_ff @(posedge clk) begin
    shift_2 <= shift_1;
    mantissa_2 <= mantissa_1;
    seed_2 <= seed_1;
    square_2 <= seed_square[33:15];
  end

  // Times the operand
  assign scaled = mantissa_2 * square_2;

  always_ff @(posedge clk) begin
    shift_3 <= shift_2;
    seed_3 <= seed_2;
    scaled_3 <= scaled[34:16];
  end

  // Seed times the correction
  always_ff @(posedge clk) begin
    shift_4 <= shift_3;
    seed_4 <= seed_3;
    correction_4 <= seed_3 * scaled_3;
  end

  // Newton result
  assign newton = 36'(seed_4 * 17'd98304) - correction_4;

  always_ff @(posedge clk) begin
    out_h <= shift_4;
    out_y <= newton[32:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[4];

endmodule
