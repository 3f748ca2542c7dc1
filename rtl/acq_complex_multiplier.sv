// Complex product x * y with MULTIPLIERS real 17x16 multipliers over three register stages.
// Each real multiplier is split by the low and high bytes of y, and the partial products are registered. The
// second stage forms the real and imaginary combinations of each byte half, the third joins the two halves, so no
// register-to-register path holds more than one multiplier half or one adder. With two multipliers the real part is
// formed from the operands in their first cycle and the imaginary part in the second, while the caller holds x and y,
// and both parts leave together one cycle later than with four.
module acq_complex_multiplier (
  input  logic clk,
  input  logic second,
  input  logic signed [16:0] x_real,
  input  logic signed [16:0] x_imag,
  input  logic signed [15:0] y_real,
  input  logic signed [15:0] y_imag,
  output logic signed [34:0] product_real,
  output logic signed [34:0] product_imag
);

  // byte halves of y, the low byte unsigned
  logic signed [8:0] y_real_low;
  logic signed [7:0] y_real_high;
  logic signed [8:0] y_imag_low;
  logic signed [7:0] y_imag_high;

  assign y_real_low = signed'({1'b0, y_real[7:0]});
  assign y_real_high = y_real[15:8];
  assign y_imag_low = signed'({1'b0, y_imag[7:0]});
  assign y_imag_high = y_imag[15:8];

  if (acq_pkg::MULTIPLIERS == 4) begin : g_four

    // partial products
    logic signed [25:0] real_real_low;
    logic signed [24:0] real_real_high;
    logic signed [25:0] imag_imag_low;
    logic signed [24:0] imag_imag_high;
    logic signed [25:0] imag_real_low;
    logic signed [24:0] imag_real_high;
    logic signed [25:0] real_imag_low;
    logic signed [24:0] real_imag_high;

    always_ff @(posedge clk) begin
      real_real_low <= 26'(x_real) * 26'(y_real_low);
      real_real_high <= 25'(x_real) * 25'(y_real_high);
      imag_imag_low <= 26'(x_imag) * 26'(y_imag_low);
      imag_imag_high <= 25'(x_imag) * 25'(y_imag_high);
      imag_real_low <= 26'(x_imag) * 26'(y_real_low);
      imag_real_high <= 25'(x_imag) * 25'(y_real_high);
      real_imag_low <= 26'(x_real) * 26'(y_imag_low);
      real_imag_high <= 25'(x_real) * 25'(y_imag_high);
    end

    // real and imaginary parts of each half
    logic signed [26:0] real_low;
    logic signed [25:0] real_high;
    logic signed [26:0] imag_low;
    logic signed [25:0] imag_high;

    always_ff @(posedge clk) begin
      real_low <= 27'(real_real_low) - 27'(imag_imag_low);
      real_high <= 26'(real_real_high) - 26'(imag_imag_high);
      imag_low <= 27'(imag_real_low) + 27'(real_imag_low);
      imag_high <= 26'(imag_real_high) + 26'(real_imag_high);
    end

    // halves joined
    always_ff @(posedge clk) begin
      product_real <= (35'(real_high) <<< 8) + 35'(real_low);
      product_imag <= (35'(imag_high) <<< 8) + 35'(imag_low);
    end

  end else begin : g_two

    // partial products of the two multipliers, real part first
    logic signed [16:0] left_x;
    logic signed [16:0] right_x;
    logic signed [25:0] left_low;
    logic signed [24:0] left_high;
    logic signed [25:0] right_low;
    logic signed [24:0] right_high;
    logic imaginary;

    assign left_x = second ? x_imag : x_real;
    assign right_x = second ? x_real : x_imag;

    always_ff @(posedge clk) begin
      left_low <= 26'(left_x) * 26'(y_real_low);
      left_high <= 25'(left_x) * 25'(y_real_high);
      right_low <= 26'(right_x) * 26'(y_imag_low);
      right_high <= 25'(right_x) * 25'(y_imag_high);
      imaginary <= second;
    end

    // xr yr - xi yi, then xi yr + xr yi
    logic signed [26:0] part_low;
    logic signed [25:0] part_high;

    always_ff @(posedge clk) begin
      if (imaginary) begin
        part_low <= 27'(left_low) + 27'(right_low);
        part_high <= 26'(left_high) + 26'(right_high);
      end else begin
        part_low <= 27'(left_low) - 27'(right_low);
        part_high <= 26'(left_high) - 26'(right_high);
      end
    end

    // halves joined, the real part held for its imaginary partner
    logic signed [34:0] joined;
    logic signed [34:0] joined_previous;

    always_ff @(posedge clk) begin
      joined <= (35'(part_high) <<< 8) + 35'(part_low);
      joined_previous <= joined;
    end

    assign product_real = joined_previous;
    assign product_imag = joined;

  end

endmodule
