// Unit testbench of acq_results against the golden files of golden.py
`timescale 1ns/1ps
module acq_results_tb;
  import acq_pkg::*;

  localparam realtime HALF_PERIOD = 4.8875ns;
  localparam int MAX_READOUTS = 32;
  localparam int MAX_UPDATES = 8192;
  localparam int MAX_FINALS = 16;
  localparam int MAX_PLANE_WORDS = MAX_FINALS * LAGS;
  localparam longint READOUT_CYCLES = NRG_START + 2 * (LAGS - 1) + NRG_LATENCY + 8;
  localparam longint WATCHDOG_CYCLES = 200000;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic readout_start = 1'b0;
  logic [8:0] j0 = '0;
  logic [3:0] r = '0;
  logic [4:0] shift = '0;
  logic first_block = 1'b0;
  logic last_block = 1'b0;
  logic [7:0] dwell_sequence = '0;
  logic [2:0] block_index = '0;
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
  logic saturated_clear = 1'b0;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready = 1'b1;

  always #(HALF_PERIOD) clk_core = ~clk_core;

  acq_results dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .readout_start(readout_start),
    .j0(j0),
    .r(r),
    .shift(shift),
    .first_block(first_block),
    .last_block(last_block),
    .dwell_sequence(dwell_sequence),
    .block_index(block_index),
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

  // golden files
  logic [63:0] readouts [MAX_READOUTS];
  logic [31:0] energy [MAX_READOUTS * 4 * LAGS];
  logic [63:0] updates [MAX_UPDATES];
  logic [19:0] update_info [MAX_UPDATES];
  logic [63:0] finals [MAX_FINALS];
  logic [15:0] final_readout [MAX_FINALS];
  logic [95:0] results [MAX_FINALS];
  logic [63:0] planes [MAX_PLANE_WORDS];
  logic [31:0] counts [4];
  int readout_count;
  int update_count;
  int final_count;
  int plane_count;

  function automatic logic [8:0] field_j0(int i);
    return readouts[i][8:0];
  endfunction

  function automatic logic [3:0] field_r(int i);
    return readouts[i][12:9];
  endfunction

  function automatic logic [4:0] field_shift(int i);
    return readouts[i][17:13];
  endfunction

  function automatic logic field_last(int i);
    return readouts[i][19];
  endfunction

  function automatic logic [1:0] field_mode(int i);
    return readouts[i][33:32];
  endfunction

  function automatic logic field_clean(int i);
    return readouts[i][63];
  endfunction

  // bookkeeping
  longint cycle = 0;
  int errors = 0;
  int current = -1;
  longint start_cycle [MAX_READOUTS];
  longint done_cycle [MAX_READOUTS];
  longint hold_cycles [MAX_READOUTS];
  longint arrival_cycle [MAX_READOUTS][LAGS];
  longint final_sent_cycle [MAX_FINALS];
  int request_count = 0;
  int update_pointer = 0;
  int final_pointer = 0;
  int plane_pointer = 0;
  int finals_created = 0;
  int updates_received = 0;
  int updates_timed = 0;
  bit finished = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // partitions: energies on the pins NRG_LATENCY cycles after each request
  logic [NRG_LATENCY-1:0] answer_valid = '0;
  logic [8:0] answer_l1c [NRG_LATENCY];
  logic [8:0] answer_l5 [NRG_LATENCY];
  int answer_readout [NRG_LATENCY];

  always @(posedge clk_core) begin
    answer_valid <= {answer_valid[NRG_LATENCY-2:0], nrg_req};
    answer_l1c[0] <= nrg_req_lag_l1c;
    answer_l5[0] <= nrg_req_lag_l5;
    answer_readout[0] <= current;
    for (int i = 1; i < NRG_LATENCY; i++) begin
      answer_l1c[i] <= answer_l1c[i-1];
      answer_l5[i] <= answer_l5[i-1];
      answer_readout[i] <= answer_readout[i-1];
    end
    if (answer_valid[NRG_LATENCY-2]) begin
      arrival_cycle[answer_readout[NRG_LATENCY-2]][answer_l5[NRG_LATENCY-2]] <= cycle + 1;
    end
  end

  function automatic logic [31:0] energy_at(int partition, logic [8:0] lag);
    int base;
    base = (answer_readout[NRG_LATENCY-1] * 4 + partition) * LAGS;
    return energy[base + int'(lag)];
  endfunction

  assign nrg_valid = {4{answer_valid[NRG_LATENCY-1]}};
  assign nrg_data0 = answer_valid[NRG_LATENCY-1] ? energy_at(0, answer_l1c[NRG_LATENCY-1]) : 32'hdead_beef;
  assign nrg_data1 = answer_valid[NRG_LATENCY-1] ? energy_at(1, answer_l1c[NRG_LATENCY-1]) : 32'hdead_beef;
  assign nrg_data2 = answer_valid[NRG_LATENCY-1] ? energy_at(2, answer_l5[NRG_LATENCY-1]) : 32'hdead_beef;
  assign nrg_data3 = answer_valid[NRG_LATENCY-1] ? energy_at(3, answer_l5[NRG_LATENCY-1]) : 32'hdead_beef;

  // request schedule and lag mapping
  always @(posedge clk_core) begin
    if (rst_core_n && nrg_req) begin
      logic [8:0] expected_l1c;
      expected_l1c = 9'((int'(field_j0(current)) + (request_count + int'(field_r(current))) / 10) % LAGS);
      if (cycle != start_cycle[current] + NRG_START + 2 * request_count) begin
        report_error($sformatf("request %0d in cycle %0d after start", request_count, cycle - start_cycle[current]));
      end
      if (nrg_req_lag_l5 != 9'(request_count)) begin
        report_error($sformatf("L5 lag %0d, expected %0d", nrg_req_lag_l5, request_count));
      end
      if (nrg_req_lag_l1c != expected_l1c) begin
        report_error($sformatf("L1C lag %0d for k=%0d, expected %0d", nrg_req_lag_l1c, request_count, expected_l1c));
      end
      if (nrg_req_shift != field_shift(current)) begin
        report_error("request shift");
      end
      request_count++;
    end
    if (readout_start) begin
      request_count <= 0;
    end
  end

  // back-pressure
  logic [1:0] ready_mode = 2'd0;
  longint ready_low_until = 0;
  logic [15:0] lfsr = 16'hace1;

  always @(negedge clk_core) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (finished) begin
      rpt_ready <= 1'b1;
    end else begin
      case (ready_mode)
        2'd0: rpt_ready <= 1'b1;
        2'd1: rpt_ready <= cycle >= ready_low_until;
        default: rpt_ready <= lfsr[0];
      endcase
    end
    saturated_clear <= readout_done;
  end

  // readout status and results, for the readout that readout_start last began
  int status_readout = -1;

  always @(posedge clk_core) begin
    if (rst_core_n && status_readout >= 0) begin
      bit busy_expected;
      bit done_expected;
      longint since;
      since = cycle - start_cycle[status_readout];
      busy_expected = since > 0 && since < READOUT_CYCLES;
      done_expected = since == READOUT_CYCLES;
      if (readout_busy != busy_expected) begin
        report_error($sformatf("readout_busy %0d at %0d after start", readout_busy, since));
      end
      if (readout_done != done_expected) begin
        report_error($sformatf("readout_done %0d at %0d after start", readout_done, since));
      end
      if (readout_done) begin
        done_cycle[status_readout] = cycle;
        if (saturated != readouts[status_readout][31]) begin
          report_error($sformatf("saturated %0d after readout %0d", saturated, status_readout));
        end
        if (field_last(status_readout)) begin
          logic [95:0] expected;
          expected = results[finals_created];
          if (peak_value != expected[31:0] || peak_lag != expected[40:32] || second_value != expected[75:44]
              || second_lag != expected[84:76] || peak_dwell != expected[95:88]) begin
            report_error($sformatf("result registers %h %h %h %h %h, expected %h", peak_dwell, peak_lag,
                                   peak_value, second_lag, second_value, expected));
          end
          finals_created <= finals_created + 1;
        end
      end
    end
    if (rst_core_n && readout_start) begin
      if (status_readout >= 0 && request_count != LAGS) begin
        report_error($sformatf("%0d requests in readout %0d", request_count, status_readout));
      end
      status_readout <= current;
    end
  end

  // report port
  logic stalled = 1'b0;
  logic [63:0] stalled_data;

  function automatic int finals_before(int readout);
    int n;
    n = 0;
    for (int f = 0; f < final_count; f++) begin
      if (int'(final_readout[f]) < readout) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic take_update(logic [63:0] word);
    int p;
    int ro;
    int lag;
    p = update_pointer;
    while (p < update_count && updates[p] != word) begin
      if (field_clean(int'(update_info[p][19:9]))) begin
        report_error($sformatf("update %0d (%h) of a clean readout lost", p, updates[p]));
      end
      p++;
    end
    if (p == update_count) begin
      report_error($sformatf("unexpected update %h", word));
      return;
    end
    ro = int'(update_info[p][19:9]);
    lag = int'(update_info[p][8:0]);
    if (field_clean(ro)) begin
      updates_timed++;
      if (cycle != arrival_cycle[ro][lag] + TOP_LATENCY) begin
        report_error($sformatf("update of lag %0d on rpt_data %0d cycles after its energies", lag,
                               cycle - arrival_cycle[ro][lag]));
      end
    end
    if (final_pointer != finals_before(ro)) begin
      report_error($sformatf("update of readout %0d after %0d final records", ro, final_pointer));
    end
    update_pointer = p + 1;
    updates_received++;
  endtask

  always @(posedge clk_core) begin
    int created;
    if (rst_core_n) begin
      if (stalled && (!rpt_valid || rpt_data != stalled_data)) begin
        report_error("report word changed while stalled");
      end
      // a plane is pending from its final readout's readout_done until its last word has left
      created = finals_created;
      if (readout_done && field_last(status_readout)) begin
        created++;
      end
      if (plane_drained != (plane_pointer == LAGS * created)) begin
        report_error($sformatf("plane_drained %0d with %0d plane words of %0d", plane_drained, plane_pointer,
                               LAGS * created));
      end
      if (rpt_valid && rpt_ready) begin
        case (rpt_data[63:62])
          2'b01: take_update(rpt_data);
          2'b10: begin
            if (final_pointer >= final_count || rpt_data != finals[final_pointer]) begin
              report_error($sformatf("final record %h", rpt_data));
            end else begin
              final_sent_cycle[final_pointer] = cycle;
            end
            final_pointer++;
          end
          2'b11: begin
            if (plane_pointer >= plane_count || rpt_data != planes[plane_pointer]) begin
              report_error($sformatf("plane word %h, expected %h", rpt_data, planes[plane_pointer]));
            end
            if (final_pointer <= plane_pointer / LAGS) begin
              report_error("plane word ahead of its final record");
            end
            plane_pointer++;
          end
          default: report_error($sformatf("report word %h", rpt_data));
        endcase
      end
      stalled <= rpt_valid && !rpt_ready;
      stalled_data <= rpt_data;
    end
  end

  // scheduler
  initial begin
    string folder;
    if (!$value$plusargs("data=%s", folder)) begin
      $display("FAIL: no +data folder");
      $finish;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    readout_count = int'(counts[0]);
    update_count = int'(counts[1]);
    final_count = int'(counts[2]);
    plane_count = int'(counts[3]);
    $readmemh({folder, "/readouts.hex"}, readouts, 0, readout_count - 1);
    $readmemh({folder, "/energy.hex"}, energy, 0, readout_count * 4 * LAGS - 1);
    $readmemh({folder, "/updates.hex"}, updates, 0, update_count - 1);
    $readmemh({folder, "/update_info.hex"}, update_info, 0, update_count - 1);
    $readmemh({folder, "/finals.hex"}, finals, 0, final_count - 1);
    $readmemh({folder, "/final_readout.hex"}, final_readout, 0, final_count - 1);
    $readmemh({folder, "/results.hex"}, results, 0, final_count - 1);
    $readmemh({folder, "/planes.hex"}, planes, 0, plane_count - 1);

    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    if (!plane_drained || readout_busy || rpt_valid || saturated) begin
      report_error("state after reset");
    end

    for (int i = 0; i < readout_count; i++) begin
      repeat (int'(readouts[i][62:50])) @(negedge clk_core);
      hold_cycles[i] = 0;
      if (field_last(i)) begin
        while (!plane_drained) begin
          hold_cycles[i]++;
          @(negedge clk_core);
        end
      end
      readout_start = 1'b1;
      j0 = field_j0(i);
      r = field_r(i);
      shift = field_shift(i);
      first_block = readouts[i][18];
      last_block = readouts[i][19];
      dwell_sequence = readouts[i][27:20];
      block_index = readouts[i][30:28];
      current = i;
      start_cycle[i] = cycle;
      if (field_mode(i) != 2'd3) begin
        ready_mode = field_mode(i);
        ready_low_until = cycle + longint'(readouts[i][49:34]);
      end
      @(negedge clk_core);
      readout_start = 1'b0;
      j0 = 9'h1ff;
      r = 4'hf;
      while (!readout_done) begin
        @(negedge clk_core);
      end
    end

    // drain everything with rpt_ready high
    finished = 1'b1;
    while (!plane_drained || final_pointer < final_count) begin
      @(negedge clk_core);
    end
    repeat (20) @(negedge clk_core);

    while (update_pointer < update_count) begin
      if (field_clean(int'(update_info[update_pointer][19:9]))) begin
        report_error($sformatf("update %0d never sent", update_pointer));
      end
      update_pointer++;
    end
    if (final_pointer != final_count || plane_pointer != plane_count) begin
      report_error($sformatf("%0d of %0d finals, %0d of %0d plane words", final_pointer, final_count, plane_pointer,
                             plane_count));
    end

    // a long stall keeps the final record through the next dwell's updates and holds the next final readout
    for (int i = 0; i + 1 < readout_count; i++) begin
      if (field_mode(i) == 2'd1) begin
        int f;
        int next_final;
        f = finals_before(i + 1) - 1;
        next_final = int'(final_readout[f + 1]);
        if (!(done_cycle[i + 1] < final_sent_cycle[f])) begin
          report_error("stalled final record left before the next block was read out");
        end
        if (hold_cycles[next_final] == 0) begin
          report_error("final readout behind an undrained plane was not held");
        end
        $display("stall: final record %0d sent %0d cycles after readout %0d ended, readout %0d held %0d cycles",
                 f, final_sent_cycle[f] - done_cycle[i + 1], i + 1, next_final, hold_cycles[next_final]);
      end
    end

    $display("received %0d of %0d updates (%0d timed), %0d finals, %0d plane words in %0d cycles",
             updates_received, update_count, updates_timed, final_pointer, plane_pointer, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  always @(posedge clk_core) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
