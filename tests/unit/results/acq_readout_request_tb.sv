// Unit testbench of acq_readout_request: the L1C lag of every L5 lag for every J0 and R
`timescale 1ns/1ps
module acq_readout_request_tb;
  import acq_pkg::*;

  localparam realtime HALF_PERIOD = 4.8875ns;
  localparam int READOUT_CYCLES = NRG_START + 2 * LAGS + 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic readout_start = 1'b0;
  logic [8:0] j0 = '0;
  logic [3:0] r = '0;
  logic [4:0] shift = '0;
  logic nrg_req;
  logic [8:0] nrg_req_lag_l1c;
  logic [8:0] nrg_req_lag_l5;
  logic [4:0] nrg_req_shift;

  always #(HALF_PERIOD) clk = ~clk;

  acq_readout_request dut (
    .clk(clk),
    .rst_n(rst_n),
    .readout_start(readout_start),
    .j0(j0),
    .r(r),
    .shift(shift),
    .nrg_req(nrg_req),
    .nrg_req_lag_l1c(nrg_req_lag_l1c),
    .nrg_req_lag_l5(nrg_req_lag_l5),
    .nrg_req_shift(nrg_req_shift)
  );

  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // request monitor, against the readout that readout_start last began
  longint start_cycle = 0;
  int expected_j0 = 0;
  int expected_r = 0;
  int expected_shift = 0;
  int request_count = 0;
  int wrong_lags = 0;
  int l1c_seen [LAGS];

  always @(posedge clk) begin
    if (rst_n && nrg_req) begin
      int expected_l1c;
      expected_l1c = (expected_j0 + (request_count + expected_r) / 10) % LAGS;
      if (request_count >= LAGS) begin
        report_error($sformatf("request %0d of a 512-lag readout", request_count));
      end else begin
        l1c_seen[request_count] = int'(nrg_req_lag_l1c);
        if (cycle != start_cycle + NRG_START + 2 * request_count) begin
          report_error($sformatf("request %0d in cycle %0d after start", request_count, cycle - start_cycle));
        end
        if (nrg_req_lag_l5 != 9'(request_count)) begin
          report_error($sformatf("L5 lag %0d, expected %0d", nrg_req_lag_l5, request_count));
        end
        if (nrg_req_lag_l1c != 9'(expected_l1c)) begin
          wrong_lags++;
          report_error($sformatf("J0 %0d R %0d: L1C lag %0d for L5 lag %0d, expected %0d", expected_j0, expected_r,
                                 nrg_req_lag_l1c, request_count, expected_l1c));
        end
        if (nrg_req_shift != 5'(expected_shift)) begin
          report_error($sformatf("shift %0d, expected %0d", nrg_req_shift, expected_shift));
        end
      end
      request_count++;
    end
  end

  task automatic readout(input int start_j0, input int start_r, input int start_shift);
    @(negedge clk);
    readout_start = 1'b1;
    j0 = 9'(start_j0);
    r = 4'(start_r);
    shift = 5'(start_shift);
    expected_j0 = start_j0;
    expected_r = start_r;
    expected_shift = start_shift;
    request_count = 0;
    start_cycle = cycle;
    @(negedge clk);
    readout_start = 1'b0;
    j0 = ~j0;
    r = ~r;
    shift = ~shift;
    repeat (READOUT_CYCLES) @(negedge clk);
    if (request_count != LAGS) begin
      report_error($sformatf("J0 %0d R %0d: %0d requests", start_j0, start_r, request_count));
    end
  endtask

  // L5 lags first..last of the last readout, each with one L1C lag
  function automatic string lag_ranges(input int last);
    string text;
    int first;
    text = "";
    first = 0;
    for (int k = 1; k <= last + 1; k++) begin
      if (k == last + 1 || l1c_seen[k] != l1c_seen[first]) begin
        if (first > 0) begin
          text = {text, ", "};
        end
        text = {text, $sformatf("%0d-%0d with %0d", first, k - 1, l1c_seen[first])};
        first = k;
      end
    end
    return text;
  endfunction

  initial begin
    int j0_values [5] = '{0, 243, 300, 506, 511};
    string expected_case;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // the example of a COMBINE with R above 9, then every R at J0 values that wrap at 512 or not
    readout(243, 12, 3);
    expected_case = "0-7 with 244, 8-17 with 245, 18-27 with 246";
    $display("J0 243 R 12: L5 lags %s", lag_ranges(27));
    if (lag_ranges(27) != expected_case) begin
      report_error($sformatf("J0 243 R 12: L5 lags %s, expected %s", lag_ranges(27), expected_case));
    end

    foreach (j0_values[i]) begin
      string wrong_r;
      wrong_r = "";
      for (int start_r = 0; start_r < 16; start_r++) begin
        int wrong_before;
        wrong_before = wrong_lags;
        readout(j0_values[i], start_r, (7 * start_r + i) % 32);
        if (wrong_lags != wrong_before) begin
          wrong_r = {wrong_r, $sformatf(" %0d", start_r)};
        end
      end
      if (wrong_r == "") begin
        wrong_r = " none";
      end
      $display("J0 %0d: R 0 to 15 checked, wrong L1C lags at R%s", j0_values[i], wrong_r);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
