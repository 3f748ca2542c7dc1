// Stage and butterfly sequencing of one pass of the FFT engine.
// A pass runs 29 stages back to back in natural butterfly order: replica stages 1 to 10, signal stages 1 to 9, the
// fused signal stage 10 with the product and inverse stage 1, and inverse stages 2 to 10. The two stream stages issue
// a butterfly for each valid input, the stage-10 passes issue one butterfly every two cycles, and every other stage
// issues one a cycle. With two multipliers a slot without a butterfly follows every multiplied butterfly, except in
// the replica stage 1, whose products need no multiplier, and in the inverse stage 10, whose second slot is empty
// already. Read addresses are registered together with the state so that they drive the banks directly.
module acq_fft_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic rep_valid,
  input  logic sig_valid,

  // butterfly issued in this cycle
  output logic token_valid,
  output logic token_signal,
  output logic token_inverse,
  output logic [3:0] token_stage,
  output logic [8:0] token_butterfly,
  output logic token_phase,

  // read ports, aligned with the issued butterfly
  output logic bank_read,
  output logic [8:0] bank0_read_address,
  output logic [8:0] bank1_read_address,
  output logic spectrum_read,
  output logic [9:0] spectrum_read_address,

  output logic active
);

  // state
  logic signal;
  logic inverse;
  logic [3:0] stage;
  logic [8:0] butterfly;
  logic phase;
  logic wait_slot;

  // stage decode
  logic stream;
  logic half_rate;
  logic stream_valid;
  logic advance;
  logic slot_end;
  logic stage_end;
  logic multiplied;
  logic next_wait;

  always_comb begin
    stream = !inverse && stage == 4'd1;
    half_rate = stage == 4'd10;
    stream_valid = signal ? sig_valid : rep_valid;
    advance = active && !wait_slot && (!stream || stream_valid);
    slot_end = !half_rate || phase;
    stage_end = slot_end && butterfly == 9'd511;
    multiplied = !(stream && !signal) && !(inverse && half_rate);
    next_wait = acq_pkg::MULTIPLIERS == 2 && token_valid && multiplied;
  end

  // next state
  logic next_active;
  logic next_signal;
  logic next_inverse;
  logic [3:0] next_stage;
  logic [8:0] next_butterfly;
  logic next_phase;

  always_comb begin
    next_active = active;
    next_signal = signal;
    next_inverse = inverse;
    next_stage = stage;
    next_butterfly = butterfly;
    next_phase = phase;

    if (!active) begin
      if (start) begin
        next_active = 1'b1;
        next_signal = 1'b0;
        next_inverse = 1'b0;
        next_stage = 4'd1;
        next_butterfly = 9'd0;
        next_phase = 1'b0;
      end
    end else if (advance) begin
      next_phase = half_rate && !phase;
      if (slot_end) begin
        next_butterfly = butterfly + 9'd1;
      end
      if (stage_end) begin
        if (inverse && half_rate) begin
          next_active = 1'b0;
        end else if (half_rate && signal) begin
          next_inverse = 1'b1;
          next_stage = 4'd2;
        end else if (half_rate) begin
          next_signal = 1'b1;
          next_stage = 4'd1;
        end else begin
          next_stage = stage + 4'd1;
        end
      end
    end
  end

  // read requests of the next butterfly
  logic next_stream;
  logic next_fused;
  logic [3:0] next_span;
  logic [8:0] next_bank0_address;
  logic [8:0] next_bank1_address;

  always_comb begin
    next_stream = !next_inverse && next_stage == 4'd1;
    next_fused = !next_inverse && next_signal && next_stage == 4'd10;
    next_span = next_inverse ? next_stage - 4'd1 : 4'd10 - next_stage;
  end

  acq_bank_address u_read_address (
    .span(next_span),
    .butterfly(next_butterfly),
    .bank0_address(next_bank0_address),
    .bank1_address(next_bank1_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      signal <= 1'b0;
      inverse <= 1'b0;
      stage <= 4'd0;
      butterfly <= 9'd0;
      phase <= 1'b0;
      wait_slot <= 1'b0;
      bank_read <= 1'b0;
      spectrum_read <= 1'b0;
    end else begin
      active <= next_active;
      signal <= next_signal;
      inverse <= next_inverse;
      stage <= next_stage;
      butterfly <= next_butterfly;
      phase <= next_phase;
      wait_slot <= next_wait;
      bank_read <= next_active && !next_stream && !next_phase && !next_wait;
      spectrum_read <= next_active && next_fused && !next_wait;
    end
  end

  always_ff @(posedge clk) begin
    bank0_read_address <= next_bank0_address;
    bank1_read_address <= next_bank1_address;
    spectrum_read_address <= {next_butterfly, next_phase};
  end

  // issued butterfly; the second slot of an inverse stage-10 pair carries nothing
  assign token_valid = active && !wait_slot && (stream ? stream_valid : !(inverse && half_rate && phase));
  assign token_signal = signal;
  assign token_inverse = inverse;
  assign token_stage = stage;
  assign token_butterfly = butterfly;
  assign token_phase = phase;

  // streams only while their stage waits for them, and no pass on top of a running one
  assert property (@(posedge clk) disable iff (!rst_n) !rep_valid || (active && stream && !signal));
  assert property (@(posedge clk) disable iff (!rst_n) !sig_valid || (active && stream && signal));
  assert property (@(posedge clk) disable iff (!rst_n) !(start && active));
  assert property (@(posedge clk) disable iff (!rst_n) !(wait_slot && stream_valid));

endmodule
