// Unit testbench of acq_sample_path
`timescale 1ns / 1ps

module acq_sample_path_tb;

  localparam real CORE_PERIOD = 9.775;
  localparam int RAW_SAMPLES = 65520;
  localparam int L1C_SAMPLES = RAW_SAMPLES / 10;
  localparam int SNAPSHOT = 4096;
  localparam int SMP_START = acq_pkg::SMP_START;
  localparam int SMP_WORD_CYCLES = acq_pkg::SMP_WORD_CYCLES;
  localparam int LEG_LATENCY = 16;
  localparam int PRIME = 10223;
  localparam int WATCHDOG_CYCLES = 8_000_000;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic core_rst_n;
  logic [3:0] fe_l1c_i = 4'd0;
  logic [3:0] fe_l1c_q = 4'd0;
  logic [3:0] fe_l5_i = 4'd0;
  logic [3:0] fe_l5_q = 4'd0;
  logic capture_start = 1'b0;
  logic snapshot_valid;
  logic capture_busy;
  logic [31:0] snapshot_end;
  logic pass_start = 1'b0;
  logic [2:0] pass_index = 3'd0;
  logic [31:0] l1c_smp_data;
  logic l1c_smp_valid;
  logic [31:0] l5_smp_data;
  logic l5_smp_valid;
  logic [1:0] leg_req = 2'd0;
  logic [13:0] leg_start0 = 14'd0;
  logic [13:0] leg_start1 = 14'd0;
  logic [13:0] leg_offset0 = 14'd0;
  logic [13:0] leg_offset1 = 14'd0;
  logic [1:0] leg_valid;
  logic [1:0] leg_bits0;
  logic [1:0] leg_bits1;
  logic leg_write = 1'b0;
  logic [9:0] leg_write_address = 10'd0;
  logic [15:0] leg_write_data = 16'd0;

  acq_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  acq_sample_path dut (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rst_core_raw_n(rst_core_n),
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .fe_l1c_i(fe_l1c_i),
    .fe_l1c_q(fe_l1c_q),
    .fe_l5_i(fe_l5_i),
    .fe_l5_q(fe_l5_q),
    .test_mode(1'b0),
    .scan_en(1'b0),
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

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // The front-end period is close to five core periods but not a multiple, so the FIFO sees every phase
  // between the clocks. It is a plusarg, so that both sides of the nominal ratio can be run.
  real fe_period = 48.917;

  initial begin
    if ($value$plusargs("fe_period=%f", fe_period)) begin
      $display("clk_fe period %.3f ns", fe_period);
    end
    #3.1;
    forever #(fe_period / 2.0) clk_fe = ~clk_fe;
  end

  // golden data
  logic [15:0] fe_samples [RAW_SAMPLES];
  logic [7:0] l1c_golden [L1C_SAMPLES];
  string data_folder;

  // error count and cycle count
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Inputs change 1 ns after the core edge, so the edge that ends a cycle samples them without a race.
  task automatic next_cycle;
    @(posedge clk_core);
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // front-end driver
  // fe_edges counts clk_fe edges since the write side's reset was released. The pins carry raw sample
  // (edge - 3) at each edge, so the third edge after release must take raw sample 0.
  int fe_edges = 0;
  time last_fe_edge = 0;

  function automatic int raw_at_edge(input int edge_number);
    return ((edge_number - 3) % RAW_SAMPLES + RAW_SAMPLES) % RAW_SAMPLES;
  endfunction

  task automatic drive_fe(input int edge_number);
    logic [15:0] value;
    value = fe_samples[raw_at_edge(edge_number)];
    fe_l1c_i = value[3:0];
    fe_l1c_q = value[7:4];
    fe_l5_i = value[11:8];
    fe_l5_q = value[15:12];
  endtask

  always @(posedge clk_fe) begin
    last_fe_edge = $time;
    fe_edges = fe_edges + 1;
    #2;
    drive_fe(fe_edges + 1);
  end

  // release points keep at least 15 ns from any clk_fe edge
  task automatic wait_fe_quiet;
    @(posedge clk_fe);
    #15;
  endtask

  task automatic front_end_released;
    fe_edges = 0;
    drive_fe(1);
  endtask

  // snapshot model
  longint expected_end = 0;

  function automatic logic [7:0] l1c_snapshot(input int s);
    longint m;
    m = expected_end / 10 - SNAPSHOT + s;
    return l1c_golden[int'(m % L1C_SAMPLES)];
  endfunction

  function automatic logic [7:0] l5_snapshot(input int s);
    longint n;
    logic [15:0] value;
    n = expected_end - SNAPSHOT + s;
    value = fe_samples[int'(n % RAW_SAMPLES)];
    return value[15:8];
  endfunction

  function automatic logic [31:0] bus_word(input bit l5, input int p, input int w);
    int s;
    s = 512 * p + 2 * w;
    if (l5) begin
      return {l5_snapshot(s + 513), l5_snapshot(s + 1), l5_snapshot(s + 512), l5_snapshot(s)};
    end
    return {l1c_snapshot(s + 513), l1c_snapshot(s + 1), l1c_snapshot(s + 512), l1c_snapshot(s)};
  endfunction

  // sample bus monitor
  // Sampled at the falling edge, so each check sees one whole cycle; pass_start marks cycle 0.
  longint pass_cycle = -1;
  int monitored_pass = 0;
  int bus_words = 0;
  int wrong_words = 0;

  always @(negedge clk_core) begin
    int offset;
    bit expect_valid;
    if (pass_start) begin
      pass_cycle = 0;
      monitored_pass = pass_index;
    end else if (pass_cycle >= 0) begin
      pass_cycle = pass_cycle + 1;
    end
    offset = int'(pass_cycle) - SMP_START;
    expect_valid = (pass_cycle >= SMP_START) && (offset % SMP_WORD_CYCLES == 0) && (offset / SMP_WORD_CYCLES < 256);
    if (l1c_smp_valid !== expect_valid || l5_smp_valid !== expect_valid) begin
      fail($sformatf("bus valid l1c %b l5 %b, expected %b in pass cycle %0d", l1c_smp_valid, l5_smp_valid,
                     expect_valid, pass_cycle));
    end else if (expect_valid) begin
      if (l1c_smp_data !== bus_word(1'b0, monitored_pass, offset / SMP_WORD_CYCLES)
          || l5_smp_data !== bus_word(1'b1, monitored_pass, offset / SMP_WORD_CYCLES)) begin
        wrong_words++;
      end
      if (l1c_smp_data !== bus_word(1'b0, monitored_pass, offset / SMP_WORD_CYCLES)) begin
        fail($sformatf("L1C pass %0d word %0d is %h, expected %h", monitored_pass, offset / SMP_WORD_CYCLES, l1c_smp_data,
                       bus_word(1'b0, monitored_pass, offset / SMP_WORD_CYCLES)));
      end
      if (l5_smp_data !== bus_word(1'b1, monitored_pass, offset / SMP_WORD_CYCLES)) begin
        fail($sformatf("L5 pass %0d word %0d is %h, expected %h", monitored_pass, offset / SMP_WORD_CYCLES, l5_smp_data,
                       bus_word(1'b1, monitored_pass, offset / SMP_WORD_CYCLES)));
      end
      bus_words++;
    end
  end

  task automatic run_pass(input int p);
    next_cycle();
    pass_start = 1'b1;
    pass_index = 3'(p);
    next_cycle();
    pass_start = 1'b0;
    pass_index = 3'(7 - p);
    repeat (SMP_START + 256 * SMP_WORD_CYCLES + 8) @(posedge clk_core);
  endtask

  // Legendre store model
  bit legendre [PRIME];
  logic [15:0] store [1024];

  function automatic bit store_bit(input int t);
    logic [15:0] word;
    word = store[t / 16];
    return word[t % 16];
  endfunction

  task automatic store_write(input int address, input logic [15:0] value);
    next_cycle();
    leg_write = 1'b1;
    leg_write_address = 10'(address);
    leg_write_data = value;
    store[address] = value;
    next_cycle();
    leg_write = 1'b0;
    leg_write_address = 10'(~address);
    leg_write_data = ~value;
    repeat (10) @(posedge clk_core);
  endtask

  // Legendre stream monitor
  longint request_cycle [2] = '{-1, -1};
  int stream_start [2];
  int stream_offset [2];
  int pairs [2] = '{0, 0};
  longint core_cycle = 0;

  always @(negedge clk_core) begin
    core_cycle = core_cycle + 1;
    for (int s = 0; s < 2; s++) begin
      longint delay;
      int i;
      bit expect_valid;
      logic [1:0] bits;
      logic [1:0] expect_bits;
      if (leg_req[s]) begin
        request_cycle[s] = core_cycle;
        stream_start[s] = (s == 0) ? int'(leg_start0) : int'(leg_start1);
        stream_offset[s] = (s == 0) ? int'(leg_offset0) : int'(leg_offset1);
      end
      delay = core_cycle - request_cycle[s];
      i = int'(delay - LEG_LATENCY) / 2;
      expect_valid = (request_cycle[s] >= 0) && (delay >= LEG_LATENCY) && (delay % 2 == 0) && (i < 256);
      bits = (s == 0) ? leg_bits0 : leg_bits1;
      if (leg_valid[s] !== expect_valid) begin
        fail($sformatf("stream %0d leg_valid %b, expected %b, %0d cycles after leg_req", s, leg_valid[s],
                       expect_valid, delay));
      end else if (expect_valid) begin
        expect_bits[0] = store_bit((stream_start[s] + i) % PRIME);
        expect_bits[1] = store_bit((stream_start[s] + i + stream_offset[s]) % PRIME);
        if (bits !== expect_bits) begin
          fail($sformatf("stream %0d pair %0d (t0 %0d, w %0d) is %b, expected %b", s, i, stream_start[s],
                         stream_offset[s], bits, expect_bits));
        end
        pairs[s]++;
      end
    end
  end

  task automatic request_stream(input int s, input int t0, input int w);
    next_cycle();
    leg_req[s] = 1'b1;
    if (s == 0) begin
      leg_start0 = 14'(t0);
      leg_offset0 = 14'(w);
    end else begin
      leg_start1 = 14'(t0);
      leg_offset1 = 14'(w);
    end
    next_cycle();
    leg_req[s] = 1'b0;
  endtask

  task automatic request_both(input int t0, input int w0, input int t1, input int w1);
    next_cycle();
    leg_req = 2'b11;
    leg_start0 = 14'(t0);
    leg_offset0 = 14'(w0);
    leg_start1 = 14'(t1);
    leg_offset1 = 14'(w1);
    next_cycle();
    leg_req = 2'b00;
    leg_start0 = 14'(~t0);
    leg_start1 = 14'(~t1);
  endtask

  task automatic legendre_test;
    int count_before;
    for (int t = 0; t < PRIME; t++) begin
      legendre[t] = 1'b0;
    end
    for (int x = 1; x < PRIME; x++) begin
      legendre[(x * x) % PRIME] = 1'b1;
    end
    for (int k = 0; k < 1024; k++) begin
      store[k] = 16'd0;
    end
    for (int t = 0; t < PRIME; t++) begin
      store[t / 16][t % 16] = legendre[t];
    end
    for (int k = 0; k <= PRIME / 16; k++) begin
      store_write(k, store[k]);
    end

    // both streams in one cycle, each with a sequence that wraps at 10223
    count_before = pairs[0] + pairs[1];
    request_both(10100, 5000, 200, 10000);
    repeat (600) @(posedge clk_core);

    // the ends of the range, streams a few cycles apart, and a store write while both run
    fork
      request_stream(0, 10222, 1);
      begin
        repeat (3) @(posedge clk_core);
        request_stream(1, 0, 10222);
      end
      begin
        repeat (40) @(posedge clk_core);
        store_write(400, 16'ha5c3);
      end
    join
    repeat (600) @(posedge clk_core);

    // the written word, read back through a stream
    request_both(400 * 16 - 5, 3, 15, 400 * 16 + 7 - 15);
    repeat (600) @(posedge clk_core);
    if (pairs[0] + pairs[1] - count_before != 6 * 256) begin
      fail($sformatf("%0d Legendre pairs checked, expected %0d", pairs[0] + pairs[1] - count_before, 6 * 256));
    end
    $display("legendre: %0d pairs checked on two streams", pairs[0] + pairs[1] - count_before);
  endtask

  // store writes into the reads of a stream start
  // Two streams started together read the store in eight cycles in a row, and a write taken in one of them must
  // wait in the server for a free cycle. Each trial takes one write at its own offset from the edge that takes
  // leg_req, on a word that the trial's streams do not read. The trials are 600 cycles apart, far more than the
  // 28 cycles by which the command crossing spaces writes.
  localparam int WRITE_FIRST_OFFSET = -2;
  localparam int WRITE_LAST_OFFSET = 11;
  localparam int WRITE_FIRST_WORD = 520;

  task automatic stream_start_write_test;
    int trials;
    logic [15:0] written [$];
    bit met_read [$];
    int first_met;
    int last_met;
    int met_count;
    int lost;
    string lost_offsets;
    bit read_bits [256];
    int pair;

    trials = WRITE_LAST_OFFSET - WRITE_FIRST_OFFSET + 1;
    for (int k = 0; k < trials; k++) begin
      int offset;
      int address;
      offset = WRITE_FIRST_OFFSET + k;
      address = WRITE_FIRST_WORD + k;

      // leg_req taken at the fifth edge from here
      next_cycle();
      fork
        begin
          repeat (3) next_cycle();
          request_both(16 * k + 3, 1500, 3000 + 16 * k, 2500);
        end
        begin
          repeat (offset + 4) next_cycle();
          leg_write = 1'b1;
          leg_write_address = 10'(address);
          leg_write_data = ~store[address];
          store[address] = leg_write_data;
          written.push_back(leg_write_data);
          next_cycle();
          leg_write = 1'b0;
          leg_write_address = 10'(~address);
          leg_write_data = ~leg_write_data;
          @(negedge clk_core);
          met_read.push_back(|dut.u_legendre.fetch_request);
        end
      join
      repeat (600) @(posedge clk_core);
    end

    // the sweep must reach past both ends of the run of reads
    first_met = 0;
    last_met = 0;
    met_count = 0;
    for (int k = 0; k < trials; k++) begin
      if (met_read[k]) begin
        if (met_count == 0) begin
          first_met = WRITE_FIRST_OFFSET + k;
        end
        last_met = WRITE_FIRST_OFFSET + k;
        met_count++;
      end
    end
    if (met_count == 0 || met_read[0] || met_read[trials - 1]) begin
      fail($sformatf("writes at offsets %0d to %0d do not enclose the reads of a stream start", WRITE_FIRST_OFFSET,
                     WRITE_LAST_OFFSET));
    end

    // every written word, read back by stream 0
    request_both(16 * WRITE_FIRST_WORD, 128, 16 * WRITE_FIRST_WORD - 120, 120);
    pair = 0;
    repeat (600) begin
      @(negedge clk_core);
      if (leg_valid[0] && pair < 256) begin
        read_bits[pair] = leg_bits0[0];
        pair++;
      end
    end
    lost = 0;
    lost_offsets = "";
    for (int k = 0; k < trials; k++) begin
      logic [15:0] word;
      for (int b = 0; b < 16; b++) begin
        word[b] = read_bits[16 * k + b];
      end
      if (word !== written[k]) begin
        lost++;
        lost_offsets = {lost_offsets, $sformatf(" %0d", WRITE_FIRST_OFFSET + k)};
        fail($sformatf("store word %0d, written at offset %0d, reads %h, expected %h", WRITE_FIRST_WORD + k,
                       WRITE_FIRST_OFFSET + k, word, written[k]));
      end
    end
    $display("stream start writes: offsets %0d to %0d, reads met at %0d to %0d, %0d of %0d words lost%s",
             WRITE_FIRST_OFFSET, WRITE_LAST_OFFSET, first_met, last_met, lost, trials,
             lost == 0 ? "" : {" at offsets", lost_offsets});
  endtask

  // reset and capture steps
  task automatic release_core_reset;
    wait_fe_quiet();
    @(posedge clk_core);
    #1;
    if ($time - last_fe_edge < 10 || $time - last_fe_edge > fe_period - 10) begin
      @(posedge clk_core);
      #1;
    end
    rst_core_n = 1'b1;
    if (rst_fe_n) begin
      front_end_released();
    end
  endtask

  task automatic pulse_fe_reset(input real core_phase, input real low_time);
    @(posedge clk_core);
    #(core_phase);
    rst_fe_n = 1'b0;
    #(low_time);
    wait_fe_quiet();
    rst_fe_n = 1'b1;
    front_end_released();
  endtask

  int capture_index = 0;

  task automatic capture;
    next_cycle();
    capture_start = 1'b1;
    next_cycle();
    capture_index = fe_edges - 3;
    capture_start = 1'b0;
    @(negedge clk_core);
    if (snapshot_valid !== 1'b0 || capture_busy !== 1'b1) begin
      fail($sformatf("after capture_start snapshot_valid %b capture_busy %b", snapshot_valid, capture_busy));
    end
  endtask

  task automatic wait_snapshot(output longint cycles);
    longint started;
    started = cycle;
    while (snapshot_valid !== 1'b1) begin
      @(posedge clk_core);
    end
    cycles = cycle - started;
    @(negedge clk_core);
    if (capture_busy !== 1'b0) begin
      fail("capture_busy still set with the snapshot taken");
    end
    expected_end = snapshot_end;
  endtask

  task automatic check_passes(input int first, input int last);
    int count_before;
    count_before = bus_words;
    for (int p = first; p <= last; p++) begin
      run_pass(p);
    end
    if (bus_words - count_before != 256 * (last - first + 1)) begin
      fail($sformatf("%0d bus words seen, expected %0d", bus_words - count_before, 256 * (last - first + 1)));
    end
  endtask

  // captures at a raw index
  // The index is that of the sample on the pins when capture_start is taken. The writer is a few samples behind
  // the pins, so the index must not be near the end of a word for the restart's word end to be certain.
  task automatic capture_at(input int raw_index);
    if (fe_edges - 3 > raw_index) begin
      fail($sformatf("capture at raw index %0d asked for with the pins at %0d", raw_index, fe_edges - 3));
    end
    while (fe_edges - 3 < raw_index) begin
      @(posedge clk_core);
    end
    capture();
  endtask

  function automatic longint restart_end(input int raw_index);
    return 40 * (raw_index / 40) + 40 + 40960;
  endfunction

  // SNAPSHOT_END, then the oldest and newest passes against the samples that end at the expected index
  task automatic check_snapshot(input string name, input longint expected);
    longint cycles;
    longint reported;
    int errors_before;
    int wrong_before;
    int words_before;
    errors_before = errors;
    wrong_before = wrong_words;
    words_before = bus_words;
    wait_snapshot(cycles);
    reported = expected_end;
    if (reported != expected) begin
      fail($sformatf("%s: SNAPSHOT_END %0d, expected %0d", name, reported, expected));
    end
    expected_end = expected;
    check_passes(0, 0);
    check_passes(6, 6);
    $display("%s: SNAPSHOT_END %0d, expected %0d, %0d of %0d bus words wrong, %s", name, reported, expected,
             wrong_words - wrong_before, bus_words - words_before, errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic core_reset_alone;
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    if (snapshot_valid !== 1'b0 || capture_busy !== 1'b0) begin
      fail("core reset left snapshot state");
    end
    release_core_reset();
  endtask

  // clk_core edges
  // The period is measured, because the simulator rounds the half period to the picosecond.
  real core_edge = 0.0;
  real core_period = CORE_PERIOD;

  always @(posedge clk_core) begin
    if (core_edge > 0.0) begin
      core_period = $realtime - core_edge;
    end
    core_edge = $realtime;
  end

  function automatic real core_phase_at(input real at);
    return at - core_edge - core_period * $floor((at - core_edge) / core_period);
  endfunction

  // rst_core_n alone for 147 ns, released lead ns before a clk_fe edge and about phase ns after a clk_core edge
  task automatic core_reset_before_fe_edge(input real lead, input real phase, output real measured_lead,
                                           output real core_phase);
    real release_time;
    forever begin
      @(posedge clk_fe);
      release_time = $realtime + 4.0 * fe_period - lead;
      if (core_phase_at(release_time) > phase - 0.3 && core_phase_at(release_time) < phase + 0.3) begin
        break;
      end
    end
    #(4.0 * fe_period - lead - 147.0);
    rst_core_n = 1'b0;
    #147.0;
    rst_core_n = 1'b1;
    release_time = $realtime;
    front_end_released();
    core_phase = release_time - core_edge;
    @(posedge clk_fe);
    measured_lead = $realtime - release_time;
  endtask

  // third-edge rule, shown against its neighbours
  // A decimated sample built from raw samples shifted by one edge must differ somewhere in the first pass.
  function automatic logic [7:0] decimate_shifted(input int m, input int shift);
    int sum_i;
    int sum_q;
    int value_i;
    int value_q;
    logic [15:0] raw;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 10; k++) begin
      raw = fe_samples[((10 * m + k + shift) % RAW_SAMPLES + RAW_SAMPLES) % RAW_SAMPLES];
      sum_i += int'(signed'(raw[3:0]));
      sum_q += int'(signed'(raw[7:4]));
    end
    value_i = sum_i >>> 2;
    value_q = sum_q >>> 2;
    value_i = value_i > 7 ? 7 : (value_i < -8 ? -8 : value_i);
    value_q = value_q > 7 ? 7 : (value_q < -8 ? -8 : value_q);
    return {4'(value_q), 4'(value_i)};
  endfunction

  task automatic check_shift_sensitivity;
    int differ_early;
    int differ_late;
    differ_early = 0;
    differ_late = 0;
    for (int m = 0; m < 64; m++) begin
      differ_early += int'(decimate_shifted(m, -1) != l1c_golden[m]);
      differ_late += int'(decimate_shifted(m, 1) != l1c_golden[m]);
      if (decimate_shifted(m, 0) != l1c_golden[m]) begin
        fail($sformatf("bench decimation differs from the golden at m = %0d", m));
      end
    end
    if (differ_early == 0 || differ_late == 0) begin
      fail("stimulus cannot tell the third edge from its neighbours");
    end
  endtask

  initial begin
    longint fill_cycles;
    if (!$value$plusargs("data=%s", data_folder)) begin
      data_folder = "build/sample_path/data";
    end
    $readmemh({data_folder, "/fe.hex"}, fe_samples);
    $readmemh({data_folder, "/l1c.hex"}, l1c_golden);
    if (fe_samples[RAW_SAMPLES - 1] === 16'hxxxx || l1c_golden[L1C_SAMPLES - 1] === 8'hxx) begin
      $display("BENCH FAIL golden data missing in %s", data_folder);
      $finish;
    end
    check_shift_sensitivity();

    // both resets, core first
    #100;
    release_core_reset();
    repeat (5) @(posedge clk_core);
    wait_fe_quiet();
    rst_fe_n = 1'b1;
    front_end_released();

    // early capture after reset, with the Legendre tests alongside
    capture();
    fork
      begin
        legendre_test();
        stream_start_write_test();
      end
      wait_snapshot(fill_cycles);
    join
    if (expected_end != 40960) begin
      fail($sformatf("SNAPSHOT_END %0d after reset, expected 40960", expected_end));
    end
    $display("capture after reset: SNAPSHOT_END %0d after %0d core cycles", expected_end, fill_cycles);
    check_passes(0, 6);
    $display("capture after reset: passes 0 to 6 checked, %0d bus words", bus_words);

    // rst_fe_n alone while frozen keeps the snapshot
    pulse_fe_reset(4.1, 200.0);
    repeat (20) @(posedge clk_core);
    if (snapshot_valid !== 1'b1 || snapshot_end != 32'(expected_end)) begin
      fail("rst_fe_n alone changed a frozen snapshot");
    end
    check_passes(6, 6);
    check_passes(0, 0);

    // capture while frozen restarts both rings at the next word end
    capture_at(40 * ((fe_edges - 3) / 40) + 100);
    check_snapshot($sformatf("capture at raw index %0d on frozen rings", capture_index), restart_end(capture_index));

    // rst_fe_n alone in mid-traffic at three core phases
    for (int k = 0; k < 3; k++) begin
      int filling_cycles;
      filling_cycles = (k == 0) ? 2 : 30000 * k + 7;
      capture();
      repeat (filling_cycles) @(posedge clk_core);
      pulse_fe_reset(0.4 + 3.3 * k, 30.0 + 20.0 * k);
      wait_snapshot(fill_cycles);
      if (expected_end != 40960) begin
        fail($sformatf("SNAPSHOT_END %0d after rst_fe_n, expected 40960", expected_end));
      end
      check_passes(0, 0);
      check_passes(6, 6);
      $display("rst_fe_n in mid-traffic, case %0d: snapshot aligned, passes 0 and 6 checked", k);
    end

    // rst_core_n alone, then a capture on rings that have filled and wrapped since
    core_reset_alone();
    while (fe_edges - 3 < 51000) begin
      @(posedge clk_core);
    end
    if (snapshot_valid !== 1'b0 || capture_busy !== 1'b0) begin
      fail("rings froze without a capture");
    end
    capture_at(51076);
    check_snapshot("capture at raw index 51076 on rings filling since a core reset", 92040);
    check_passes(1, 5);

    // rst_fe_n alone again on a frozen snapshot
    pulse_fe_reset(8.3, 100.0);
    repeat (20) @(posedge clk_core);
    if (snapshot_valid !== 1'b1 || snapshot_end != 32'(expected_end)) begin
      fail("rst_fe_n alone changed a frozen snapshot");
    end
    check_passes(0, 0);
    check_passes(6, 6);

    // then a capture at raw index 2 restarts them at the end of the first word
    pulse_fe_reset(2.7, 150.0);
    capture_at(2);
    check_snapshot("capture at raw index 2 after rst_fe_n on frozen rings", 41000);

    // a second capture while the first runs restarts the rings
    core_reset_alone();
    repeat (10) @(posedge clk_core);
    capture();
    capture_at(29157);
    check_snapshot("second capture at raw index 29157 while one runs", 70120);

    // rings filling after a core reset, rst_fe_n, and a capture before the first word
    core_reset_alone();
    repeat (20000) @(posedge clk_core);
    pulse_fe_reset(6.1, 150.0);
    capture_at(10);
    check_snapshot("capture at raw index 10 after rst_fe_n on filling rings", 40960);

    // rst_core_n alone, released 7 to 15 ns before a clk_fe edge at three clk_core phases
    for (int lead = 7; lead <= 15; lead += 2) begin
      for (int phase = 1; phase <= 9; phase += 4) begin
        real measured_lead;
        real core_phase;
        core_reset_before_fe_edge(real'(lead), real'(phase), measured_lead, core_phase);
        repeat (10) @(posedge clk_core);
        capture();
        check_snapshot($sformatf("core reset released %.3f ns before a clk_fe edge, %.3f ns after a clk_core edge",
                                 measured_lead, core_phase), 40960);
      end
    end

    repeat (20) @(posedge clk_core);
    $display("bus words checked %0d, Legendre pairs checked %0d", bus_words, pairs[0] + pairs[1]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
