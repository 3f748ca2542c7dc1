// Twiddle factor of a butterfly, valid two cycles after issue.
// We fold the exponent onto the quarter-wave table in the issue cycle, read the cosine and sine halves of the table
// in the next, and apply the quadrant signs behind that register. The forward transform takes the conjugate weight
// (C, -S), the inverse (C, S). Exponent 0 gives the exact unity weight 2^14, which the product stage shifts out
// without rounding.
module acq_twiddle (
  input  logic clk,
  input  logic inverse,
  input  logic [3:0] stage,
  input  logic [8:0] butterfly,
  output logic signed [15:0] weight_real,
  output logic signed [15:0] weight_imag,
  output logic unity
);

  // exponent of the issued butterfly
  logic [3:0] exponent_shift;
  logic [8:0] exponent;
  logic upper_half;
  logic [8:0] folded;
  logic mirrored;
  logic [7:0] table_index;

  always_comb begin
    exponent_shift = inverse ? 4'd10 - stage : stage - 4'd1;
    exponent = butterfly << exponent_shift;
    upper_half = exponent > 9'd256;
    folded = upper_half ? exponent - 9'd256 : exponent;
    mirrored = folded > 9'd128;
    table_index = 8'(mirrored ? 9'd256 - folded : folded);
  end

  // fold register
  logic [7:0] index_q;
  logic upper_half_q;
  logic mirrored_q;
  logic unity_q;
  logic conjugate_q;

  always_ff @(posedge clk) begin
    index_q <= table_index;
    upper_half_q <= upper_half;
    mirrored_q <= mirrored;
    unity_q <= exponent == 9'd0;
    conjugate_q <= !inverse;
  end

  // table register
  logic [14:0] cos_value;
  logic [14:0] sin_value;
  logic [14:0] cos_q;
  logic [14:0] sin_q;
  logic upper_half_qq;
  logic mirrored_qq;
  logic unity_qq;
  logic conjugate_qq;

  acq_twiddle_rom u_rom (
    .index(index_q),
    .cos_value(cos_value),
    .sin_value(sin_value)
  );

  always_ff @(posedge clk) begin
    cos_q <= cos_value;
    sin_q <= sin_value;
    upper_half_qq <= upper_half_q;
    mirrored_qq <= mirrored_q;
    unity_qq <= unity_q;
    conjugate_qq <= conjugate_q;
  end

  // quadrant signs
  logic signed [15:0] table_near;
  logic signed [15:0] table_far;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_comb begin
    table_near = signed'({1'b0, mirrored_qq ? sin_q : cos_q});
    table_far = signed'({1'b0, mirrored_qq ? cos_q : sin_q});
    cosine = upper_half_qq ? -table_far : table_near;
    sine = upper_half_qq ? table_near : table_far;
    weight_real = unity_qq ? 16'sd16384 : cosine;
    weight_imag = unity_qq ? 16'sd0 : (conjugate_qq ? -sine : sine);
  end

  assign unity = unity_qq;

endmodule
