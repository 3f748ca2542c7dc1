// Lag energy: max(|S_a + S_b|^2, |S_a - S_b|^2) after a shift and a 16-bit clip.
// A request reads S_a and S_b in the two cycles after its port register, and the result leaves
// the nrg_data port register exactly NRG_LATENCY cycles after the request was at the pins.
// Each 16-bit square is split into 8-bit partial products over two register stages.
module acq_energy_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request,
  input  logic [8:0] request_lag,
  input  logic [4:0] request_shift,
  output logic sram_read,
  output logic [9:0] sram_address,
  input  logic [63:0] read_data,
  output logic nrg_valid,
  output logic [31:0] nrg_data
);

  logic energy_clk;
  logic [8:1] stage_valid;

  logic [8:0] second_lag;
  logic [3:0][4:0] shift_delay;
  logic [63:0] first_word;

  logic signed [32:0] plus_i;
  logic signed [32:0] plus_q;
  logic signed [32:0] minus_i;
  logic signed [32:0] minus_q;

  logic signed [15:0] clip_plus_i;
  logic signed [15:0] clip_plus_q;
  logic signed [15:0] clip_minus_i;
  logic signed [15:0] clip_minus_q;

  logic signed [15:0] clip_value [4];
  logic signed [7:0] clip_high [4];
  logic signed [8:0] clip_low [4];
  logic signed [15:0] product_high_high [4];
  logic signed [16:0] product_high_low [4];
  logic signed [17:0] product_low_low [4];
  logic [14:0] high_high [4];
  logic signed [16:0] high_low [4];
  logic [15:0] low_low [4];
  logic signed [31:0] high_low_wide [4];
  logic [31:0] square_sum [4];
  logic [30:0] square [4];
  logic [31:0] energy_plus;
  logic [31:0] energy_minus;

  // arithmetic shift, then clip to 16 bits
  function automatic logic signed [15:0] shift_clip(input logic signed [32:0] value, input logic [4:0] shift);
    logic signed [32:0] shifted;
    shifted = value >>> shift;
    if (shifted > 33'sd32767) begin
      shift_clip = 16'sh7FFF;
    end else if (shifted < -33'sd32768) begin
      shift_clip = 16'sh8000;
    end else begin
      shift_clip = shifted[15:0];
    end
  endfunction

  acq_clock_gate u_gate (
    .clk(clk),
    .enable(request | (|stage_valid)),
    .scan_en(scan_en),
    .gated_clk(energy_clk)
  );

  // S_a at {lag, 0} in the request's cycle, S_b at {lag, 1} in the next
  assign sram_read = request | stage_valid[1];
  assign sram_address = request ? {request_lag, 1'b0} : {second_lag, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], request};
    end
  end

  // read and capture
  always_ff @(posedge energy_clk) begin
    second_lag <= request_lag;
    shift_delay <= {shift_delay[2:0], request_shift};
    first_word <= read_data;
  end

  // hypotheses, then shift and clip
  always_ff @(posedge energy_clk) begin
    plus_i <= $signed(first_word[31:0]) + $signed(read_data[31:0]);
    plus_q <= $signed(first_word[63:32]) + $signed(read_data[63:32]);
    minus_i <= $signed(first_word[31:0]) - $signed(read_data[31:0]);
    minus_q <= $signed(first_word[63:32]) - $signed(read_data[63:32]);
    clip_plus_i <= shift_clip(plus_i, shift_delay[3]);
    clip_plus_q <= shift_clip(plus_q, shift_delay[3]);
    clip_minus_i <= shift_clip(minus_i, shift_delay[3]);
    clip_minus_q <= shift_clip(minus_q, shift_delay[3]);
  end

  // squares: x = 256 h + l with h signed and l unsigned
  assign clip_value[0] = clip_plus_i;
  assign clip_value[1] = clip_plus_q;
  assign clip_value[2] = clip_minus_i;
  assign clip_value[3] = clip_minus_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clip_high[k] = clip_value[k][15:8];
      clip_low[k] = {1'b0, clip_value[k][7:0]};
      product_high_high[k] = clip_high[k] * clip_high[k];
      product_high_low[k] = clip_high[k] * clip_low[k];
      product_low_low[k] = clip_low[k] * clip_low[k];
    end
  end

  always_ff @(posedge energy_clk) begin
    for (int k = 0; k < 4; k++) begin
      high_high[k] <= product_high_high[k][14:0];
      high_low[k] <= product_high_low[k];
      low_low[k] <= product_low_low[k][15:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high_low_wide[k] = {{15{high_low[k][16]}}, high_low[k]};
      square_sum[k] = {1'b0, high_high[k], 16'd0} + (high_low_wide[k] <<< 9) + {16'd0, low_low[k]};
    end
  end

  always_ff @(posedge energy_clk) begin
    for (int k = 0; k < 4; k++) begin
      square[k] <= square_sum[k][30:0];
    end
    energy_plus <= {1'b0, square[0]} + {1'b0, square[1]};
    energy_minus <= {1'b0, square[2]} + {1'b0, square[3]};
  end

  // nrg port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrg_valid <= 1'b0;
    end else begin
      nrg_valid <= stage_valid[8];
    end
  end

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      nrg_data <= '0;
    end else if (stage_valid[8]) begin
      nrg_data <= (energy_plus >= energy_minus) ? energy_plus : energy_minus;
    end
  end

endmodule
