// Acquisition channel, placed four times: L1C data, L1C pilot, L5 I and L5 Q by its MODE register.
// A pass correlates 1,024 wiped samples of the band against a 512-sample code replica through
// the transform engine and adds the 512 lags into the coherent sums. Every pass runs the same
// fixed schedule from pass_start in every mode, so the four placements stay in lockstep.
// Every port except clock, reset and scan is registered at the boundary.
module acq_channel (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [31:0] smp_data,
  input  logic smp_valid,
  output logic leg_req,
  output logic [13:0] leg_start,
  output logic [13:0] leg_offset,
  input  logic leg_valid,
  input  logic [1:0] leg_bits,
  input  logic cfg_write,
  input  logic [2:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic pass_start,
  input  logic pass_dwell_first,
  input  logic pass_block_first,
  output logic pass_done,
  input  logic nrg_req,
  input  logic [8:0] nrg_req_lag,
  input  logic [4:0] nrg_req_shift,
  output logic nrg_valid,
  output logic [31:0] nrg_data
);

  logic rst_n;

  logic pass_start_q;
  logic pass_dwell_first_q;
  logic pass_block_first_q;
  logic cfg_write_q;
  logic [2:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic smp_valid_q;
  logic [31:0] smp_data_q;
  logic leg_valid_q;
  logic [1:0] leg_bits_q;
  logic nrg_req_q;
  logic [8:0] nrg_req_lag_q;
  logic [4:0] nrg_req_shift_q;

  logic dwell_load;
  logic pending_l5;
  logic [31:0] pending_doppler;
  logic [13:0] pending_code_chip;
  logic [13:0] pending_weil;
  logic [13:0] pending_insertion;
  logic [12:0] pending_xa;
  logic [12:0] pending_xb;
  logic active_l5;
  logic [2:0] active_boundary;
  logic [13:0] active_weil;
  logic [13:0] active_insertion;
  logic [12:0] active_xb_init;

  logic replica_go;
  logic nco_load;
  logic [2:0] block_pass;
  logic pass_complete;

  logic fft_start;
  logic rep_valid;
  logic rep_negative;
  logic sig_valid;
  logic [31:0] sig_low;
  logic [31:0] sig_high;
  logic lag_valid;
  logic [8:0] lag_index;
  logic [31:0] lag_value;
  logic fft_done;

  logic energy_read;
  logic [9:0] energy_address;
  logic [63:0] accumulator_read_data;

  // Scan chains are stitched after placement, so scan_in stays unconnected here.
  assign scan_out = '0;

  acq_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  // input port registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pass_start_q <= 1'b0;
      cfg_write_q <= 1'b0;
      smp_valid_q <= 1'b0;
      leg_valid_q <= 1'b0;
      nrg_req_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      cfg_write_q <= cfg_write;
      smp_valid_q <= smp_valid;
      leg_valid_q <= leg_valid;
      nrg_req_q <= nrg_req;
    end
  end

  always_ff @(posedge clk_core) begin
    pass_dwell_first_q <= pass_dwell_first;
    pass_block_first_q <= pass_block_first;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    smp_data_q <= smp_data;
    leg_bits_q <= leg_bits;
    nrg_req_lag_q <= nrg_req_lag;
    nrg_req_shift_q <= nrg_req_shift;
  end

  assign dwell_load = pass_start_q & pass_dwell_first_q;

  // configuration
  acq_channel_config u_config (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(cfg_write_q),
    .address(cfg_addr_q),
    .write_data(cfg_data_q),
    .load(dwell_load),
    .pending_l5(pending_l5),
    .pending_doppler(pending_doppler),
    .pending_code_chip(pending_code_chip),
    .pending_weil(pending_weil),
    .pending_insertion(pending_insertion),
    .pending_xa(pending_xa),
    .pending_xb(pending_xb),
    .active_l5(active_l5),
    .active_boundary(active_boundary),
    .active_weil(active_weil),
    .active_insertion(active_insertion),
    .active_xb_init(active_xb_init)
  );

  // pass schedule
  acq_pass_control u_pass_control (
    .clk(clk_core),
    .rst_n(rst_n),
    .pass_start(pass_start_q),
    .block_first(pass_block_first_q),
    .pass_complete(pass_complete),
    .replica_go(replica_go),
    .nco_load(nco_load),
    .block_pass(block_pass),
    .pass_done(pass_done)
  );

  // code replica
  acq_replica_generator u_replica (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start_q),
    .dwell_first(pass_dwell_first_q),
    .pending_l5(pending_l5),
    .pending_code_chip(pending_code_chip),
    .pending_weil(pending_weil),
    .pending_insertion(pending_insertion),
    .pending_xa(pending_xa),
    .pending_xb(pending_xb),
    .active_l5(active_l5),
    .active_weil(active_weil),
    .active_insertion(active_insertion),
    .active_xb_init(active_xb_init),
    .replica_go(replica_go),
    .leg_valid(leg_valid_q),
    .leg_bits(leg_bits_q),
    .leg_req(leg_req),
    .leg_start(leg_start),
    .leg_offset(leg_offset),
    .fft_start(fft_start),
    .rep_valid(rep_valid),
    .rep_negative(rep_negative)
  );

  // carrier wipe-off
  acq_carrier_nco u_nco (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start_q),
    .dwell_first(pass_dwell_first_q),
    .pending_l5(pending_l5),
    .pending_doppler(pending_doppler),
    .nco_load(nco_load),
    .smp_valid(smp_valid_q),
    .smp_data(smp_data_q),
    .sig_valid(sig_valid),
    .sig_low(sig_low),
    .sig_high(sig_high)
  );

  // transform
  acq_fft_engine u_fft (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(fft_start),
    .rep_valid(rep_valid),
    .rep_negative(rep_negative),
    .sig_valid(sig_valid),
    .sig_low(sig_low),
    .sig_high(sig_high),
    .lag_valid(lag_valid),
    .lag_index(lag_index),
    .lag_value(lag_value),
    .done(fft_done)
  );

  // coherent sums
  acq_coherent_accumulator u_accumulator (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start_q),
    .block_pass(block_pass),
    .boundary(active_boundary),
    .lag_valid(lag_valid),
    .lag_index(lag_index),
    .lag_value(lag_value),
    .lag_done(fft_done),
    .energy_read(energy_read),
    .energy_address(energy_address),
    .read_data(accumulator_read_data),
    .pass_complete(pass_complete)
  );

  // energy readout
  acq_energy_unit u_energy (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(nrg_req_q),
    .request_lag(nrg_req_lag_q),
    .request_shift(nrg_req_shift_q),
    .sram_read(energy_read),
    .sram_address(energy_address),
    .read_data(accumulator_read_data),
    .nrg_valid(nrg_valid),
    .nrg_data(nrg_data)
  );

endmodule
