// Latency from the partitions' energy registers to the peak update at rpt_data, with rpt_ready held high
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 9.775;
  localparam real FE_PERIOD = 48.876;
  localparam real FE_PHASE = 3.3;
  localparam real DRIVE_DELAY = 1.0;
  localparam int LATENCY_LIMIT = 9;
  localparam int SCRIPT_MAX = 1 << 16;
  localparam int FE_MAX = 1 << 16;
  localparam int EXPECTED_MAX = 1 << 17;
  localparam int AXI_TIMEOUT = 4000;
  localparam int PARTITIONS = 4;
  localparam int LAGS = 512;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic [3:0] fe_l1c_i = 4'd0;
  logic [3:0] fe_l1c_q = 4'd0;
  logic [3:0] fe_l5_i = 4'd0;
  logic [3:0] fe_l5_q = 4'd0;
  logic [11:0] axi_awaddr = 12'd0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = 32'd0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = 12'd0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic [19:0] scan_out;

  acq_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .fe_l1c_i(fe_l1c_i),
    .fe_l1c_q(fe_l1c_q),
    .fe_l5_i(fe_l5_i),
    .fe_l5_q(fe_l5_q),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'd0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(4'hF),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'd0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // clocks, clk_axi divided from clk_core on its rising edges
  initial begin : core_clock
    bit axi_edge;
    axi_edge = 1'b1;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_axi = axi_edge;
      axi_edge = !axi_edge;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : fe_clock
    #(FE_PHASE);
    forever begin
      clk_fe = 1'b1;
      #(FE_PERIOD / 2.0);
      clk_fe = 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  // Line 0 of fe.hex is on the pins at the third rising clk_fe edge after rst_fe_n rises
  logic [16:0] fe_words [0:FE_MAX-1];
  int fe_count = 0;
  int fe_edge = 0;

  always @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      fe_edge = 0;
    end else begin
      fe_edge++;
    end
    #(DRIVE_DELAY);
    if (rst_fe_n && fe_edge >= 2 && fe_count > 0) begin
      {fe_l5_q, fe_l5_i, fe_l1c_q, fe_l1c_i} = fe_words[(fe_edge - 2) % fe_count][15:0];
    end
  end

  // AXI master, one transfer at a time
  task automatic axi_transfer(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                              output int response, output logic [31:0] read_data);
    bit address_done;
    bit data_done;
    response = -1;
    read_data = 32'd0;
    @(posedge clk_axi);
    #(DRIVE_DELAY);
    address_done = 1'b0;
    data_done = !is_write;
    axi_awaddr = address;
    axi_araddr = address;
    axi_wdata = data;
    for (int step = 0; step < AXI_TIMEOUT; step++) begin
      axi_awvalid = is_write && !address_done;
      axi_wvalid = is_write && !data_done;
      axi_arvalid = !is_write && !address_done;
      axi_bready = is_write && address_done && data_done;
      axi_rready = !is_write && address_done;
      @(posedge clk_axi);
      if (is_write && axi_awvalid && axi_awready) begin
        address_done = 1'b1;
      end
      if (is_write && axi_wvalid && axi_wready) begin
        data_done = 1'b1;
      end
      if (!is_write && axi_arvalid && axi_arready) begin
        address_done = 1'b1;
      end
      if (axi_bready && axi_bvalid) begin
        response = int'(axi_bresp);
        break;
      end
      if (axi_rready && axi_rvalid) begin
        response = int'(axi_rresp);
        read_data = axi_rdata;
        break;
      end
      #(DRIVE_DELAY);
    end
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (response < 0) begin
      fail($sformatf("AXI %s of 0x%03h got no response", is_write ? "write" : "read", address));
    end
  endtask

  // Energy arrivals. Each partition's requests are queued with the L5 lag they serve, so an energy in a
  // partition's output register is known by that lag whatever L1C lag it was read from.
  longint cycle = 0;
  int request_lags [PARTITIONS][$];
  longint arrival_cycle [PARTITIONS][LAGS];
  bit arrival_seen [PARTITIONS][LAGS];
  logic [PARTITIONS-1:0] requests;
  logic [PARTITIONS-1:0] arrivals;
  logic [8:0] request_lag;

  assign requests = {dut.u_chan_l5_q.nrg_req, dut.u_chan_l5_i.nrg_req, dut.u_chan_l1c_pilot.nrg_req,
                     dut.u_chan_l1c_data.nrg_req};
  assign arrivals = {dut.u_chan_l5_q.nrg_valid, dut.u_chan_l5_i.nrg_valid, dut.u_chan_l1c_pilot.nrg_valid,
                     dut.u_chan_l1c_data.nrg_valid};
  assign request_lag = dut.u_chan_l5_i.nrg_req_lag;

  int words_received = 0;
  int records = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int unmatched = 0;
  int step_mismatch = 0;

  // Sampled in mid cycle, so that registers on gated clocks and on clk_core read alike
  always @(negedge clk_core) begin
    int lag;
    longint earliest;
    longint latest;
    cycle++;
    if (rst_core_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (requests[p]) begin
          request_lags[p].push_back(int'(request_lag));
        end
        if (arrivals[p]) begin
          if (request_lags[p].size() == 0) begin
            fail($sformatf("partition %0d presented an energy it was never asked for", p));
          end else begin
            lag = request_lags[p].pop_front();
            arrival_cycle[p][lag] = cycle;
            arrival_seen[p][lag] = 1'b1;
          end
        end
      end

      // The lag of a peak update is the later of its two lags, because a block is read out in lag order
      if (rpt_valid) begin
        words_received++;
        if (rpt_data[63:62] == 2'b01) begin
          lag = rpt_data[50:42] > rpt_data[41:33] ? int'(rpt_data[50:42]) : int'(rpt_data[41:33]);
          if (!(arrival_seen[0][lag] && arrival_seen[1][lag] && arrival_seen[2][lag] && arrival_seen[3][lag])) begin
            unmatched++;
            fail($sformatf("peak update 0x%016h: no energies of lag %0d were seen", rpt_data, lag));
          end else begin
            earliest = arrival_cycle[0][lag];
            latest = arrival_cycle[0][lag];
            for (int p = 1; p < PARTITIONS; p++) begin
              earliest = arrival_cycle[p][lag] < earliest ? arrival_cycle[p][lag] : earliest;
              latest = arrival_cycle[p][lag] > latest ? arrival_cycle[p][lag] : latest;
            end
            if (earliest != latest) begin
              step_mismatch++;
            end
            records++;
            if (int'(cycle - earliest) > latency_max) begin
              latency_max = int'(cycle - earliest);
            end
            if (int'(cycle - earliest) < latency_min) begin
              latency_min = int'(cycle - earliest);
            end
            if (int'(cycle - earliest) > LATENCY_LIMIT) begin
              fail($sformatf("peak update of lag %0d came %0d cycles after its energies", lag, cycle - earliest));
            end
          end
        end
      end
    end
  end

  // case files
  logic [63:0] script_words [0:SCRIPT_MAX-1];
  logic [63:0] expected_words [0:EXPECTED_MAX-1];
  int expected_count = 0;
  int expected_updates = 0;

  task automatic load_case(input string folder);
    int handle;
    foreach (script_words[i]) begin
      script_words[i] = 64'd0;
    end
    foreach (fe_words[i]) begin
      fe_words[i] = 17'h1_0000;
    end
    foreach (expected_words[i]) begin
      expected_words[i] = 64'd0;
    end
    for (int i = 0; i < 3; i++) begin
      string name;
      name = {folder, "/", i == 0 ? "fe.hex" : i == 1 ? "script.hex" : "rpt.hex"};
      handle = $fopen(name, "r");
      if (handle == 0) begin
        $display("FAIL %s is missing", name);
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({folder, "/fe.hex"}, fe_words);
    $readmemh({folder, "/script.hex"}, script_words);
    $readmemh({folder, "/rpt.hex"}, expected_words);
    while (fe_count < FE_MAX && !fe_words[fe_count][16]) begin
      fe_count++;
    end
    expected_count = int'(expected_words[0]);
    for (int i = 1; i <= expected_count && i < EXPECTED_MAX; i++) begin
      if (expected_words[i][63:62] == 2'b01) begin
        expected_updates++;
      end
    end
  endtask

  task automatic run_script();
    logic [63:0] command;
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    int response;
    for (int line = 0; line < SCRIPT_MAX; line++) begin
      command = script_words[line];
      address = command[43:32];
      data = command[31:0];
      case (command[63:56])
        8'h00: break;
        8'h01, 8'h02: begin
          axi_transfer(1'b1, address, data, response, value);
          if (response != (command[63:56] == 8'h01 ? 0 : 2)) begin
            fail($sformatf("script line %0d: write 0x%08h to 0x%03h answered %0d", line, data, address, response));
          end
        end
        8'h03: begin
          axi_transfer(1'b0, address, 32'd0, response, value);
          if (response != 0 || value != data) begin
            fail($sformatf("script line %0d: read of 0x%03h gave 0x%08h, expected 0x%08h", line, address, value,
                           data));
          end
        end
        8'h04: begin
          forever begin
            axi_transfer(1'b0, address, 32'd0, response, value);
            if ((value & data) == data) begin
              break;
            end
            repeat (64) @(posedge clk_core);
          end
        end
        8'h05: wait (words_received >= int'(data));
        8'h06: repeat (int'(data)) @(posedge clk_core);
        8'h07: begin
          if (data != 32'd0) begin
            fail($sformatf("script line %0d: the case asks for back-pressure, but rpt_ready is held high", line));
          end
        end
        default: fail($sformatf("script line %0d: unknown op 0x%02h", line, command[63:56]));
      endcase
    end
  endtask

  initial begin : main
    string folder;
    folder = "tests/cases/doppler";
    void'($value$plusargs("case=%s", folder));
    load_case(folder);
    $display("- case %s: %0d samples, %0d report words of which %0d peak updates", folder, fe_count,
             expected_count, expected_updates);

    // power-on reset, the core released before the front end so that raw sample 0 is well defined
    #(10.0 * FE_PERIOD);
    rst_axi_n = 1'b1;
    #(0.3 * CORE_PERIOD);
    rst_core_n = 1'b1;
    #(8.0 * CORE_PERIOD + 0.37);
    rst_fe_n = 1'b1;
    repeat (8) @(posedge clk_axi);

    run_script();
    wait (words_received >= expected_count);
    repeat (100) @(posedge clk_core);

    $display("- %0d report words received, %0d peak updates measured, %0d without energies", words_received,
             records, unmatched);
    if (records > 0) begin
      $display("- latency min %0d cycles", latency_min);
    end
    if (step_mismatch > 0) begin
      $display("- on %0d lags the four partitions did not present their energies in one cycle", step_mismatch);
    end
    $display("latency max %0d cycles over %0d records", latency_max, records);
    if (latency_max <= LATENCY_LIMIT && records > 0 && errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(8.0e6);
    fail("watchdog: no verdict after 8 ms of simulated time");
    $display("latency max %0d cycles over %0d records", latency_max, records);
    $display("FAIL");
    $finish;
  end

endmodule
