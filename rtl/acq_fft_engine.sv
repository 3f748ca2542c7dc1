// In-place 1,024-point transform engine of the partition: replica spectrum, signal transform, product and inverse.
// Each pass transforms the replica stream and stores its conjugated spectrum, then transforms the signal stream,
// multiplies it by that spectrum and returns lags 0 to 511 of the inverse transform. The points live in two
// two-port banks (bank = parity of the position, word = position[8:0]), read on port A and written on port B, so
// every butterfly reads and writes both banks once. A butterfly is written back nine cycles after issue (ten with two
// multipliers), and the next stage reads no point earlier than 256 butterflies after the one that wrote it, so the
// stages follow without a gap.
module acq_fft_engine (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic rep_valid,
  input  logic rep_negative,
  input  logic sig_valid,
  input  logic [31:0] sig_low,
  input  logic [31:0] sig_high,
  output logic lag_valid,
  output logic [8:0] lag_index,
  output logic [31:0] lag_value,
  output logic done
);

  // last pipeline step before the bank write, one later with two multipliers
  localparam int RESULT = (acq_pkg::MULTIPLIERS == 2) ? 8 : 7;

  // sequencer
  logic issue_valid;
  logic issue_signal;
  logic issue_inverse;
  logic [3:0] issue_stage;
  logic [8:0] issue_butterfly;
  logic issue_phase;
  logic bank_read;
  logic [8:0] bank0_read_address;
  logic [8:0] bank1_read_address;
  logic spectrum_read;
  logic [9:0] spectrum_read_address;
  logic active;

  acq_fft_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .rep_valid(rep_valid),
    .sig_valid(sig_valid),
    .token_valid(issue_valid),
    .token_signal(issue_signal),
    .token_inverse(issue_inverse),
    .token_stage(issue_stage),
    .token_butterfly(issue_butterfly),
    .token_phase(issue_phase),
    .bank_read(bank_read),
    .bank0_read_address(bank0_read_address),
    .bank1_read_address(bank1_read_address),
    .spectrum_read(spectrum_read),
    .spectrum_read_address(spectrum_read_address),
    .active(active)
  );

  // butterfly pipeline, valid bits on the free-running clock
  logic [RESULT:1] pipe_valid;
  logic [RESULT:1] pipe_signal;
  logic [RESULT:1] pipe_inverse;
  logic [RESULT:1] pipe_phase;
  logic [3:0] pipe_stage [1:RESULT];
  logic [8:0] pipe_butterfly [1:RESULT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[RESULT-1:1], issue_valid};
    end
  end

  // datapath clock, running while a pass or its pipeline is busy
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = active || (|pipe_valid);

  acq_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .scan_en(scan_en),
    .gated_clk(datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    pipe_signal <= {pipe_signal[RESULT-1:1], issue_signal};
    pipe_inverse <= {pipe_inverse[RESULT-1:1], issue_inverse};
    pipe_phase <= {pipe_phase[RESULT-1:1], issue_phase};
    pipe_stage[1] <= issue_stage;
    pipe_butterfly[1] <= issue_butterfly;
    for (int i = 2; i <= RESULT; i++) begin
      pipe_stage[i] <= pipe_stage[i-1];
      pipe_butterfly[i] <= pipe_butterfly[i-1];
    end
  end

  // twiddle
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;
  logic unity;

  acq_twiddle u_twiddle (
    .clk(datapath_clk),
    .inverse(issue_inverse),
    .stage(issue_stage),
    .butterfly(issue_butterfly),
    .weight_real(weight_real),
    .weight_imag(weight_imag),
    .unity(unity)
  );

  // work banks and replica spectrum
  logic bank_write;
  logic [8:0] bank0_write_address;
  logic [8:0] bank1_write_address;
  logic write_swap;
  logic [31:0] out_a;
  logic [31:0] out_b;
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic [31:0] bank0_unused;
  logic [31:0] bank1_unused;
  logic spectrum_write;
  logic [9:0] spectrum_write_address;
  logic [31:0] spectrum_write_data;
  logic [31:0] spectrum_read_data;

  acq_sram_2p_512x32 u_bank0 (
    .a_clk(clk),
    .a_enable(bank_read),
    .a_write(1'b0),
    .a_address(bank0_read_address),
    .a_write_data(32'd0),
    .a_read_data(bank0_read_data),
    .b_clk(clk),
    .b_enable(bank_write),
    .b_write(bank_write),
    .b_address(bank0_write_address),
    .b_write_data(write_swap ? out_b : out_a),
    .b_read_data(bank0_unused)
  );

  acq_sram_2p_512x32 u_bank1 (
    .a_clk(clk),
    .a_enable(bank_read),
    .a_write(1'b0),
    .a_address(bank1_read_address),
    .a_write_data(32'd0),
    .a_read_data(bank1_read_data),
    .b_clk(clk),
    .b_enable(bank_write),
    .b_write(bank_write),
    .b_address(bank1_write_address),
    .b_write_data(write_swap ? out_a : out_b),
    .b_read_data(bank1_unused)
  );

  // the replica stage 10 writes and the fused stage reads never overlap
  acq_sram_1p_1024x32 u_spectrum (
    .clk(clk),
    .enable(spectrum_read || spectrum_write),
    .write(spectrum_write),
    .address(spectrum_write ? spectrum_write_address : spectrum_read_address),
    .write_data(spectrum_write_data),
    .read_data(spectrum_read_data)
  );

  // read capture
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [31:0] spectrum_data;

  always_ff @(posedge datapath_clk) begin
    bank0_data <= bank0_read_data;
    bank1_data <= bank1_read_data;
    spectrum_data <= spectrum_read_data;
  end

  // butterfly datapath
  acq_butterfly u_butterfly (
    .clk(datapath_clk),
    .rep_negative(rep_negative),
    .sig_low(sig_low),
    .sig_high(sig_high),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .spectrum_data(spectrum_data),
    .weight_real(weight_real),
    .weight_imag(weight_imag),
    .unity(unity),
    .operand_valid(pipe_valid[1]),
    .operand_signal(pipe_signal[1]),
    .operand_inverse(pipe_inverse[1]),
    .operand_stage(pipe_stage[1]),
    .operand_phase(pipe_phase[1]),
    .operand_swap(^pipe_butterfly[1]),
    .result_signal(pipe_signal[RESULT-1]),
    .result_inverse(pipe_inverse[RESULT-1]),
    .result_stage(pipe_stage[RESULT-1]),
    .out_a(out_a),
    .out_b(out_b),
    .spectrum_write_data(spectrum_write_data)
  );

  // write side of the finished butterfly
  logic result_last;
  logic result_replica_last;
  logic result_lag;
  logic result_fused;
  logic [3:0] result_span;
  logic [8:0] result_bank0_address;
  logic [8:0] result_bank1_address;

  always_comb begin
    result_last = pipe_stage[RESULT] == 4'd10;
    result_replica_last = result_last && !pipe_inverse[RESULT] && !pipe_signal[RESULT];
    result_fused = result_last && !pipe_inverse[RESULT] && pipe_signal[RESULT];
    result_lag = result_last && pipe_inverse[RESULT];
    result_span = pipe_inverse[RESULT] ? pipe_stage[RESULT] - 4'd1 : 4'd10 - pipe_stage[RESULT];
  end

  acq_bank_address u_write_address (
    .span(result_span),
    .butterfly(pipe_butterfly[RESULT]),
    .bank0_address(result_bank0_address),
    .bank1_address(result_bank1_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      spectrum_write <= 1'b0;
      lag_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      bank_write <= pipe_valid[RESULT] && !result_replica_last && !result_lag && !(result_fused && !pipe_phase[RESULT]);
      spectrum_write <= pipe_valid[RESULT] && result_replica_last;
      lag_valid <= pipe_valid[RESULT] && result_lag;
      done <= lag_valid && lag_index == 9'd511;
    end
  end

  always_ff @(posedge datapath_clk) begin
    bank0_write_address <= result_bank0_address;
    bank1_write_address <= result_bank1_address;
    write_swap <= ^pipe_butterfly[RESULT];
    spectrum_write_address <= {pipe_butterfly[RESULT], pipe_phase[RESULT]};
    lag_index <= pipe_butterfly[RESULT];
  end

  assign lag_value = out_a;

  // the schedule never reads a word in the cycle it is written, nor reads and writes the spectrum together
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_read && bank_write && bank0_read_address == bank0_write_address));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_read && bank_write && bank1_read_address == bank1_write_address));
  assert property (@(posedge clk) disable iff (!rst_n) !(spectrum_read && spectrum_write));

  // the schedule exists for four and two multipliers only
  assert property (@(posedge clk) acq_pkg::MULTIPLIERS == 4 || acq_pkg::MULTIPLIERS == 2);

endmodule
