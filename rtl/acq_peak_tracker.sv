// Peak and second peak of one block's sums, compared in lag order as the sums are written
module acq_peak_tracker
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic block_start,
  input  logic sum_valid,
  input  logic [31:0] sum,
  input  logic [8:0] sum_lag,
  output logic update,
  output logic record_valid,
  output logic record_last,
  output logic [31:0] peak_value,
  output logic [8:0] peak_lag,
  output logic [31:0] second_value,
  output logic [8:0] second_lag
);

  localparam logic [8:0] LAST_LAG = 9'(LAGS - 1);

  logic peak_found;
  logic second_found;

  // compare, an empty entry loses to every sum
  logic candidate_valid;
  logic above_peak;
  logic above_second;
  logic [31:0] candidate_value;
  logic [8:0] candidate_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      above_peak <= 1'b0;
      above_second <= 1'b0;
    end else begin
      candidate_valid <= sum_valid;
      above_peak <= ~peak_found | (sum > peak_value);
      above_second <= ~second_found | (sum > second_value);
    end
  end

  always_ff @(posedge clk) begin
    candidate_value <= sum;
    candidate_lag <= sum_lag;
  end

  // peak registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found <= 1'b0;
      peak_value <= '0;
      peak_lag <= '0;
      second_found <= 1'b0;
      second_value <= '0;
      second_lag <= '0;
    end else if (block_start) begin
      peak_found <= 1'b0;
      peak_value <= '0;
      peak_lag <= '0;
      second_found <= 1'b0;
      second_value <= '0;
      second_lag <= '0;
    end else if (candidate_valid && above_peak) begin
      second_found <= peak_found;
      second_value <= peak_value;
      second_lag <= peak_lag;
      peak_found <= 1'b1;
      peak_value <= candidate_value;
      peak_lag <= candidate_lag;
    end else if (candidate_valid && above_second) begin
      second_found <= 1'b1;
      second_value <= candidate_value;
      second_lag <= candidate_lag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      record_valid <= 1'b0;
      record_last <= 1'b0;
    end else begin
      update <= candidate_valid & (above_peak | above_second);
      record_valid <= candidate_valid;
      record_last <= candidate_valid & (candidate_lag == LAST_LAG);
    end
  end

endmodule
