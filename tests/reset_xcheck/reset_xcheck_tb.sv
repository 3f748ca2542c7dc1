// Four-state reset check of acq_engine: no control output unknown after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 9.775;
  localparam real FE_PERIOD = 48.876;
  localparam real DRIVE_DELAY = 1.0;

  // Minimum reset lengths of the interface specification, section Resets
  localparam real CORE_RESET_NS = 3.0 * FE_PERIOD;
  localparam real AXI_RESET_NS = 2.0 * 2.0 * CORE_PERIOD;
  localparam real FE_RESET_NS = 3.0 * FE_PERIOD;

  localparam int WINDOW_CYCLES = 400;
  localparam int AXI_TIMEOUT = 2000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DWELL_CONFIG = 12'h010;
  localparam logic [11:0] ADDR_COMBINE = 12'h014;
  localparam logic [11:0] ADDR_LEG_ADDR = 12'h030;
  localparam logic [11:0] ADDR_LEG_DATA = 12'h034;
  localparam logic [11:0] ADDR_PARTITION = 12'h100;

  localparam int RESP_ABORTED = -1;
  localparam int RESP_TIMEOUT = -2;

  localparam int PHASES = 5;
  localparam int GROUPS = 3;

  // every input starts unknown
  logic clk_core;
  logic clk_axi;
  logic clk_fe;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_fe_n;
  logic [3:0] fe_l1c_i;
  logic [3:0] fe_l1c_q;
  logic [3:0] fe_l5_i;
  logic [3:0] fe_l5_q;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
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
    .axi_awprot(axi_awprot),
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
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // xorshift generator, seeded by +seed
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  int verbose = 0;

  // clocks
  bit clocks_run = 1'b0;
  real fe_offset = 0.0;

  initial begin : core_clock
    bit axi_edge;
    wait (clocks_run);
    axi_edge = 1'b1;
    clk_core = 1'b0;
    clk_axi = 1'b0;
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
    wait (clocks_run);
    #(fe_offset);
    forever begin
      clk_fe = 1'b1;
      #(FE_PERIOD / 2.0);
      clk_fe = 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  // samples, random once the front end is out of its first reset
  bit fe_driving = 1'b0;

  always @(posedge clk_fe) begin
    logic [31:0] value;
    if (fe_driving) begin
      #(DRIVE_DELAY);
      value = random_word();
      {fe_l5_q, fe_l5_i, fe_l1c_q, fe_l1c_i} = value[15:0];
    end
  end

  // idle values of each domain's inputs, set when its reset is released
  task automatic axi_idle_inputs();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = 12'(random_word());
    axi_awprot = 3'd0;
    axi_wdata = random_word();
    axi_wstrb = 4'hF;
    axi_araddr = 12'(random_word());
    axi_arprot = 3'd0;
  endtask

  // AXI master; a transfer cut by rst_axi_n drops its valids and returns RESP_ABORTED
  task automatic axi_transfer(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                              output int response);
    bit address_done;
    bit data_done;
    response = RESP_TIMEOUT;
    @(posedge clk_axi);
    #(DRIVE_DELAY);
    if (!rst_axi_n) begin
      response = RESP_ABORTED;
      return;
    end
    address_done = 1'b0;
    data_done = !is_write;
    axi_awaddr = address;
    axi_araddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    for (int step = 0; step < AXI_TIMEOUT; step++) begin
      axi_awvalid = is_write && !address_done;
      axi_wvalid = is_write && !data_done;
      axi_arvalid = !is_write && !address_done;
      axi_bready = is_write && address_done && data_done;
      axi_rready = !is_write && address_done;
      @(posedge clk_axi or negedge rst_axi_n);
      if (!rst_axi_n) begin
        response = RESP_ABORTED;
        break;
      end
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
        break;
      end
      #(DRIVE_DELAY);
    end

    // Inputs change only DRIVE_DELAY after an edge, because clk_axi reaches the slave through the test clock mux
    if (response != RESP_ABORTED) begin
      #(DRIVE_DELAY);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (verbose != 0) begin
      $display("- %0.1f ns: %s 0x%03h response %0d", $realtime, is_write ? "write" : "read", address, response);
    end
  endtask

  // checks
  int phase = -1;
  bit checking = 1'b0;
  int samples [PHASES];
  string first_unknown [PHASES][GROUPS];
  int unknown_count [PHASES][GROUPS];
  int okay_writes [PHASES];
  int traffic_writes [PHASES];
  string phase_name [PHASES];
  string group_name [GROUPS];
  real last_release;
  int passed = 0;
  int failed = 0;

  function automatic void watch(input int group, input string name, input logic reduced);
    if (reduced !== 1'b0 && reduced !== 1'b1) begin
      if (unknown_count[phase][group] == 0) begin
        first_unknown[phase][group] = $sformatf("%s at %0.3f ns", name, $realtime);
      end
      unknown_count[phase][group]++;
    end
  endfunction

  // Sampled in mid cycle, where every clk_axi edge is also a clk_core edge
  always @(negedge clk_core) begin
    if (checking) begin
      samples[phase]++;

      watch(0, "rpt_valid", ^rpt_valid);
      watch(0, "axi_awready", ^axi_awready);
      watch(0, "axi_wready", ^axi_wready);
      watch(0, "axi_bvalid", ^axi_bvalid);
      watch(0, "axi_bresp", ^axi_bresp);
      watch(0, "axi_arready", ^axi_arready);
      watch(0, "axi_rvalid", ^axi_rvalid);
      watch(0, "axi_rresp", ^axi_rresp);
      watch(0, "scan_out", ^scan_out);

      watch(1, "u_chan_l1c_data.pass_done", ^dut.u_chan_l1c_data.pass_done);
      watch(1, "u_chan_l1c_data.nrg_valid", ^dut.u_chan_l1c_data.nrg_valid);
      watch(1, "u_chan_l1c_data.leg_req", ^dut.u_chan_l1c_data.leg_req);
      watch(1, "u_chan_l1c_pilot.pass_done", ^dut.u_chan_l1c_pilot.pass_done);
      watch(1, "u_chan_l1c_pilot.nrg_valid", ^dut.u_chan_l1c_pilot.nrg_valid);
      watch(1, "u_chan_l1c_pilot.leg_req", ^dut.u_chan_l1c_pilot.leg_req);
      watch(1, "u_chan_l5_i.pass_done", ^dut.u_chan_l5_i.pass_done);
      watch(1, "u_chan_l5_i.nrg_valid", ^dut.u_chan_l5_i.nrg_valid);
      watch(1, "u_chan_l5_i.leg_req", ^dut.u_chan_l5_i.leg_req);
      watch(1, "u_chan_l5_q.pass_done", ^dut.u_chan_l5_q.pass_done);
      watch(1, "u_chan_l5_q.nrg_valid", ^dut.u_chan_l5_q.nrg_valid);
      watch(1, "u_chan_l5_q.leg_req", ^dut.u_chan_l5_q.leg_req);

      // command crossing levels
      watch(2, "command_request", ^dut.command_request);
      watch(2, "core_armed", ^dut.core_armed);
      watch(2, "core_accepted", ^dut.core_accepted);
      watch(2, "core_refused", ^dut.core_refused);
      watch(2, "core_ready", ^dut.core_ready);
      watch(2, "link_settled", ^dut.link_settled);
      watch(2, "command_start", ^dut.command_start);
      watch(2, "command_done", ^dut.command_done);
      watch(2, "command_error", ^dut.command_error);
      watch(2, "register_read_request", ^dut.register_read_request);
      watch(2, "register_write_request", ^dut.register_write_request);
      watch(2, "register_write_done", ^dut.register_write_done);

      // strobes and levels between the core units
      watch(2, "capture_command", ^dut.capture_command);
      watch(2, "dwell_command", ^dut.dwell_command);
      watch(2, "dwell_queue_full", ^dut.dwell_queue_full);
      watch(2, "capture_start", ^dut.capture_start);
      watch(2, "snapshot_valid", ^dut.snapshot_valid);
      watch(2, "capture_busy", ^dut.capture_busy);
      watch(2, "pass_start", ^dut.pass_start);
      watch(2, "readout_start", ^dut.readout_start);
      watch(2, "readout_busy", ^dut.readout_busy);
      watch(2, "readout_done", ^dut.readout_done);
      watch(2, "plane_drained", ^dut.plane_drained);
      watch(2, "cfg_write", ^dut.cfg_write);
      watch(2, "leg_write", ^dut.leg_write);
      watch(2, "l1c_smp_valid", ^dut.l1c_smp_valid);
      watch(2, "l5_smp_valid", ^dut.l5_smp_valid);
      watch(2, "leg_valid", ^dut.leg_valid);
      watch(2, "nrg_req", ^dut.nrg_req);
      watch(2, "status", ^dut.status);
    end
  end

  // resets of the selected domains, each for its minimum length
  task automatic reset_pulse(input bit core, input bit axi, input bit fe);
    fork
      begin
        if (core) begin
          rst_core_n = 1'b0;
          #(CORE_RESET_NS);
          rst_core_n = 1'b1;
        end
      end
      begin
        if (axi) begin
          rst_axi_n = 1'b0;
          #(AXI_RESET_NS);
          rst_axi_n = 1'b1;
        end
      end
      begin
        if (fe) begin
          rst_fe_n = 1'b0;
          #(FE_RESET_NS);
          rst_fe_n = 1'b1;
        end
      end
    join
    last_release = $realtime;
    if (verbose != 0) begin
      $display("- %0.1f ns: released core %0b axi %0b fe %0b", $realtime, core, axi, fe);
    end
  endtask

  // Accesses from the first clk_axi cycle after a release, then the rest of the window
  task automatic after_release();
    int response;
    axi_transfer(1'b0, ADDR_STATUS, 32'd0, response);
    axi_transfer(1'b0, ADDR_ID, 32'd0, response);
    axi_transfer(1'b1, ADDR_DWELL_CONFIG, 32'h0000_0011, response);
    while ($realtime < last_release + WINDOW_CYCLES * CORE_PERIOD) begin
      @(posedge clk_core);
    end
    axi_transfer(1'b0, ADDR_STATUS, 32'd0, response);
  endtask

  // A few writes and a capture, then a command write that the reset strikes
  task automatic traffic_then_reset(input int index, input bit core, input bit axi, input bit fe);
    int response;
    logic [11:0] addresses [6];
    logic [31:0] values [6];
    addresses = '{ADDR_DWELL_CONFIG, ADDR_COMBINE, ADDR_LEG_ADDR, ADDR_LEG_DATA, ADDR_PARTITION + 12'h048,
                   ADDR_CONTROL};
    values = '{32'h0000_0011, 32'h0003_0005, 32'd0, 32'h0000_A5C3, 32'h0000_0123, 32'h0000_0001};
    for (int i = 0; i < 6; i++) begin
      axi_transfer(1'b1, addresses[i], values[i], response);
      traffic_writes[index]++;
      if (response == 0) begin
        okay_writes[index]++;
      end
    end

    phase = index;
    fork
      axi_transfer(1'b1, ADDR_PARTITION + 12'h064, random_word(), response);
      begin
        repeat (1 + random_below(8)) @(posedge clk_axi);
        #(random_below(9) * 1.0 + 0.5);
        reset_pulse(core, axi, fe);
      end
    join
    wait (rst_core_n && rst_axi_n && rst_fe_n);
  endtask

  task automatic report_phase(input int index);
    for (int group = 0; group < GROUPS; group++) begin
      if (samples[index] >= WINDOW_CYCLES && unknown_count[index][group] == 0) begin
        $display("PASS %s: %s known in all %0d core cycles checked", phase_name[index], group_name[group],
                 samples[index]);
        passed++;
      end else if (unknown_count[index][group] == 0) begin
        $display("FAIL %s: %s checked for only %0d core cycles", phase_name[index], group_name[group],
                 samples[index]);
        failed++;
      end else begin
        $display("FAIL %s: %s unknown in %0d samples, first %s", phase_name[index], group_name[group],
                 unknown_count[index][group], first_unknown[index][group]);
        failed++;
      end
    end
    if (index > 0) begin
      if (okay_writes[index] == traffic_writes[index]) begin
        $display("PASS %s: %0d writes and the capture before the reset answered OKAY", phase_name[index],
                 okay_writes[index]);
        passed++;
      end else begin
        $display("FAIL %s: only %0d of %0d writes before the reset answered OKAY", phase_name[index],
                 okay_writes[index], traffic_writes[index]);
        failed++;
      end
    end
  endtask

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("verbose=%d", verbose));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'd0) begin
      random_state = 32'h1;
    end

    phase_name = '{"power-on, all resets", "rst_core_n alone in traffic", "rst_axi_n alone in traffic",
                   "rst_fe_n alone in traffic", "all resets together in traffic"};
    group_name = '{"top control outputs", "partition control outputs", "top handshakes and strobes"};
    for (int i = 0; i < PHASES; i++) begin
      samples[i] = 0;
      okay_writes[i] = 0;
      traffic_writes[i] = 0;
      for (int group = 0; group < GROUPS; group++) begin
        unknown_count[i][group] = 0;
        first_unknown[i][group] = "";
      end
    end

    // power-on: clocks start, all three resets asserted together at a random phase
    fe_offset = 1.0 + random_below(48) * 1.0;
    #(2.0);
    clocks_run = 1'b1;
    #(3.0 + random_below(20) * 1.0);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_fe_n = 1'b0;

    // test pins are static in functional operation, so they settle while the resets are held
    #(AXI_RESET_NS / 2.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'(random_word());
    #(AXI_RESET_NS / 2.0);
    rst_axi_n = 1'b1;
    axi_idle_inputs();
    #(CORE_RESET_NS - AXI_RESET_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rpt_ready = 1'b1;
    fe_driving = 1'b1;
    last_release = $realtime;

    phase = 0;
    checking = 1'b1;
    after_release();

    traffic_then_reset(1, 1'b1, 1'b0, 1'b0);
    after_release();
    traffic_then_reset(2, 1'b0, 1'b1, 1'b0);
    after_release();
    traffic_then_reset(3, 1'b0, 1'b0, 1'b1);
    after_release();
    traffic_then_reset(4, 1'b1, 1'b1, 1'b1);
    after_release();
    checking = 1'b0;

    for (int i = 0; i < PHASES; i++) begin
      report_phase(i);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $display("FAIL watchdog: no verdict after 200 us of simulated time");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
