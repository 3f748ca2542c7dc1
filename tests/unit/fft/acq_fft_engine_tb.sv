// Unit testbench of the FFT engine: golden lags, pass schedule and bank read-after-write order
`timescale 1ns / 1ps

module acq_fft_engine_tb;

  localparam real PERIOD_NS = 9.775;
  localparam int MAX_PASSES = 8;
  localparam int REPLICA_START = 24;
  localparam int SIGNAL_START = acq_pkg::SMP_START;
  localparam int READY_LIMIT = acq_pkg::SMP_START;
  // two multipliers stretch every multiplied stage but the inverse stage 10 by 14,848 cycles in all
  localparam int DONE_LIMIT = 16540 + (acq_pkg::BUTTERFLY_CYCLES - 1) * 14848;
  // signal pairs at most one a butterfly slot
  localparam int PAIR_CYCLES = acq_pkg::BUTTERFLY_CYCLES;
  localparam int WATCHDOG = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic rep_valid = 1'b0;
  logic rep_negative = 1'b0;
  logic sig_valid = 1'b0;
  logic [31:0] sig_low = '0;
  logic [31:0] sig_high = '0;
  logic lag_valid;
  logic [8:0] lag_index;
  logic [31:0] lag_value;
  logic done;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  acq_fft_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .rep_valid(rep_valid),
    .rep_negative(rep_negative),
    .sig_valid(sig_valid),
    .sig_low(sig_low),
    .sig_high(sig_high),
    .lag_valid(lag_valid),
    .lag_index(lag_index),
    .lag_value(lag_value),
    .done(done)
  );

  // test data
  logic [3:0] pass_count [0:0];
  logic replica [0:MAX_PASSES*512-1];
  logic [63:0] signal [0:MAX_PASSES*512-1];
  logic [31:0] golden [0:MAX_PASSES*512-1];
  string data_folder;
  bit gaps;
  int seed;
  int errors = 0;

  // edge counter and per-pass figures
  int edge_count = 0;
  int pass_base;
  int pass_number = 0;
  int lags_seen;
  int last_lag_cycle;
  int first_lag_cycle;
  int last_spectrum_write;
  int done_cycle;
  bit done_seen;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // read-after-write order of every bank position and spectrum word
  bit written [0:1023];
  int write_edge [0:1023];
  int spectrum_pass [0:1023];
  int minimum_distance = 1 << 30;
  int reads_checked = 0;

  function automatic int position(input bit bank, input logic [8:0] word);
    return int'({bank ^ (^word), word});
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // a read and a write at one edge: the read sees the old word
      if (dut.u_bank0.a_enable) begin
        check_read(position(1'b0, dut.u_bank0.a_address));
      end
      if (dut.u_bank1.a_enable) begin
        check_read(position(1'b1, dut.u_bank1.a_address));
      end
      if (dut.u_bank0.b_enable && dut.u_bank0.b_write) begin
        check_write(position(1'b0, dut.u_bank0.b_address));
      end
      if (dut.u_bank1.b_enable && dut.u_bank1.b_write) begin
        check_write(position(1'b1, dut.u_bank1.b_address));
      end
      if (dut.u_spectrum.enable && dut.u_spectrum.write) begin
        spectrum_pass[dut.u_spectrum.address] = pass_number;
        last_spectrum_write = edge_count - pass_base;
      end
      if (dut.u_spectrum.enable && !dut.u_spectrum.write && spectrum_pass[dut.u_spectrum.address] != pass_number) begin
        $display("ERROR spectrum word %0d read before this pass wrote it, cycle %0d", dut.u_spectrum.address,
                 edge_count - pass_base);
        errors++;
      end
    end
  end

  task automatic check_read(input int p);
    if (!written[p]) begin
      $display("ERROR position %0d read before the previous stage wrote it, cycle %0d", p, edge_count - pass_base);
      errors++;
    end else if (edge_count - write_edge[p] < minimum_distance) begin
      minimum_distance = edge_count - write_edge[p];
    end
    written[p] = 1'b0;
    reads_checked++;
  endtask

  task automatic check_write(input int p);
    if (written[p]) begin
      $display("ERROR position %0d written again before it was read, cycle %0d", p, edge_count - pass_base);
      errors++;
    end
    written[p] = 1'b1;
    write_edge[p] = edge_count;
  endtask

  // lag check, sampled between edges
  always @(negedge clk) begin
    if (rst_n && ($isunknown(lag_valid) || $isunknown(done))) begin
      $display("ERROR unknown lag_valid or done in cycle %0d", edge_count - pass_base);
      errors++;
    end
    if (rst_n && lag_valid) begin
      if (lags_seen > 0 && edge_count - pass_base - last_lag_cycle < 2) begin
        $display("ERROR lags %0d cycles apart", edge_count - pass_base - last_lag_cycle);
        errors++;
      end
      if (lags_seen == 0) begin
        first_lag_cycle = edge_count - pass_base;
      end
      last_lag_cycle = edge_count - pass_base;
      if (int'(lag_index) != lags_seen) begin
        $display("ERROR pass %0d lag index %0d, expected %0d", pass_number, lag_index, lags_seen);
        errors++;
      end else if (lag_value !== golden[pass_number * 512 + lags_seen]) begin
        $display("ERROR pass %0d lag %0d = %08h, golden %08h", pass_number, lags_seen, lag_value,
                 golden[pass_number * 512 + lags_seen]);
        errors++;
      end
      lags_seen++;
    end
    if (rst_n && done) begin
      if (done_seen || lags_seen != 512 || edge_count - pass_base != last_lag_cycle + 1) begin
        $display("ERROR done in cycle %0d after %0d lags", edge_count - pass_base, lags_seen);
        errors++;
      end
      done_seen = 1'b1;
      done_cycle = edge_count - pass_base;
    end
  end

  // one pass: start, replica stream, signal stream, wait for done
  task automatic run_pass(input int index);
    int pair = 0;
    int cycle = 0;
    int last_pair_cycle = -PAIR_CYCLES;
    lags_seen = 0;
    done_seen = 1'b0;
    last_spectrum_write = -1;
    pass_number = index;
    @(negedge clk);
    pass_base = edge_count;
    start = 1'b1;
    while (!done_seen) begin
      @(negedge clk);
      cycle = edge_count - pass_base;
      start = 1'b0;
      rep_valid = cycle >= REPLICA_START && cycle < REPLICA_START + 512;
      rep_negative = rep_valid ? replica[index * 512 + cycle - REPLICA_START] : 1'b0;
      sig_valid = cycle >= SIGNAL_START && pair < 512 && cycle - last_pair_cycle >= PAIR_CYCLES
                  && !(gaps && $urandom_range(0, 9) < 3);
      if (sig_valid) begin
        last_pair_cycle = cycle;
        sig_low = signal[index * 512 + pair][31:0];
        sig_high = signal[index * 512 + pair][63:32];
        pair++;
      end
      if (cycle > WATCHDOG) begin
        $display("ERROR watchdog: pass %0d not done after %0d cycles", index, WATCHDOG);
        $display("BENCH FAIL");
        $finish;
      end
    end
    // the replica spectrum must be complete before the first signal pair
    if (last_spectrum_write < 0 || last_spectrum_write >= READY_LIMIT) begin
      $display("ERROR pass %0d replica spectrum last written in cycle %0d", index, last_spectrum_write);
      errors++;
    end
    if (!gaps && done_cycle >= DONE_LIMIT) begin
      $display("ERROR pass %0d done in cycle %0d, limit %0d", index, done_cycle, DONE_LIMIT);
      errors++;
    end
    $display("pass %0d: spectrum written in cycle %0d, lags in cycles %0d to %0d, done in cycle %0d", index,
             last_spectrum_write, first_lag_cycle, last_lag_cycle, done_cycle);
    // next pass two cycles after done
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data_folder)) begin
      $display("ERROR no +data folder");
      $display("BENCH FAIL");
      $finish;
    end
    gaps = $test$plusargs("gaps");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({data_folder, "/passes.hex"}, pass_count);
    $readmemh({data_folder, "/replica.hex"}, replica);
    $readmemh({data_folder, "/signal.hex"}, signal);
    $readmemh({data_folder, "/lags.hex"}, golden);
    if (pass_count[0] == 0 || int'(pass_count[0]) > MAX_PASSES) begin
      $display("ERROR pass count %0d", pass_count[0]);
      $display("BENCH FAIL");
      $finish;
    end
    for (int p = 0; p < 1024; p++) begin
      written[p] = 1'b0;
      spectrum_pass[p] = -1;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int i = 0; i < int'(pass_count[0]); i++) begin
      run_pass(i);
    end

    $display("FIGURE replica_ready_cycle %0d", last_spectrum_write);
    $display("FIGURE first_lag_cycle %0d", first_lag_cycle);
    $display("FIGURE last_lag_cycle %0d", last_lag_cycle);
    $display("FIGURE done_cycle %0d", done_cycle);
    $display("FIGURE minimum_write_to_read_edges %0d", minimum_distance);
    $display("FIGURE bank_reads_checked %0d", reads_checked);
    if (errors == 0 && reads_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
