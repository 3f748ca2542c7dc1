{
  "top": "acq_engine",
  "files": [
    "build/fix/src/rtl/acq_pkg.sv",
    "build/fix/src/rtl/acq_reset_sync.sv",
    "build/fix/src/rtl/acq_clock_gate.sv",
    "build/fix/src/rtl/acq_sram_2p_512x32.sv",
    "build/fix/src/rtl/acq_sram_1p_1024x32.sv",
    "build/fix/src/rtl/acq_sram_1p_1024x64.sv",
    "build/fix/src/rtl/acq_bank_address.sv",
    "build/fix/src/rtl/acq_complex_multiplier.sv",
    "build/fix/src/rtl/acq_butterfly.sv",
    "build/fix/src/rtl/acq_twiddle_rom.sv",
    "build/fix/src/rtl/acq_twiddle.sv",
    "build/fix/src/rtl/acq_fft_sequencer.sv",
    "build/fix/src/rtl/acq_fft_engine.sv",
    "build/fix/src/rtl/acq_channel_config.sv",
    "build/fix/src/rtl/acq_pass_control.sv",
    "build/fix/src/rtl/acq_replica_generator.sv",
    "build/fix/src/rtl/acq_carrier_nco.sv",
    "build/fix/src/rtl/acq_coherent_accumulator.sv",
    "build/fix/src/rtl/acq_energy_unit.sv",
    "build/fix/src/rtl/acq_channel.sv",
    "build/fix/src/rtl/acq_bit_sync.sv",
    "build/fix/src/rtl/acq_clock_mux.sv",
    "build/fix/src/rtl/acq_sram_1p_1024x16.sv",
    "build/fix/src/rtl/acq_sram_2p_1024x32.sv",
    "build/fix/src/rtl/acq_sample_fifo.sv",
    "build/fix/src/rtl/acq_decimator.sv",
    "build/fix/src/rtl/acq_ring_writer.sv",
    "build/fix/src/rtl/acq_ring_reader.sv",
    "build/fix/src/rtl/acq_legendre_stream.sv",
    "build/fix/src/rtl/acq_legendre_server.sv",
    "build/fix/src/rtl/acq_sample_path.sv",
    "build/fix/src/rtl/acq_combiner.sv",
    "build/fix/src/rtl/acq_surface.sv",
    "build/fix/src/rtl/acq_peak_tracker.sv",
    "build/fix/src/rtl/acq_readout_request.sv",
    "build/fix/src/rtl/acq_plane_reader.sv",
    "build/fix/src/rtl/acq_report.sv",
    "build/fix/src/rtl/acq_results.sv",
    "build/fix/src/rtl/acq_scheduler.sv",
    "build/fix/src/rtl/acq_axi_slave.sv",
    "build/fix/src/rtl/acq_register_file.sv",
    "build/fix/src/rtl/acq_command_request.sv",
    "build/fix/src/rtl/acq_command_decoder.sv",
    "build/fix/src/rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "clk_axi",
      "period_ns": 19.55,
      "target_ns": 19.55
    },
    {
      "port": "clk_fe",
      "period_ns": 48.876,
      "target_ns": 48.876
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "build/fix/src/tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=workload",
      "+case=back_to_back +ready=2 +seed=4 +fe_period_ns=19.7",
      "+case=boc +axi_phase=1 +fe_resets=4 +fe_period_ns=48.85 +fe_phase_ns=17.2",
      "+case=boundary +axi_phase=1 +fe_period_ns=19.7",
      "+case=doppler +fe_period_ns=19.7",
      "+case=peaks +fe_reset_in_dwell=1 +axi_phase=1 +fe_period_ns=19.7",
      "+case=saturation +fe_resets=2 +seed=7 +fe_period_ns=19.7",
      "+case=snapshot_seven +ready=2 +seed=5 +axi_phase=1 +fe_period_ns=19.7",
      "+case=stall +fe_period_ns=19.7",
      "+test=resets +seed=1 +long=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=handshake_resets",
      "+test=resets,handshake_resets +seed=2 +axi_phase=1 +fe_period_ns=48.9 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/src/model/acq_model/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "acq_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
