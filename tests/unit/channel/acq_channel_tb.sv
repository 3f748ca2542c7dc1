// Unit testbench of acq_channel: replica, wipe-off, coherent sums, energy and configuration
`timescale 1ns / 1ps

module acq_channel_tb;

  localparam real PERIOD_NS = 9.775;
  localparam int SMP_START = acq_pkg::SMP_START;
  localparam int LEG_LATENCY = acq_pkg::LEG_LATENCY;
  localparam int NRG_START = acq_pkg::NRG_START;
  localparam int NRG_LATENCY = acq_pkg::NRG_LATENCY;
  localparam int SMP_WORD_CYCLES = acq_pkg::SMP_WORD_CYCLES;
  // two multipliers stretch the pass by 14,848 cycles
  localparam int PASS_LIMIT = 16560 + (acq_pkg::BUTTERFLY_CYCLES - 1) * 14848;
  localparam int WATCHDOG = 20000 * acq_pkg::BUTTERFLY_CYCLES;
  localparam int LEG_LENGTH = 10223;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [31:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic leg_req;
  logic [13:0] leg_start;
  logic [13:0] leg_offset;
  logic leg_valid = 1'b0;
  logic [1:0] leg_bits = '0;
  logic cfg_write = 1'b0;
  logic [2:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic pass_start = 1'b0;
  logic pass_dwell_first = 1'b0;
  logic pass_block_first = 1'b0;
  logic pass_done;
  logic nrg_req = 1'b0;
  logic [8:0] nrg_req_lag = '0;
  logic [4:0] nrg_req_shift = '0;
  logic nrg_valid;
  logic [31:0] nrg_data;

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  acq_channel dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .leg_req(leg_req),
    .leg_start(leg_start),
    .leg_offset(leg_offset),
    .leg_valid(leg_valid),
    .leg_bits(leg_bits),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .pass_start(pass_start),
    .pass_dwell_first(pass_dwell_first),
    .pass_block_first(pass_block_first),
    .pass_done(pass_done),
    .nrg_req(nrg_req),
    .nrg_req_lag(nrg_req_lag),
    .nrg_req_shift(nrg_req_shift),
    .nrg_valid(nrg_valid),
    .nrg_data(nrg_data)
  );

  // golden vectors
  logic [7:0] samples [8192];
  logic [31:0] dwell_table [128];
  logic [511:0] replica_golden [64];
  logic [31:0] request_golden [64];
  logic [63:0] signal_golden [32768];
  bit legendre [LEG_LENGTH];

  // coherent sums of the bench's own model
  int sum_a_i [512];
  int sum_a_q [512];
  int sum_b_i [512];
  int sum_b_q [512];

  int errors = 0;
  int cycle = 0;
  int pass_cycle = -1;
  int dwell = 0;
  int pass_number = 0;
  int golden_pass = 0;
  logic [31:0] mode;
  logic [2:0] boundary;
  int block_pass = 0;

  int leg_request_cycle = -1;
  int leg_pairs_sent = 0;
  int leg_t0 = 0;
  int leg_w = 0;
  int leg_requests = 0;

  int start_cycle = -1;
  int sram_reads = 0;
  int sram_writes = 0;
  int replica_count = 0;
  int replica_first = -1;
  logic [511:0] replica_bits;
  int signal_count = 0;
  int signal_first = -1;
  int lag_count = 0;
  int lag_largest = 0;
  int lag_first = -1;
  int lag_last = -1;
  int done_cycle = -1;

  int reference_replica_first = -1;
  int reference_signal_first = -1;
  int reference_done = -1;

  bit readout_pending = 1'b0;
  bit readout_active = 1'b0;
  int readout_base = 0;
  int readout_number = 0;
  int energies_checked = 0;
  int energies_clipped = 0;
  int energies_nonzero = 0;
  logic [32:0] expected_energy [int];

  int config_base = -1;
  int config_dwell = 0;

  int readout_reads = 0;

  function automatic string hex_path(input string name);
    string directory;
    if (!$value$plusargs("data=%s", directory)) begin
      directory = "tests/unit/channel/data";
    end
    return {directory, "/", name};
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d dwell %0d pass %0d: %s", cycle, dwell, pass_number, message);
    end
  endfunction

  function automatic int dwell_field(input int d, input int k);
    return int'(dwell_table[1 + 11 * d + k]);
  endfunction

  function automatic int dwell_count();
    return int'(dwell_table[0]);
  endfunction

  // energy of the model's sums, literally as the specification gives it
  function automatic longint clip16(input longint value, input int shift);
    longint shifted;
    shifted = value >>> shift;
    if (shifted > 32767) begin
      energies_clipped++;
      return 32767;
    end
    if (shifted < -32768) begin
      energies_clipped++;
      return -32768;
    end
    return shifted;
  endfunction

  function automatic longint model_energy(input int lag, input int shift);
    longint plus_i;
    longint plus_q;
    longint minus_i;
    longint minus_q;
    longint energy_plus;
    longint energy_minus;
    plus_i = clip16(longint'(sum_a_i[lag]) + longint'(sum_b_i[lag]), shift);
    plus_q = clip16(longint'(sum_a_q[lag]) + longint'(sum_b_q[lag]), shift);
    minus_i = clip16(longint'(sum_a_i[lag]) - longint'(sum_b_i[lag]), shift);
    minus_q = clip16(longint'(sum_a_q[lag]) - longint'(sum_b_q[lag]), shift);
    energy_plus = plus_i * plus_i + plus_q * plus_q;
    energy_minus = minus_i * minus_i + minus_q * minus_q;
    return (energy_plus > energy_minus) ? energy_plus : energy_minus;
  endfunction

  function automatic int readout_shift(input int lag);
    if (lag % 61 == 5) begin
      return 31;
    end
    if (lag % 53 == 7) begin
      return 17;
    end
    return (lag + 3 * readout_number) % 8;
  endfunction

  function automatic logic [31:0] full_scale_lag(input int lag);
    case (lag % 16)
      0: return 32'h7FFF_7FFF;
      1: return 32'h8000_8000;
      2: return 32'h7FFF_8000;
      3: return (pass_number % 2 == 0) ? 32'h8001_7FFF : 32'h7FFF_8001;
      default: return $urandom();
    endcase
  endfunction

  // one lag from the engine into the model
  function automatic void model_lag(input int lag, input logic [31:0] value);
    int value_i;
    int value_q;
    bit own_b;
    value_i = int'($signed(value[15:0]));
    value_q = int'($signed(value[31:16]));
    own_b = (block_pass >= int'(boundary));
    if (block_pass == 0) begin
      if (own_b) begin
        sum_b_i[lag] = value_i;
        sum_b_q[lag] = value_q;
        sum_a_i[lag] = 0;
        sum_a_q[lag] = 0;
      end else begin
        sum_a_i[lag] = value_i;
        sum_a_q[lag] = value_q;
        sum_b_i[lag] = 0;
        sum_b_q[lag] = 0;
      end
    end else if (block_pass == int'(boundary)) begin
      sum_b_i[lag] = value_i;
      sum_b_q[lag] = value_q;
    end else if (own_b) begin
      sum_b_i[lag] += value_i;
      sum_b_q[lag] += value_q;
    end else begin
      sum_a_i[lag] += value_i;
      sum_a_q[lag] += value_q;
    end
  endfunction

  // outputs of the current cycle, seen at the falling edge
  task automatic check_outputs();
    if (scan_out !== 4'd0) begin
      fail("scan_out not 0");
    end

    // Legendre request
    if (leg_req !== 1'b0) begin
      leg_requests++;
      if (mode >= 2) begin
        fail("leg_req in an L5 mode");
      end
      if (pass_cycle != 2) begin
        fail($sformatf("leg_req in pass cycle %0d", pass_cycle));
      end
      if ({2'b00, leg_offset, 2'b00, leg_start} !== request_golden[golden_pass]) begin
        fail($sformatf("leg_start %0d leg_offset %0d, expected %0d %0d", leg_start, leg_offset,
                       request_golden[golden_pass][13:0], request_golden[golden_pass][29:16]));
      end
      leg_request_cycle = cycle;
      leg_pairs_sent = 0;
      leg_t0 = int'(leg_start);
      leg_w = int'(leg_offset);
    end

    // replica stream at the engine's inputs
    if (dut.u_fft.rep_valid === 1'b1) begin
      if (replica_count == 0) begin
        replica_first = pass_cycle;
      end else if (pass_cycle != replica_first + replica_count) begin
        fail("replica stream not contiguous");
      end
      if (replica_count < 512) begin
        replica_bits[replica_count] = dut.u_fft.rep_negative;
      end
      replica_count++;
      if (replica_count == 512 && replica_bits !== replica_golden[golden_pass]) begin
        for (int n = 0; n < 512; n++) begin
          if (replica_bits[n] !== replica_golden[golden_pass][n]) begin
            fail($sformatf("replica sample %0d negative %0d, expected %0d", n, replica_bits[n], replica_golden[golden_pass][n]));
            break;
          end
        end
      end
    end
    if (dut.u_fft.start === 1'b1) begin
      if (start_cycle >= 0) begin
        fail("second engine start in a pass");
      end
      start_cycle = pass_cycle;
    end

    // wiped pairs at the engine's inputs
    if (dut.u_fft.sig_valid === 1'b1) begin
      if (signal_count == 0) begin
        signal_first = pass_cycle;
      end
      if (signal_count < 512 && {dut.u_fft.sig_high, dut.u_fft.sig_low} !== signal_golden[512 * golden_pass + signal_count]) begin
        fail($sformatf("pair %0d high %08x low %08x, expected %016x", signal_count, dut.u_fft.sig_high,
                       dut.u_fft.sig_low, signal_golden[512 * golden_pass + signal_count]));
      end
      signal_count++;
    end

    // lags into the model, full scale in a dwell marked for it because the transform's own
    // scaling keeps its lags far below the energy unit's 16-bit clip
    if (dut.lag_valid === 1'b1) begin
      if (int'(dut.lag_index) != lag_count) begin
        fail("lag out of order");
      end
      if (lag_count == 0) begin
        lag_first = pass_cycle;
      end
      lag_last = pass_cycle;
      if (dwell_field(dwell, 9) >= 256) begin
        force dut.lag_value = full_scale_lag(int'(dut.lag_index));
      end else begin
        release dut.lag_value;
        for (int part = 0; part < 2; part++) begin
          if ($signed(dut.lag_value[16 * part +: 16]) > lag_largest) begin
            lag_largest = $signed(dut.lag_value[16 * part +: 16]);
          end
          if (-$signed(dut.lag_value[16 * part +: 16]) > lag_largest) begin
            lag_largest = -$signed(dut.lag_value[16 * part +: 16]);
          end
        end
      end
      model_lag(int'(dut.lag_index), dut.lag_value);
      lag_count++;
    end

    // energy port
    if (expected_energy.exists(cycle)) begin
      energies_checked++;
      if (nrg_valid !== 1'b1) begin
        fail("nrg_valid missing 10 cycles after the request");
      end else if ({1'b0, nrg_data} !== expected_energy[cycle]) begin
        fail($sformatf("nrg_data %0d, expected %0d", nrg_data, expected_energy[cycle]));
      end
      if (expected_energy[cycle] != 0) begin
        energies_nonzero++;
      end
      expected_energy.delete(cycle);
    end else if (nrg_valid !== 1'b0) begin
      fail("nrg_valid without a request 10 cycles earlier");
    end

    // accumulator port activity
    if (dut.u_accumulator.u_sram.enable === 1'b1) begin
      if (dut.u_accumulator.u_sram.write === 1'b1) begin
        sram_writes++;
      end else begin
        sram_reads++;
      end
    end

    // end of pass
    if (pass_done !== 1'b0) begin
      if (pass_cycle < 0 || done_cycle >= 0) begin
        fail("unexpected pass_done");
      end
      done_cycle = pass_cycle;
    end
  endtask

  // inputs of the current cycle, driven at the falling edge
  task automatic drive_inputs();
    int word;
    int sample_index;
    int pair;
    int lag;

    pass_start = (pass_cycle == 0);

    // sample bus, garbage between words
    smp_valid = 1'b0;
    smp_data = $urandom();
    if (pass_cycle >= SMP_START && (pass_cycle - SMP_START) % SMP_WORD_CYCLES == 0
        && (pass_cycle - SMP_START) / SMP_WORD_CYCLES < 256) begin
      word = (pass_cycle - SMP_START) / SMP_WORD_CYCLES;
      sample_index = 4096 * (dwell_field(dwell, 9) % 256) + 512 * pass_number + 2 * word;
      smp_valid = 1'b1;
      smp_data = {samples[sample_index + 513], samples[sample_index + 1], samples[sample_index + 512], samples[sample_index]};
    end

    // Legendre server
    leg_valid = 1'b0;
    leg_bits = 2'($urandom());
    if (leg_request_cycle >= 0 && cycle >= leg_request_cycle + LEG_LATENCY && leg_pairs_sent < 256
        && (cycle - leg_request_cycle - LEG_LATENCY) % 2 == 0) begin
      pair = leg_pairs_sent;
      leg_valid = 1'b1;
      leg_bits[0] = legendre[(leg_t0 + pair) % LEG_LENGTH];
      leg_bits[1] = legendre[(leg_t0 + pair + leg_w) % LEG_LENGTH];
      leg_pairs_sent++;
    end

    // energy requests, one every second cycle from NRG_START
    nrg_req = 1'b0;
    nrg_req_lag = 9'($urandom());
    nrg_req_shift = 5'($urandom());
    if (readout_active && cycle >= readout_base + NRG_START && (cycle - readout_base - NRG_START) % 2 == 0) begin
      lag = (cycle - readout_base - NRG_START) / 2;
      if (lag < 512) begin
        nrg_req = 1'b1;
        nrg_req_lag = 9'(lag);
        nrg_req_shift = 5'(readout_shift(lag));
        expected_energy[cycle + NRG_LATENCY] = 33'(model_energy(lag, readout_shift(lag)));
      end else begin
        readout_active = 1'b0;
        readout_number++;
      end
    end

    // configuration writes for the next dwell, then one to the reserved address
    cfg_write = 1'b0;
    cfg_addr = 3'($urandom());
    cfg_data = $urandom();
    if (config_base >= 0 && cycle >= config_base && cycle < config_base + 8) begin
      cfg_write = 1'b1;
      cfg_addr = 3'(cycle - config_base);
      cfg_data = (cycle - config_base < 7) ? dwell_table[1 + 11 * config_dwell + (cycle - config_base)] : 32'hFFFF_FFFF;
    end
  endtask

  // NCO step and the pass's start phases, once the step multiply is done
  task automatic check_phases();
    logic [31:0] step;
    step = dwell_table[1 + 11 * dwell + 10];
    if (dut.u_nco.step !== step) begin
      fail($sformatf("NCO step %08x, expected %08x", dut.u_nco.step, step));
    end
    if (dut.u_nco.phase_low !== 32'(512 * pass_number) * step || dut.u_nco.phase_high !== 32'(512 * (pass_number + 1)) * step) begin
      fail($sformatf("NCO phases %08x %08x at the start of pass %0d", dut.u_nco.phase_low, dut.u_nco.phase_high, pass_number));
    end
  endtask

  task automatic step_cycle();
    @(negedge clk_core);
    check_outputs();
    if (pass_cycle == 41) begin
      check_phases();
    end
    drive_inputs();
    @(posedge clk_core);
    cycle++;
    if (pass_cycle >= 0) begin
      pass_cycle++;
    end
  endtask

  task automatic write_config(input int d);
    config_dwell = d;
    config_base = cycle + 1;
    repeat (10) step_cycle();
    config_base = -1;
  endtask

  // accumulator SRAM against the model, both words of every lag
  task automatic check_sums();
    logic [63:0] word_a;
    logic [63:0] word_b;
    int wrong;
    wrong = 0;
    for (int lag = 0; lag < 512; lag++) begin
      word_a = dut.u_accumulator.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2 * lag];
      word_b = dut.u_accumulator.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2 * lag + 1];
      if (word_a !== {sum_a_q[lag], sum_a_i[lag]} || word_b !== {sum_b_q[lag], sum_b_i[lag]}) begin
        if (wrong == 0) begin
          fail($sformatf("lag %0d sums %016x %016x, expected %08x%08x %08x%08x", lag, word_a, word_b,
                         sum_a_q[lag], sum_a_i[lag], sum_b_q[lag], sum_b_i[lag]));
        end
        wrong++;
      end
    end
  endtask

  // code-matched samples at zero Doppler must peak at lag 0
  task automatic check_matched_peak();
    longint best;
    longint energy;
    int best_lag;
    int saved_clipped;
    best = -1;
    best_lag = -1;
    saved_clipped = energies_clipped;
    for (int lag = 0; lag < 512; lag++) begin
      energy = model_energy(lag, 0);
      if (energy > best) begin
        best = energy;
        best_lag = lag;
      end
    end
    energies_clipped = saved_clipped;
    $display("code-matched dwell: energy peak %0d at lag %0d", best, best_lag);
    if (best_lag != 0) begin
      fail("code-matched dwell does not peak at lag 0");
    end
  endtask

  task automatic run_pass(input int d, input int p);
    int expected_reads;
    int expected_writes;
    int block;
    block = dwell_field(d, 8);
    dwell = d;
    pass_number = p;
    mode = dwell_table[1 + 11 * d];
    if (p == 0) begin
      boundary = 3'(dwell_field(d, 3));
    end
    block_pass = (p % block == 0) ? 0 : block_pass + 1;
    pass_dwell_first = (p == 0);
    pass_block_first = (p % block == 0);
    leg_request_cycle = -1;
    replica_count = 0;
    replica_first = -1;
    signal_count = 0;
    signal_first = -1;
    lag_count = 0;
    done_cycle = -1;
    leg_requests = 0;
    start_cycle = -1;
    sram_reads = 0;
    sram_writes = 0;
    readout_reads = 0;
    if (readout_pending) begin
      readout_reads = 1024;
      readout_pending = 1'b0;
      readout_active = 1'b1;
      readout_base = cycle + 1;
    end
    pass_cycle = 0;
    while (done_cycle < 0 || pass_cycle < done_cycle + 2) begin
      if (p == 0 && pass_cycle == 1000 && d + 1 < dwell_count()) begin
        config_dwell = d + 1;
        config_base = cycle + 1;
      end
      if (pass_cycle > WATCHDOG) begin
        fail("no pass_done");
        break;
      end
      step_cycle();
    end
    config_base = -1;
    pass_dwell_first = 1'b0;
    pass_block_first = 1'b0;

    // per-pass checks
    if (replica_count != 512) begin
      fail($sformatf("%0d replica samples", replica_count));
    end
    if (signal_count != 512) begin
      fail($sformatf("%0d signal pairs", signal_count));
    end
    if (lag_count != 512) begin
      fail($sformatf("%0d lags", lag_count));
    end
    if (replica_first != start_cycle + 1) begin
      fail($sformatf("engine start in cycle %0d, replica from %0d", start_cycle, replica_first));
    end
    check_sums();
    expected_reads = readout_reads + ((block_pass == 0 || block_pass == int'(boundary)) ? 0 : 512);
    expected_writes = (block_pass == 0) ? 1024 : 512;
    if (sram_reads != expected_reads || sram_writes != expected_writes) begin
      fail($sformatf("accumulator SRAM %0d reads %0d writes, expected %0d and %0d", sram_reads, sram_writes,
                     expected_reads, expected_writes));
    end
    if (leg_requests != ((mode < 2) ? 1 : 0)) begin
      fail($sformatf("%0d Legendre requests", leg_requests));
    end
    if (reference_done < 0) begin
      reference_replica_first = replica_first;
      reference_signal_first = signal_first;
      reference_done = done_cycle;
      $display("schedule: leg_req cycle 2, engine start %0d, replica from %0d, signal pairs from %0d, lags %0d to %0d, pass_done %0d",
               start_cycle, replica_first, signal_first, lag_first, lag_last, done_cycle);
    end else if (replica_first != reference_replica_first || signal_first != reference_signal_first || done_cycle != reference_done) begin
      fail($sformatf("schedule moved: replica %0d signal %0d pass_done %0d", replica_first, signal_first, done_cycle));
    end
    if (done_cycle > PASS_LIMIT) begin
      fail($sformatf("pass_done in cycle %0d, beyond %0d", done_cycle, PASS_LIMIT));
    end
    if (p % block == block - 1 || p == dwell_field(d, 7) - 1) begin
      readout_pending = 1'b1;
      if (dwell_field(d, 9) == 1) begin
        check_matched_peak();
      end
    end
    golden_pass++;
    pass_cycle = -1;
  endtask

  initial begin
    int passes;
    $readmemh(hex_path("samples.hex"), samples);
    $readmemh(hex_path("dwells.hex"), dwell_table);
    $readmemh(hex_path("replica.hex"), replica_golden);
    $readmemh(hex_path("request.hex"), request_golden);
    $readmemh(hex_path("signal.hex"), signal_golden);
    for (int x = 0; x < LEG_LENGTH; x++) begin
      legendre[x] = 1'b0;
    end
    for (int x = 1; x < LEG_LENGTH; x++) begin
      legendre[(x * x) % LEG_LENGTH] = 1'b1;
    end

    // reset, outputs known
    repeat (4) @(posedge clk_core);
    #1;
    if (leg_req !== 1'b0 || pass_done !== 1'b0 || nrg_valid !== 1'b0 || nrg_data !== 32'd0) begin
      fail("outputs not cleared in reset");
    end
    rst_core_n = 1'b1;
    repeat (4) step_cycle();

    write_config(0);
    for (int d = 0; d < dwell_count(); d++) begin
      passes = dwell_field(d, 7);
      for (int p = 0; p < passes; p++) begin
        run_pass(d, p);
      end
    end

    // readout window after the last dwell
    if (readout_pending) begin
      readout_pending = 1'b0;
      readout_active = 1'b1;
      readout_base = cycle + 1;
    end
    repeat (NRG_START + 1024 + 20) step_cycle();

    if (energies_checked != 512 * readout_number || readout_number == 0) begin
      fail($sformatf("%0d energies checked in %0d readouts", energies_checked, readout_number));
    end
    if (energies_clipped == 0) begin
      fail("no energy component reached the 16-bit clip");
    end
    $display("checked %0d passes, %0d energies (%0d nonzero, %0d clipped components), largest lag component %0d",
             golden_pass, energies_checked, energies_nonzero, energies_clipped, lag_largest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
