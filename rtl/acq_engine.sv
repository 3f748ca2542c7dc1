// L1C/L5 dual-band joint acquisition engine.
// Four placements of the partition correlate their band against the replica in lockstep under one scheduler. The
// sample path captures both bands and serves the Legendre sequence, the results unit combines the four energy
// streams into the surface and reports peaks, and the AXI4-Lite register file on its own clock commands it all.
module acq_engine (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_axi,
  input  logic rst_axi_n,
  input  logic clk_fe,
  input  logic rst_fe_n,

  input  logic [3:0] fe_l1c_i,
  input  logic [3:0] fe_l1c_q,
  input  logic [3:0] fe_l5_i,
  input  logic [3:0] fe_l5_q,

  input  logic [11:0] axi_awaddr,
  input  logic [2:0] axi_awprot,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0] axi_arprot,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  output logic [63:0] rpt_data,
  output logic rpt_valid,
  input  logic rpt_ready,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // clocks and resets
  logic axi_clock;
  logic fe_clock;
  logic core_rst_n;
  logic axi_rst_n;
  logic core_running;

  // AXI slave to register file
  logic [11:0] register_address;
  logic [31:0] register_write_data;
  logic [3:0] register_write_strobe;
  logic register_read_request;
  logic [31:0] register_read_data;
  logic register_read_error;
  logic register_write_request;
  logic register_write_done;
  logic register_write_error;

  // command crossing
  logic command_start;
  logic command_done;
  logic command_error;
  logic link_settled;
  logic core_ready;
  logic command_request;
  logic core_armed;
  logic core_accepted;
  logic core_refused;
  logic command_control;
  logic command_status_clear;
  logic command_legendre;
  logic command_partition;
  logic [31:0] command_data;
  logic [1:0] command_partition_index;
  logic [2:0] command_register;
  logic [9:0] command_leg_address;
  logic [3:0] command_passes;
  logic [3:0] command_block;
  logic [4:0] command_shift;
  logic [8:0] command_j0;
  logic [3:0] command_r;

  // decoder to scheduler
  logic capture_command;
  logic dwell_command;
  logic [2:0] dwell_passes;
  logic [2:0] dwell_block;
  logic [4:0] dwell_shift;
  logic [8:0] dwell_j0;
  logic [3:0] dwell_r;
  logic dwell_queue_full;
  logic lockstep_clear;
  logic saturated_clear;
  logic config_error;
  logic command_refused;

  // configuration bus and Legendre writes
  logic [3:0] cfg_write;
  logic [2:0] cfg_addr;
  logic [31:0] cfg_data;
  logic leg_write;
  logic [9:0] leg_write_address;
  logic [15:0] leg_write_data;

  // sample path
  logic capture_start;
  logic snapshot_valid;
  logic capture_busy;
  logic [31:0] snapshot_end;
  logic [31:0] l1c_smp_data;
  logic l1c_smp_valid;
  logic [31:0] l5_smp_data;
  logic l5_smp_valid;
  logic [1:0] leg_req;
  logic [13:0] leg_start0;
  logic [13:0] leg_start1;
  logic [13:0] leg_offset0;
  logic [13:0] leg_offset1;
  logic [1:0] leg_valid;
  logic [1:0] leg_bits0;
  logic [1:0] leg_bits1;

  // passes
  logic pass_start;
  logic pass_dwell_first;
  logic pass_block_first;
  logic [2:0] pass_index;
  logic [3:0] pass_done;

  // readout and results
  logic readout_start;
  logic [8:0] readout_j0;
  logic [3:0] readout_r;
  logic [4:0] readout_shift;
  logic readout_first_block;
  logic readout_last_block;
  logic [7:0] readout_dwell_sequence;
  logic [2:0] readout_block_index;
  logic readout_busy;
  logic readout_done;
  logic plane_drained;
  logic nrg_req;
  logic [8:0] nrg_req_lag_l1c;
  logic [8:0] nrg_req_lag_l5;
  logic [4:0] nrg_req_shift;
  logic [3:0] nrg_valid;
  logic [31:0] nrg_data0;
  logic [31:0] nrg_data1;
  logic [31:0] nrg_data2;
  logic [31:0] nrg_data3;
  logic [31:0] peak_value;
  logic [8:0] peak_lag;
  logic [7:0] peak_dwell;
  logic [31:0] second_value;
  logic [8:0] second_lag;
  logic saturated;

  // status
  logic dwell_busy;
  logic readout_active;
  logic capture_pending;
  logic lockstep_error;
  logic [31:0] hold_cycles;
  logic [31:0] dwell_count;
  logic [11:0] status;

  // pins without a function in the RTL
  logic [5:0] axi_prot_unused;
  logic [3:0] scan_in_top_unused;
  logic [28:0] l5_i_leg_unused;
  logic [28:0] l5_q_leg_unused;

  assign axi_prot_unused = {axi_awprot, axi_arprot};

  // top chains are stitched at scan insertion
  assign scan_in_top_unused = scan_in[3:0];
  assign scan_out[3:0] = 4'd0;

  // test clock selection
  acq_clock_mux u_axi_clock_mux (
    .clk_func(clk_axi),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(axi_clock)
  );

  acq_clock_mux u_fe_clock_mux (
    .clk_func(clk_fe),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(fe_clock)
  );

  // reset synchronisers; the sample path synchronises rst_fe_n itself
  acq_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  acq_reset_sync u_axi_reset_sync (
    .clk(axi_clock),
    .rst_n(rst_axi_n),
    .test_mode(test_mode),
    .rst_sync_n(axi_rst_n)
  );

  // The core reset on the AXI clock, low from the moment rst_core_n falls, so that the register file refuses
  // core-side accesses from a core reset's first edge rather than when the core's armed level gets through
  acq_reset_sync u_core_axi_reset_sync (
    .clk(axi_clock),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_running)
  );

  // AXI4-Lite slave and register file
  acq_axi_slave u_axi_slave (
    .clk(axi_clock),
    .rst_n(axi_rst_n),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .settled(link_settled),
    .address(register_address),
    .write_data(register_write_data),
    .write_strobe(register_write_strobe),
    .read_request(register_read_request),
    .read_data(register_read_data),
    .read_error(register_read_error),
    .write_request(register_write_request),
    .write_done(register_write_done),
    .write_error(register_write_error)
  );

  assign status = {
    command_refused,
    config_error,
    saturated,
    lockstep_error,
    3'd0,
    dwell_queue_full,
    readout_active,
    dwell_busy,
    capture_busy || capture_pending,
    snapshot_valid
  };

  acq_register_file u_register_file (
    .clk(axi_clock),
    .rst_n(axi_rst_n),
    .address(register_address),
    .write_data(register_write_data),
    .write_strobe(register_write_strobe),
    .read_request(register_read_request),
    .read_data(register_read_data),
    .read_error(register_read_error),
    .write_request(register_write_request),
    .write_done(register_write_done),
    .write_error(register_write_error),
    .command_start(command_start),
    .command_done(command_done),
    .command_error(command_error),
    .core_ready(core_ready),
    .core_running(core_running),
    .command_control(command_control),
    .command_status_clear(command_status_clear),
    .command_legendre(command_legendre),
    .command_partition(command_partition),
    .command_data(command_data),
    .command_partition_index(command_partition_index),
    .command_register(command_register),
    .command_leg_address(command_leg_address),
    .command_passes(command_passes),
    .command_block(command_block),
    .command_shift(command_shift),
    .command_j0(command_j0),
    .command_r(command_r),
    .status(status),
    .hold_cycles(hold_cycles),
    .snapshot_end(snapshot_end),
    .peak_value(peak_value),
    .peak_lag(peak_lag),
    .peak_dwell(peak_dwell),
    .second_value(second_value),
    .second_lag(second_lag),
    .dwell_count(dwell_count)
  );

  // command crossing, AXI side then core side
  acq_command_request u_command_request (
    .clk(axi_clock),
    .rst_n(axi_rst_n),
    .start(command_start),
    .done(command_done),
    .error(command_error),
    .settled(link_settled),
    .core_ready(core_ready),
    .request(command_request),
    .core_armed(core_armed),
    .core_accepted(core_accepted),
    .core_refused(core_refused)
  );

  acq_command_decoder u_command_decoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .request(command_request),
    .command_control(command_control),
    .command_status_clear(command_status_clear),
    .command_legendre(command_legendre),
    .command_partition(command_partition),
    .command_data(command_data),
    .command_partition_index(command_partition_index),
    .command_register(command_register),
    .command_leg_address(command_leg_address),
    .command_passes(command_passes),
    .command_block(command_block),
    .command_shift(command_shift),
    .command_j0(command_j0),
    .command_r(command_r),
    .armed(core_armed),
    .accepted(core_accepted),
    .refused(core_refused),
    .dwell_queue_full(dwell_queue_full),
    .capture_command(capture_command),
    .dwell_command(dwell_command),
    .dwell_passes(dwell_passes),
    .dwell_block(dwell_block),
    .dwell_shift(dwell_shift),
    .dwell_j0(dwell_j0),
    .dwell_r(dwell_r),
    .lockstep_clear(lockstep_clear),
    .saturated_clear(saturated_clear),
    .config_error(config_error),
    .command_refused(command_refused),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .leg_write(leg_write),
    .leg_write_address(leg_write_address),
    .leg_write_data(leg_write_data)
  );

  // dwells, passes and readouts
  acq_scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .capture_command(capture_command),
    .dwell_command(dwell_command),
    .dwell_passes(dwell_passes),
    .dwell_block(dwell_block),
    .dwell_shift(dwell_shift),
    .dwell_j0(dwell_j0),
    .dwell_r(dwell_r),
    .lockstep_clear(lockstep_clear),
    .dwell_queue_full(dwell_queue_full),
    .capture_start(capture_start),
    .snapshot_valid(snapshot_valid),
    .capture_busy(capture_busy),
    .pass_start(pass_start),
    .pass_dwell_first(pass_dwell_first),
    .pass_block_first(pass_block_first),
    .pass_index(pass_index),
    .pass_done(pass_done),
    .readout_start(readout_start),
    .readout_j0(readout_j0),
    .readout_r(readout_r),
    .readout_shift(readout_shift),
    .readout_first_block(readout_first_block),
    .readout_last_block(readout_last_block),
    .readout_dwell_sequence(readout_dwell_sequence),
    .readout_block_index(readout_block_index),
    .readout_busy(readout_busy),
    .readout_done(readout_done),
    .plane_drained(plane_drained),
    .dwell_busy(dwell_busy),
    .readout_active(readout_active),
    .capture_pending(capture_pending),
    .lockstep_error(lockstep_error),
    .hold_cycles(hold_cycles),
    .dwell_count(dwell_count)
  );

  // front end, capture rings and Legendre server
  acq_sample_path u_sample_path (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rst_core_raw_n(rst_core_n),
    .clk_fe(fe_clock),
    .rst_fe_n(rst_fe_n),
    .fe_l1c_i(fe_l1c_i),
    .fe_l1c_q(fe_l1c_q),
    .fe_l5_i(fe_l5_i),
    .fe_l5_q(fe_l5_q),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_start(capture_start),
    .snapshot_valid(snapshot_valid),
    .capture_busy(capture_busy),
    .snapshot_end(snapshot_end),
    .pass_start(pass_start),
    .pass_index(pass_index),
    .l1c_smp_data(l1c_smp_data),
    .l1c_smp_valid(l1c_smp_valid),
    .l5_smp_data(l5_smp_data),
    .l5_smp_valid(l5_smp_valid),
    .leg_req(leg_req),
    .leg_start0(leg_start0),
    .leg_start1(leg_start1),
    .leg_offset0(leg_offset0),
    .leg_offset1(leg_offset1),
    .leg_valid(leg_valid),
    .leg_bits0(leg_bits0),
    .leg_bits1(leg_bits1),
    .leg_write(leg_write),
    .leg_write_address(leg_write_address),
    .leg_write_data(leg_write_data)
  );

  // combiner, surface, peaks and report stream
  acq_results u_results (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .readout_start(readout_start),
    .j0(readout_j0),
    .r(readout_r),
    .shift(readout_shift),
    .first_block(readout_first_block),
    .last_block(readout_last_block),
    .dwell_sequence(readout_dwell_sequence),
    .block_index(readout_block_index),
    .readout_busy(readout_busy),
    .readout_done(readout_done),
    .plane_drained(plane_drained),
    .nrg_req(nrg_req),
    .nrg_req_lag_l1c(nrg_req_lag_l1c),
    .nrg_req_lag_l5(nrg_req_lag_l5),
    .nrg_req_shift(nrg_req_shift),
    .nrg_valid(nrg_valid),
    .nrg_data0(nrg_data0),
    .nrg_data1(nrg_data1),
    .nrg_data2(nrg_data2),
    .nrg_data3(nrg_data3),
    .peak_value(peak_value),
    .peak_lag(peak_lag),
    .peak_dwell(peak_dwell),
    .second_value(second_value),
    .second_lag(second_lag),
    .saturated(saturated),
    .saturated_clear(saturated_clear),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready)
  );

  // Partitions take the raw core reset and synchronise it themselves. Their release can differ from ours by a
  // cycle, which the command decoder's wait after reset covers.
  acq_channel u_chan_l1c_data (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .smp_data(l1c_smp_data),
    .smp_valid(l1c_smp_valid),
    .leg_req(leg_req[0]),
    .leg_start(leg_start0),
    .leg_offset(leg_offset0),
    .leg_valid(leg_valid[0]),
    .leg_bits(leg_bits0),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .pass_start(pass_start),
    .pass_dwell_first(pass_dwell_first),
    .pass_block_first(pass_block_first),
    .pass_done(pass_done[0]),
    .nrg_req(nrg_req),
    .nrg_req_lag(nrg_req_lag_l1c),
    .nrg_req_shift(nrg_req_shift),
    .nrg_valid(nrg_valid[0]),
    .nrg_data(nrg_data0)
  );

  acq_channel u_chan_l1c_pilot (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .smp_data(l1c_smp_data),
    .smp_valid(l1c_smp_valid),
    .leg_req(leg_req[1]),
    .leg_start(leg_start1),
    .leg_offset(leg_offset1),
    .leg_valid(leg_valid[1]),
    .leg_bits(leg_bits1),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .pass_start(pass_start),
    .pass_dwell_first(pass_dwell_first),
    .pass_block_first(pass_block_first),
    .pass_done(pass_done[1]),
    .nrg_req(nrg_req),
    .nrg_req_lag(nrg_req_lag_l1c),
    .nrg_req_shift(nrg_req_shift),
    .nrg_valid(nrg_valid[1]),
    .nrg_data(nrg_data1)
  );

  // L5 partitions never request Legendre bits
  acq_channel u_chan_l5_i (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .smp_data(l5_smp_data),
    .smp_valid(l5_smp_valid),
    .leg_req(l5_i_leg_unused[28]),
    .leg_start(l5_i_leg_unused[13:0]),
    .leg_offset(l5_i_leg_unused[27:14]),
    .leg_valid(1'b0),
    .leg_bits(2'd0),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .pass_start(pass_start),
    .pass_dwell_first(pass_dwell_first),
    .pass_block_first(pass_block_first),
    .pass_done(pass_done[2]),
    .nrg_req(nrg_req),
    .nrg_req_lag(nrg_req_lag_l5),
    .nrg_req_shift(nrg_req_shift),
    .nrg_valid(nrg_valid[2]),
    .nrg_data(nrg_data2)
  );

  acq_channel u_chan_l5_q (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .smp_data(l5_smp_data),
    .smp_valid(l5_smp_valid),
    .leg_req(l5_q_leg_unused[28]),
    .leg_start(l5_q_leg_unused[13:0]),
    .leg_offset(l5_q_leg_unused[27:14]),
    .leg_valid(1'b0),
    .leg_bits(2'd0),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .pass_start(pass_start),
    .pass_dwell_first(pass_dwell_first),
    .pass_block_first(pass_block_first),
    .pass_done(pass_done[3]),
    .nrg_req(nrg_req),
    .nrg_req_lag(nrg_req_lag_l5),
    .nrg_req_shift(nrg_req_shift),
    .nrg_valid(nrg_valid[3]),
    .nrg_data(nrg_data3)
  );

endmodule
