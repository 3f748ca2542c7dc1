// Complex product x * y with four real 17x16 multipliers over three register stages.
// Each real multiplier is split by the low and high bytes of y, and the eight partial products are registered. The
// second stage forms the real and imaginary combinations of each byte half, the third joins the two halves, so no
// register-to-register path holds more than one multiplier half or one adder.
module acq_complex_multiplier (
  input  logic clk,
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

endmodule
