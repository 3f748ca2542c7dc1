// Lag energy: max(|S_a + S_b|^2, |S_a - S_b|^2) after a shift and a 16-bit clip.
// A request reads S_a and S_b in the two cycles after its port register, and one shift, clip and square
// datapath then takes S_a + S_b in the first cycle and S_a - S_b in the second, which the two-cycle request
// spacing allows. The larger energy leaves the nrg_data port register exactly NRG_LATENCY cycles after the
// request was at the pins.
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
  logic [4:0] request_shift_hold;
  logic [4:0] shift_wait;
  logic [4:0] shift;
  logic [63:0] first_word;
  logic [32:0] operand_a [2];
  logic [32:0] operand_b [2];
  logic [32:0] hypothesis [2];

  logic [31:0] folded [2];
  logic [31:0] shift_16 [2];
  logic [29:0] shift_8 [2];
  logic [21:0] shift_4 [2];
  logic [17:0] shift_2 [2];
  logic [15:0] shift_1 [2];
  logic over_16 [2];
  logic over_8 [2];
  logic over_4 [2];
  logic over_2 [2];
  logic clip [2];

  logic [14:0] magnitude [2];
  logic negative [2];
  logic [31:0] energy_sum;
  logic [31:0] energy;
  logic [31:0] energy_best;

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
    if (request) begin
      request_shift_hold <= request_shift;
    end
    if (stage_valid[2]) begin
      shift_wait <= request_shift_hold;
    end
    if (stage_valid[3]) begin
      shift <= shift_wait;
    end
    first_word <= read_data;
  end

  // S_a + S_b when S_b arrives. One cycle later first_word holds S_b, so the same adder forms S_a - S_b as
  // (S_a + S_b) - 2 S_b.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      operand_a[c] = stage_valid[4] ? hypothesis[c] : {first_word[32 * c + 31], first_word[32 * c +: 32]};
      operand_b[c] = stage_valid[4] ? ~{first_word[32 * c +: 32], 1'b0} : {read_data[32 * c + 31], read_data[32 * c +: 32]};
    end
  end

  always_ff @(posedge energy_clk) begin
    for (int c = 0; c < 2; c++) begin
      hypothesis[c] <= operand_a[c] + operand_b[c] + 33'(stage_valid[4]);
    end
  end

  // Shift the ones' complement of a negative value, which is exact for a floor shift, so the clip and the
  // square work on a magnitude. Each shift level drops the bits that can only land above the 15-bit window
  // and folds them into the clip.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      folded[c] = hypothesis[c][31:0] ^ {32{hypothesis[c][32]}};

      shift_16[c] = shift[4] ? {16'd0, folded[c][31:16]} : folded[c];
      over_16[c] = |shift_16[c][31:30];

      shift_8[c] = shift[3] ? {8'd0, shift_16[c][29:8]} : shift_16[c][29:0];
      over_8[c] = over_16[c] | (|shift_8[c][29:22]);

      shift_4[c] = shift[2] ? {4'd0, shift_8[c][21:4]} : shift_8[c][21:0];
      over_4[c] = over_8[c] | (|shift_4[c][21:18]);

      shift_2[c] = shift[1] ? {2'd0, shift_4[c][17:2]} : shift_4[c][17:0];
      over_2[c] = over_4[c] | (|shift_2[c][17:16]);

      shift_1[c] = shift[0] ? {1'b0, shift_2[c][15:1]} : shift_2[c][15:0];
      clip[c] = over_2[c] | shift_1[c][15];
    end
  end

  always_ff @(posedge energy_clk) begin
    for (int c = 0; c < 2; c++) begin
      magnitude[c] <= shift_1[c][14:0] | {15{clip[c]}};
      negative[c] <= hypothesis[c][32];
    end
  end

  // Both squares in one sum, with m + 1 for a negative value taken as m^2 + 2m + 1. Row k of m^2 holds
  // m[k] at 2k and the products m[k] m[j] (j > k) at k + j + 1, so every product appears once.
  always_comb begin
    energy_sum = '0;
    for (int c = 0; c < 2; c++) begin
      energy_sum = energy_sum + ({16'd0, magnitude[c], 1'b1} & {32{negative[c]}});
      for (int k = 0; k < 15; k++) begin
        energy_sum = energy_sum + ((32'({magnitude[c] >> (k + 1), 2'b01}) << (2 * k)) & {32{magnitude[c][k]}});
      end
    end
  end

  always_ff @(posedge energy_clk) begin
    energy <= energy_sum;
  end

  // larger of the two energies
  always_ff @(posedge energy_clk) begin
    if (!stage_valid[7] || energy > energy_best) begin
      energy_best <= energy;
    end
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
      nrg_data <= energy_best;
    end
  end

endmodule
