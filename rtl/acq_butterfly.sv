// Radix-2 butterfly datapath shared by every stage, from operand select to the bank write data.
// Operands arrive two cycles after issue, from the bank capture registers or from the delayed input streams. The
// complex product takes the twiddle, the exact unity weight or the replica spectrum word, and is rounded, shifted
// and saturated as the stage requires. The last step forms the forward outputs, the inverse outputs, or, in the
// fused stage, the inverse stage-1 butterfly of two consecutive products. With two multipliers every product takes
// two cycles and one more of latency, except the replica stage-1 products, which scale a twiddle by +-1024 without the
// multiplier, so that stage still runs one butterfly a cycle.
module acq_butterfly (
  input  logic clk,

  // stream inputs, in the issue cycle
  input  logic rep_negative,
  input  logic [31:0] sig_low,
  input  logic [31:0] sig_high,

  // butterfly one cycle after issue
  input  logic operand_valid,
  input  logic operand_signal,
  input  logic operand_inverse,
  input  logic [3:0] operand_stage,
  input  logic operand_phase,
  input  logic operand_swap,

  // operands two cycles after issue
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  input  logic [31:0] spectrum_data,
  input  logic signed [15:0] weight_real,
  input  logic signed [15:0] weight_imag,
  input  logic unity,

  // butterfly six cycles after issue (seven with two multipliers)
  input  logic result_signal,
  input  logic result_inverse,
  input  logic [3:0] result_stage,

  // eight cycles after issue (nine with two multipliers)
  output logic [31:0] out_a,
  output logic [31:0] out_b,
  output logic [31:0] spectrum_write_data
);

  // extra product latency of the two-multiplier schedule
  localparam int EXTRA = (acq_pkg::MULTIPLIERS == 2) ? 1 : 0;
  localparam int PRODUCT = 6 + EXTRA;

  function automatic logic signed [15:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -27'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] clip17(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{!value[16]}}};
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] clip18(input logic signed [17:0] value);
    if (value[17:15] != {3{value[17]}}) begin
      return {value[17], {15{!value[17]}}};
    end
    return value[15:0];
  endfunction

  // product shifts
  localparam logic [1:0] SHIFT_10 = 2'd0;
  localparam logic [1:0] SHIFT_14 = 2'd1;
  localparam logic [1:0] SHIFT_15 = 2'd2;
  localparam logic [1:0] SHIFT_16 = 2'd3;

  // round half up as ((value >>> (n - 1)) + 1) >>> 1, so one adder serves every shift
  function automatic logic signed [16:0] scale(
    input logic signed [34:0] value,
    input logic [1:0] shift_code,
    input logic round,
    input logic limit
  );
    logic signed [25:0] shifted;
    logic signed [26:0] rounded;
    logic signed [25:0] halved;
    case (shift_code)
      SHIFT_10: shifted = 26'(value >>> 9);
      SHIFT_14: shifted = 26'(value >>> 13);
      SHIFT_15: shifted = 26'(value >>> 14);
      default: shifted = 26'(value >>> 15);
    endcase
    rounded = 27'(shifted) + 27'(round);
    halved = 26'(rounded >>> 1);
    if (limit) begin
      return 17'(saturate(27'(halved)));
    end
    return halved[16:0];
  endfunction

  // stream delay to the capture stage
  logic rep_negative_q;
  logic rep_negative_qq;
  logic [31:0] sig_low_q;
  logic [31:0] sig_low_qq;
  logic [31:0] sig_high_q;
  logic [31:0] sig_high_qq;

  always_ff @(posedge clk) begin
    rep_negative_q <= rep_negative;
    rep_negative_qq <= rep_negative_q;
    sig_low_q <= sig_low;
    sig_low_qq <= sig_low_q;
    sig_high_q <= sig_high;
    sig_high_qq <= sig_high_q;
  end

  // operand decode, registered ahead of the operands
  logic stream_signal;
  logic stream_replica;
  logic swap;
  logic inverse;
  logic half_rate_sum;
  logic half_rate_difference;
  logic fused;
  logic forward_scale;
  logic operand_live;

  always_ff @(posedge clk) begin
    operand_live <= operand_valid;
    stream_signal <= !operand_inverse && operand_stage == 4'd1 && operand_signal;
    stream_replica <= !operand_inverse && operand_stage == 4'd1 && !operand_signal;
    swap <= operand_swap;
    inverse <= operand_inverse;
    half_rate_sum <= !operand_inverse && operand_stage == 4'd10 && !operand_phase;
    half_rate_difference <= !operand_inverse && operand_stage == 4'd10 && operand_phase;
    fused <= !operand_inverse && operand_stage == 4'd10 && operand_signal;
    forward_scale <= !operand_inverse && operand_stage[0];
  end

  // operand select
  logic [31:0] word_a;
  logic [31:0] word_b;

  always_comb begin
    if (stream_signal) begin
      word_a = sig_low_qq;
      word_b = sig_high_qq;
    end else if (stream_replica) begin
      word_a = rep_negative_qq ? 32'h0000_fc00 : 32'h0000_0400;
      word_b = 32'd0;
    end else begin
      word_a = swap ? bank1_data : bank0_data;
      word_b = swap ? bank0_data : bank1_data;
    end
  end

  // sum and difference
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  always_comb begin
    a_real = signed'(word_a[15:0]);
    a_imag = signed'(word_a[31:16]);
    b_real = signed'(word_b[15:0]);
    b_imag = signed'(word_b[31:16]);
    sum_real = 17'(a_real) + 17'(b_real);
    sum_imag = 17'(a_imag) + 17'(b_imag);
    difference_real = 17'(a_real) - 17'(b_real);
    difference_imag = 17'(a_imag) - 17'(b_imag);
  end

  // multiplier operands and the bypassed word
  logic signed [16:0] x_real;
  logic signed [16:0] x_imag;
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;
  logic signed [15:0] bypass_real [3:PRODUCT+1];
  logic signed [15:0] bypass_imag [3:PRODUCT+1];
  logic [1:0] shift_code [3:PRODUCT];
  logic round [3:PRODUCT];
  logic limit [3:PRODUCT];
  logic operand_load;
  logic multiply_second;

  // With two multipliers x and y hold for the second cycle of each product.
  if (acq_pkg::MULTIPLIERS == 2) begin : g_hold
    logic multiply_first;

    always_ff @(posedge clk) begin
      multiply_first <= operand_live && !stream_replica;
      multiply_second <= multiply_first;
    end

    assign operand_load = !multiply_first;
  end else begin : g_free
    assign operand_load = 1'b1;
    assign multiply_second = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (operand_load) begin
      if (inverse) begin
        x_real <= 17'(b_real);
        x_imag <= 17'(b_imag);
      end else if (half_rate_difference) begin
        x_real <= 17'(clip17(difference_real));
        x_imag <= 17'(clip17(difference_imag));
      end else if (half_rate_sum) begin
        x_real <= 17'(clip17(sum_real));
        x_imag <= 17'(clip17(sum_imag));
      end else begin
        x_real <= difference_real;
        x_imag <= difference_imag;
      end
    end

    if (inverse) begin
      bypass_real[3] <= a_real;
      bypass_imag[3] <= a_imag;
    end else if (forward_scale) begin
      bypass_real[3] <= sum_real[16:1];
      bypass_imag[3] <= sum_imag[16:1];
    end else begin
      bypass_real[3] <= clip17(sum_real);
      bypass_imag[3] <= clip17(sum_imag);
    end

    if (operand_load) begin
      y_real <= fused ? signed'(spectrum_data[15:0]) : weight_real;
      y_imag <= fused ? signed'(spectrum_data[31:16]) : weight_imag;
    end

    // the unity weight is 2^14 and drops its rounding
    if (fused) begin
      shift_code[3] <= SHIFT_10;
    end else if (unity) begin
      shift_code[3] <= forward_scale ? SHIFT_15 : SHIFT_14;
    end else begin
      shift_code[3] <= forward_scale ? SHIFT_16 : SHIFT_15;
    end
    round[3] <= fused || !unity;
    limit[3] <= !inverse;
  end

  // complex product
  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;

  acq_complex_multiplier u_multiplier (
    .clk(clk),
    .second(multiply_second),
    .x_real(x_real),
    .x_imag(x_imag),
    .y_real(y_real),
    .y_imag(y_imag),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  // replica stage-1 products, x = +-1024 and real, so the product is the signed twiddle times 2^10
  logic signed [34:0] scaled_real;
  logic signed [34:0] scaled_imag;

  if (acq_pkg::MULTIPLIERS == 2) begin : g_replica
    logic replica_operand;
    logic replica_product [4:PRODUCT];
    logic signed [16:0] twiddle_real [4:PRODUCT];
    logic signed [16:0] twiddle_imag [4:PRODUCT];

    always_ff @(posedge clk) begin
      replica_operand <= stream_replica;
      replica_product[4] <= replica_operand;
      twiddle_real[4] <= x_real[16] ? -17'(y_real) : 17'(y_real);
      twiddle_imag[4] <= x_real[16] ? -17'(y_imag) : 17'(y_imag);
      for (int i = 5; i <= PRODUCT; i++) begin
        replica_product[i] <= replica_product[i-1];
        twiddle_real[i] <= twiddle_real[i-1];
        twiddle_imag[i] <= twiddle_imag[i-1];
      end
    end

    assign scaled_real = replica_product[PRODUCT] ? 35'(twiddle_real[PRODUCT]) <<< 10 : product_real;
    assign scaled_imag = replica_product[PRODUCT] ? 35'(twiddle_imag[PRODUCT]) <<< 10 : product_imag;
  end else begin : g_multiplied
    assign scaled_real = product_real;
    assign scaled_imag = product_imag;
  end

  // alignment with the multiplier
  always_ff @(posedge clk) begin
    for (int i = 4; i <= PRODUCT + 1; i++) begin
      bypass_real[i] <= bypass_real[i-1];
      bypass_imag[i] <= bypass_imag[i-1];
    end
    for (int i = 4; i <= PRODUCT; i++) begin
      shift_code[i] <= shift_code[i-1];
      round[i] <= round[i-1];
      limit[i] <= limit[i-1];
    end
  end

  // rounded product and the one before it
  logic signed [16:0] result_real;
  logic signed [16:0] result_imag;
  logic signed [15:0] previous_real;
  logic signed [15:0] previous_imag;

  always_ff @(posedge clk) begin
    result_real <= scale(scaled_real, shift_code[PRODUCT], round[PRODUCT], limit[PRODUCT]);
    result_imag <= scale(scaled_imag, shift_code[PRODUCT], round[PRODUCT], limit[PRODUCT]);
  end

  // The fused stage's two products are a slot apart, two cycles with two multipliers.
  if (acq_pkg::MULTIPLIERS == 2) begin : g_previous_slot
    logic signed [15:0] between_real;
    logic signed [15:0] between_imag;

    always_ff @(posedge clk) begin
      between_real <= result_real[15:0];
      between_imag <= result_imag[15:0];
      previous_real <= between_real;
      previous_imag <= between_imag;
    end
  end else begin : g_previous_cycle
    always_ff @(posedge clk) begin
      previous_real <= result_real[15:0];
      previous_imag <= result_imag[15:0];
    end
  end

  // output butterfly, decoded a cycle ahead
  logic result_fused;
  logic plain_forward;
  logic output_scale;

  always_ff @(posedge clk) begin
    result_fused <= !result_inverse && result_signal && result_stage == 4'd10;
    plain_forward <= !result_inverse && !(result_signal && result_stage == 4'd10);
    output_scale <= (!result_inverse && result_signal && result_stage == 4'd10) || result_stage[0];
  end

  logic signed [15:0] left_real;
  logic signed [15:0] left_imag;
  logic signed [17:0] total_real;
  logic signed [17:0] total_imag;
  logic signed [17:0] remainder_real;
  logic signed [17:0] remainder_imag;

  always_comb begin
    left_real = result_fused ? previous_real : bypass_real[PRODUCT+1];
    left_imag = result_fused ? previous_imag : bypass_imag[PRODUCT+1];
    total_real = (18'(left_real) + 18'(result_real)) >>> output_scale;
    total_imag = (18'(left_imag) + 18'(result_imag)) >>> output_scale;
    remainder_real = (18'(left_real) - 18'(result_real)) >>> output_scale;
    remainder_imag = (18'(left_imag) - 18'(result_imag)) >>> output_scale;
  end

  always_ff @(posedge clk) begin
    if (plain_forward) begin
      out_a <= {bypass_imag[PRODUCT+1], bypass_real[PRODUCT+1]};
      out_b <= {result_imag[15:0], result_real[15:0]};
    end else begin
      out_a <= {clip18(total_imag), clip18(total_real)};
      out_b <= {clip18(remainder_imag), clip18(remainder_real)};
    end
    spectrum_write_data <= {clip18(-18'(result_imag)), result_real[15:0]};
  end

endmodule
