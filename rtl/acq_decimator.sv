// L1C decimation by ten with requantisation to 4-bit I/Q, and the matching delay of the L5 samples.
// Ten raw L1C samples are summed per component, and the sum is shifted right by two and clipped to -8..7.
// A decimated sample leaves in the same cycle as the L5 sample of its last raw sample, so the ring writers
// see both bands on one sample grid.
module acq_decimator (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic sample_valid,
  input  logic [15:0] sample_data,
  output logic l5_valid,
  output logic [7:0] l5_sample,
  output logic l1c_valid,
  output logic [7:0] l1c_sample
);

  logic [3:0] phase;
  logic sum_valid;
  logic sum_complete;
  logic [7:0] sum_i;
  logic [7:0] sum_q;
  logic [7:0] raw_i;
  logic [7:0] raw_q;
  logic [7:0] delayed_l5;
  logic [5:0] shifted_i;
  logic [5:0] shifted_q;
  logic [3:0] clipped_i;
  logic [3:0] clipped_q;

  // sum of ten
  assign raw_i = {{4{sample_data[3]}}, sample_data[3:0]};
  assign raw_q = {{4{sample_data[7]}}, sample_data[7:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      sum_valid <= 1'b0;
      sum_complete <= 1'b0;
    end else if (flush) begin
      phase <= 4'd0;
      sum_valid <= 1'b0;
      sum_complete <= 1'b0;
    end else begin
      sum_valid <= sample_valid;
      if (sample_valid) begin
        sum_complete <= (phase == 4'd9);
        if (phase == 4'd9) begin
          phase <= 4'd0;
        end else begin
          phase <= phase + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      delayed_l5 <= sample_data[15:8];
      if (phase == 4'd0) begin
        sum_i <= raw_i;
        sum_q <= raw_q;
      end else begin
        sum_i <= sum_i + raw_i;
        sum_q <= sum_q + raw_q;
      end
    end
  end

  // requantise
  assign shifted_i = 6'(signed'(sum_i) >>> 2);
  assign shifted_q = 6'(signed'(sum_q) >>> 2);

  always_comb begin
    if (signed'(shifted_i) > 6'sd7) begin
      clipped_i = 4'd7;
    end else if (signed'(shifted_i) < -6'sd8) begin
      clipped_i = 4'd8;
    end else begin
      clipped_i = shifted_i[3:0];
    end
  end

  always_comb begin
    if (signed'(shifted_q) > 6'sd7) begin
      clipped_q = 4'd7;
    end else if (signed'(shifted_q) < -6'sd8) begin
      clipped_q = 4'd8;
    end else begin
      clipped_q = shifted_q[3:0];
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
      l1c_valid <= 1'b0;
    end else if (flush) begin
      l5_valid <= 1'b0;
      l1c_valid <= 1'b0;
    end else begin
      l5_valid <= sum_valid;
      l1c_valid <= sum_valid & sum_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      l5_sample <= delayed_l5;
    end
    if (sum_valid & sum_complete) begin
      l1c_sample <= {clipped_q, clipped_i};
    end
  end

endmodule
