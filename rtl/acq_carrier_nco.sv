// Carrier NCO and wipe-off for the signal transform's first stage.
// Two phase accumulators follow samples n and n + 512, so every bus word gives two consecutive
// pairs (n, n + 512) and (n + 1, n + 513), SMP_WORD_CYCLES / 2 cycles apart. The phase carries
// from pass to pass, so pass p starts at 512 p f. In L5 modes the step is the Doppler word times
// L5_SCALE over 2^32, formed once a dwell by a shift-add multiply, one multiplier bit a cycle.
module acq_carrier_nco (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pass_start,
  input  logic dwell_first,
  input  logic pending_l5,
  input  logic [31:0] pending_doppler,
  input  logic nco_load,
  input  logic smp_valid,
  input  logic [31:0] smp_data,
  output logic sig_valid,
  output logic [31:0] sig_low,
  output logic [31:0] sig_high
);

  localparam logic [4:0] SCALE_LAST_BIT = 5'd28;

  logic nco_clk;
  logic scale_busy;
  logic [4:0] scale_count;
  logic scale_bit;
  logic [31:0] scale_multiplicand;
  logic signed [33:0] scale_product;
  logic signed [33:0] scale_sum;
  logic [31:0] step;
  logic [31:0] phase_base;
  logic [31:0] phase_next_base;
  logic [31:0] phase_low;
  logic [31:0] phase_high;
  logic second_pending;
  logic [15:0] held_upper;
  logic pair_step;
  logic [7:0] select_low;
  logic [7:0] select_high;
  logic pair_valid;
  logic [7:0] pair_low;
  logic [7:0] pair_high;
  logic signed [4:0] low_cos;
  logic signed [4:0] low_sin;
  logic signed [4:0] high_cos;
  logic signed [4:0] high_sin;
  logic signed [9:0] low_i;
  logic signed [9:0] low_q;
  logic signed [9:0] high_i;
  logic signed [9:0] high_q;

  // round(15 cos(2 pi x / 32))
  function automatic logic signed [4:0] cosine(input logic [4:0] x);
    case (x)
      5'd0, 5'd1, 5'd31: cosine = 5'sd15;
      5'd2, 5'd30: cosine = 5'sd14;
      5'd3, 5'd29: cosine = 5'sd12;
      5'd4, 5'd28: cosine = 5'sd11;
      5'd5, 5'd27: cosine = 5'sd8;
      5'd6, 5'd26: cosine = 5'sd6;
      5'd7, 5'd25: cosine = 5'sd3;
      5'd8, 5'd24: cosine = 5'sd0;
      5'd9, 5'd23: cosine = -5'sd3;
      5'd10, 5'd22: cosine = -5'sd6;
      5'd11, 5'd21: cosine = -5'sd8;
      5'd12, 5'd20: cosine = -5'sd11;
      5'd13, 5'd19: cosine = -5'sd12;
      5'd14, 5'd18: cosine = -5'sd14;
      default: cosine = -5'sd15;
    endcase
  endfunction

  acq_clock_gate u_gate (
    .clk(clk),
    .enable(pass_start | scale_busy | nco_load | pair_step | pair_valid),
    .scan_en(scan_en),
    .gated_clk(nco_clk)
  );

  // L5 step multiply
  assign scale_sum = scale_product + (scale_bit ? {{2{scale_multiplicand[31]}}, scale_multiplicand} : 34'sd0);

  // multiplier bit looked up a cycle ahead, to keep the decode off the adder path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_busy <= 1'b0;
      scale_count <= '0;
      scale_bit <= 1'b0;
    end else if (pass_start && dwell_first) begin
      scale_busy <= pending_l5;
      scale_count <= '0;
      scale_bit <= acq_pkg::L5_SCALE[0];
    end else if (scale_busy) begin
      scale_count <= scale_count + 5'd1;
      scale_bit <= (scale_count == SCALE_LAST_BIT) ? 1'b0 : acq_pkg::L5_SCALE[scale_count + 5'd1];
      if (scale_count == SCALE_LAST_BIT) begin
        scale_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge nco_clk) begin
    if (pass_start && dwell_first) begin
      scale_multiplicand <= pending_doppler;
      scale_product <= '0;
    end else if (scale_busy) begin
      scale_product <= scale_sum >>> 1;
    end
  end

  // The product's low 29 bits leave through the shifts, and the last sum still holds 3 bits
  // below 2^32, so the step is the last sum shifted by 4 more.
  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (pass_start && dwell_first && !pending_l5) begin
      step <= pending_doppler;
    end else if (scale_busy && scale_count == SCALE_LAST_BIT) begin
      step <= 32'(scale_sum >>> 4);
    end
  end

  // phase accumulators
  assign phase_next_base = phase_base + {step[22:0], 9'd0};

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_base <= '0;
      phase_low <= '0;
      phase_high <= '0;
    end else if (pass_start && dwell_first) begin
      phase_base <= '0;
    end else if (nco_load) begin
      phase_base <= phase_next_base;
      phase_low <= phase_base;
      phase_high <= phase_next_base;
    end else if (pair_step) begin
      phase_low <= phase_low + step;
      phase_high <= phase_high + step;
    end
  end

  // bus word to two pairs
  assign pair_step = smp_valid | second_pending;
  assign select_low = smp_valid ? smp_data[7:0] : held_upper[7:0];
  assign select_high = smp_valid ? smp_data[15:8] : held_upper[15:8];

  // the second pair follows the first by one butterfly slot
  localparam int PAIR_DELAY = acq_pkg::SMP_WORD_CYCLES / 2;

  logic [PAIR_DELAY-1:0] word_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_delay <= '0;
      pair_valid <= 1'b0;
    end else begin
      word_delay <= PAIR_DELAY'({word_delay, smp_valid});
      pair_valid <= pair_step;
    end
  end

  assign second_pending = word_delay[PAIR_DELAY-1];

  always_ff @(posedge nco_clk) begin
    if (smp_valid) begin
      held_upper <= smp_data[31:16];
    end
    if (pair_step) begin
      pair_low <= select_low;
      pair_high <= select_high;
      low_cos <= cosine(phase_low[31:27]);
      low_sin <= cosine(phase_low[31:27] - 5'd8);
      high_cos <= cosine(phase_high[31:27]);
      high_sin <= cosine(phase_high[31:27] - 5'd8);
    end
  end

  // wipe-off
  assign low_i = $signed(pair_low[3:0]) * low_cos + $signed(pair_low[7:4]) * low_sin;
  assign low_q = $signed(pair_low[7:4]) * low_cos - $signed(pair_low[3:0]) * low_sin;
  assign high_i = $signed(pair_high[3:0]) * high_cos + $signed(pair_high[7:4]) * high_sin;
  assign high_q = $signed(pair_high[7:4]) * high_cos - $signed(pair_high[3:0]) * high_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_valid <= 1'b0;
    end else begin
      sig_valid <= pair_valid;
    end
  end

  always_ff @(posedge nco_clk) begin
    if (pair_valid) begin
      sig_low <= {{6{low_q[9]}}, low_q, {6{low_i[9]}}, low_i};
      sig_high <= {{6{high_q[9]}}, high_q, {6{high_i[9]}}, high_i};
    end
  end

endmodule
