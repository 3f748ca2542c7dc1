// Unit testbench of the control units: AXI slave, register file, command crossing and scheduler
`timescale 1ps/1ps

module control_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_DWELL_CONFIG = 12'h010;
  localparam logic [11:0] ADDRESS_COMBINE = 12'h014;
  localparam logic [11:0] ADDRESS_HOLD_CYCLES = 12'h018;
  localparam logic [11:0] ADDRESS_SNAPSHOT_END = 12'h01C;
  localparam logic [11:0] ADDRESS_PEAK_VALUE = 12'h020;
  localparam logic [11:0] ADDRESS_PEAK_LAG = 12'h024;
  localparam logic [11:0] ADDRESS_SECOND_VALUE = 12'h028;
  localparam logic [11:0] ADDRESS_SECOND_LAG = 12'h02C;
  localparam logic [11:0] ADDRESS_LEG_ADDR = 12'h030;
  localparam logic [11:0] ADDRESS_LEG_DATA = 12'h034;
  localparam logic [11:0] ADDRESS_DWELL_COUNT = 12'h038;
  localparam logic [11:0] ADDRESS_PARTITION = 12'h100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_SNAPSHOT_VALID = 0;
  localparam int STATUS_CAPTURE_BUSY = 1;
  localparam int STATUS_DWELL_BUSY = 2;
  localparam int STATUS_READOUT_BUSY = 3;
  localparam int STATUS_DWELL_QUEUED = 4;
  localparam int STATUS_LOCKSTEP_ERROR = 8;
  localparam int STATUS_SATURATED = 9;
  localparam int STATUS_CONFIG_ERROR = 10;
  localparam int STATUS_COMMAND_REFUSED = 11;

  string test_name;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // clocks: clk_axi rises on every other clk_core rising edge, odd edges for phase 0, even for phase 1
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  int phase = 0;
  int edge_count = 0;

  always begin
    #4887;
    clk_core = 1'b1;
    edge_count = edge_count + 1;
    clk_axi = ((edge_count + phase) % 2) == 1;
    #4888;
    clk_core = 1'b0;
  end

  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic test_mode = 1'b0;

  // AXI master side
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  int axi_resets = 0;

  // design under test, wired as in acq_engine
  logic axi_clock;
  logic core_rst_n;
  logic axi_rst_n;
  logic [11:0] register_address;
  logic [31:0] register_write_data;
  logic [3:0] register_write_strobe;
  logic register_read_request;
  logic [31:0] register_read_data;
  logic register_read_error;
  logic register_write_request;
  logic register_write_done;
  logic register_write_error;
  logic command_start;
  logic command_done;
  logic command_error;
  logic link_settled;
  logic core_ready;
  logic core_running;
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
  logic [3:0] cfg_write;
  logic [2:0] cfg_addr;
  logic [31:0] cfg_data;
  logic leg_write;
  logic [9:0] leg_write_address;
  logic [15:0] leg_write_data;
  logic capture_start;
  logic snapshot_valid;
  logic capture_busy;
  logic [31:0] snapshot_end;
  logic pass_start;
  logic pass_dwell_first;
  logic pass_block_first;
  logic [2:0] pass_index;
  logic [3:0] pass_done;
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
  logic [31:0] peak_value;
  logic [8:0] peak_lag;
  logic [7:0] peak_dwell;
  logic [31:0] second_value;
  logic [8:0] second_lag;
  logic saturated;
  logic dwell_busy;
  logic readout_active;
  logic capture_pending;
  logic lockstep_error;
  logic [31:0] hold_cycles;
  logic [31:0] dwell_count;
  logic [11:0] status;

  acq_clock_mux u_axi_clock_mux (
    .clk_func(clk_axi),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(axi_clock)
  );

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

  acq_reset_sync u_core_axi_reset_sync (
    .clk(axi_clock),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_running)
  );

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

  // ---------------------------------------------------------------------------------------------------------------
  // models of the partitions, the sample path and the results unit

  int pass_length = 2000;
  int pass_skew [4] = '{0, 0, 0, 0};
  logic [3:0] partition_running;
  int partition_count [4];

  // partitions reset from the raw core reset, as the real ones do through their own synchronisers
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      partition_running <= 4'd0;
      pass_done <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pass_done[i] <= 1'b0;
        if (pass_start) begin
          if (partition_running[i]) begin
            fail($sformatf("pass_start while partition %0d runs", i));
          end
          partition_running[i] <= 1'b1;
          partition_count[i] <= pass_length + pass_skew[i];
        end else if (partition_running[i]) begin
          partition_count[i] <= partition_count[i] - 1;
          if (partition_count[i] == 1) begin
            partition_running[i] <= 1'b0;
            pass_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  int capture_length = 3000;
  int capture_count;
  int captures = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_valid <= 1'b0;
      capture_busy <= 1'b0;
      snapshot_end <= 32'd0;
    end else begin
      if (capture_start) begin
        snapshot_valid <= 1'b0;
        capture_busy <= 1'b1;
        capture_count <= capture_length;
      end else if (capture_busy) begin
        capture_count <= capture_count - 1;
        if (capture_count == 1) begin
          capture_busy <= 1'b0;
          snapshot_valid <= 1'b1;
          snapshot_end <= snapshot_end + 32'd40960;
        end
      end
      if (pass_start && (!snapshot_valid || capture_busy)) begin
        fail("pass_start without a valid snapshot");
      end
    end
  end

  int readout_length = 1100;
  int drain_length = 40;
  int readout_count;
  int drain_count;
  logic plane_pending;
  logic last_held;

  assign plane_drained = !plane_pending;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readout_busy <= 1'b0;
      readout_done <= 1'b0;
      plane_pending <= 1'b0;
      last_held <= 1'b0;
    end else begin
      readout_done <= 1'b0;
      if (readout_start) begin
        if (readout_busy) begin
          fail("readout_start while the results unit is busy");
        end
        if (readout_last_block && plane_pending) begin
          fail("final readout started count_before the plane drained");
        end
        readout_busy <= 1'b1;
        readout_count <= readout_length;
        last_held <= readout_last_block;
      end else if (readout_busy) begin
        readout_count <= readout_count - 1;
        if (readout_count == 1) begin
          readout_busy <= 1'b0;
          readout_done <= 1'b1;
          if (last_held) begin
            plane_pending <= 1'b1;
            drain_count <= drain_length;
          end
        end
      end
      if (plane_pending) begin
        drain_count <= drain_count - 1;
        if (drain_count == 1) begin
          plane_pending <= 1'b0;
        end
      end
    end
  end

  logic saturated_flag = 1'b0;
  int saturated_clears = 0;

  always @(posedge clk_core) begin
    if (saturated_clear) begin
      saturated_clears++;
    end
  end

  assign saturated = saturated_flag;
  assign peak_value = 32'hCAFE_0001;
  assign peak_lag = 9'h1A5;
  assign peak_dwell = 8'h5C;
  assign second_value = 32'h0BAD_0002;
  assign second_lag = 9'h0C3;

  // ---------------------------------------------------------------------------------------------------------------
  // monitors

  int cfg_seen [int];
  int cfg_total = 0;
  logic [3:0] last_cfg_write;
  logic [2:0] last_cfg_addr;
  logic [31:0] last_cfg_data;
  int leg_total = 0;
  logic [9:0] leg_addresses [$];
  logic [15:0] leg_values [$];
  int release_age = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_age <= 0;
    end else if (release_age < 1000) begin
      release_age <= release_age + 1;
    end
  end

  always @(posedge clk_core) begin
    if (cfg_write != 4'd0) begin
      if ($countones(cfg_write) != 1) begin
        fail($sformatf("cfg_write %b is not one-hot", cfg_write));
      end
      if (cfg_seen.exists(int'(cfg_data))) begin
        cfg_seen[int'(cfg_data)] = cfg_seen[int'(cfg_data)] + 1;
      end else begin
        cfg_seen[int'(cfg_data)] = 1;
      end
      cfg_total++;
      last_cfg_write = cfg_write;
      last_cfg_addr = cfg_addr;
      last_cfg_data = cfg_data;
    end
    if (leg_write) begin
      leg_total++;
      leg_addresses.push_back(leg_write_address);
      leg_values.push_back(leg_write_data);
    end
    // partitions release up to three cycles after rst_core_n rises and need four more quiet cycles
    if ((cfg_write != 4'd0 || pass_start || leg_write) && rst_core_n && release_age < 8) begin
      fail($sformatf("partition input driven %0d cycles after reset release", release_age));
    end
  end

  typedef struct {
    longint cycle;
    bit dwell_first;
    bit block_first;
    int index;
  } pass_event_t;

  typedef struct {
    longint cycle;
    int j0;
    int r;
    int shift;
    bit first;
    bit last;
    int dwell;
    int block;
  } readout_event_t;

  pass_event_t pass_log [$];
  longint complete_log [$];
  readout_event_t readout_log [$];
  longint capture_log [$];
  longint drained_log [$];
  longint snapshot_log [$];
  longint finished_log [$];
  logic [3:0] done_gathered = 4'd0;
  logic drained_before = 1'b1;
  logic snapshot_before = 1'b0;

  always @(posedge clk_core) begin
    if (pass_start) begin
      pass_log.push_back('{cycle, pass_dwell_first, pass_block_first, int'(pass_index)});
    end
    if (pass_done != 4'd0) begin
      if ((done_gathered | pass_done) == 4'hF) begin
        complete_log.push_back(cycle);
        done_gathered = 4'd0;
      end else begin
        done_gathered = done_gathered | pass_done;
      end
    end
    if (readout_start) begin
      readout_log.push_back('{cycle, int'(readout_j0), int'(readout_r), int'(readout_shift), readout_first_block,
                              readout_last_block, int'(readout_dwell_sequence), int'(readout_block_index)});
    end
    if (capture_start) begin
      capture_log.push_back(cycle);
    end
    if (readout_done) begin
      finished_log.push_back(cycle);
    end
    if (plane_drained && !drained_before) begin
      drained_log.push_back(cycle);
    end
    drained_before = plane_drained;
    if (snapshot_valid && !snapshot_before) begin
      snapshot_log.push_back(cycle);
    end
    snapshot_before = snapshot_valid;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // AXI master; it acts 1 ns after each clk_axi edge, and every ready and valid it reads holds until the next edge

  task automatic tick();
    @(posedge clk_axi);
    #1000;
  endtask

  task automatic core_ticks(input int count);
    repeat (count) @(posedge clk_core);
    #1000;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, input int address_delay = 0,
                           input int data_delay = 0, input int response_delay = 0);
    bit address_done;
    bit data_done;
    bit address_ready;
    bit data_ready;
    bit ready;
    int epoch;
    epoch = axi_resets;
    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    response = 2'b11;
    fork
      begin
        repeat (address_delay) tick();
        axi_awaddr = address;
        axi_awvalid = 1'b1;
        for (int k = 0; k < 3000 && axi_resets == epoch; k++) begin
          address_ready = axi_awready;
          tick();
          if (address_ready) begin
            address_done = 1'b1;
            break;
          end
        end
        axi_awvalid = 1'b0;
      end
      begin
        repeat (data_delay) tick();
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1'b1;
        for (int k = 0; k < 3000 && axi_resets == epoch; k++) begin
          data_ready = axi_wready;
          tick();
          if (data_ready) begin
            data_done = 1'b1;
            break;
          end
        end
        axi_wvalid = 1'b0;
      end
    join
    if (address_done && data_done) begin
      repeat (response_delay) tick();
      axi_bready = 1'b1;
      for (int k = 0; k < 3000 && axi_resets == epoch; k++) begin
        ready = axi_bvalid;
        response = axi_bresp;
        tick();
        if (ready) begin
          completed = 1'b1;
          break;
        end
      end
      axi_bready = 1'b0;
    end
    if (!completed && axi_resets == epoch) begin
      fail($sformatf("write to %h never completed", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input int response_delay = 0);
    bit address_done;
    bit ready;
    int epoch;
    epoch = axi_resets;
    address_done = 1'b0;
    completed = 1'b0;
    data = 32'hDEAD_DEAD;
    response = 2'b11;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int k = 0; k < 3000 && axi_resets == epoch; k++) begin
      ready = axi_arready;
      tick();
      if (ready) begin
        address_done = 1'b1;
        break;
      end
    end
    axi_arvalid = 1'b0;
    if (address_done) begin
      repeat (response_delay) tick();
      axi_rready = 1'b1;
      for (int k = 0; k < 3000 && axi_resets == epoch; k++) begin
        ready = axi_rvalid;
        data = axi_rdata;
        response = axi_rresp;
        tick();
        if (ready) begin
          completed = 1'b1;
          break;
        end
      end
      axi_rready = 1'b0;
    end
    if (!completed && axi_resets == epoch) begin
      fail($sformatf("read of %h never completed", address));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (completed && response !== expected) begin
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && (response !== expected || data !== expected_data)) begin
      fail($sformatf("read of %h: %h with %b, expected %h with %b", address, data, response, expected_data,
                     expected));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && response !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic wait_idle(input int limit = 200000);
    logic [31:0] value;
    for (int k = 0; k < limit; k++) begin
      read_value(ADDRESS_STATUS, value);
      if ((value & 32'h1E) == 32'd0) begin
        return;
      end
      repeat (20) tick();
    end
    fail("engine never became idle");
  endtask

  task automatic reset_both();
    axi_resets++;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    core_ticks(10);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    tick();
  endtask

  int next_tag = 32'h1000;

  function automatic int executions(input int tag);
    return cfg_seen.exists(tag) ? cfg_seen[tag] : 0;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // AXI slave and register file

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit completed;
    bit read_completed;
    longint read_handshake;
    longint write_handshake;
    int count_before;

    read_expect(ADDRESS_ID, 32'h4143_5131, OKAY);
    read_expect(ADDRESS_STATUS, 32'd0, OKAY);
    read_expect(ADDRESS_DWELL_CONFIG, 32'd0, OKAY);

    // plain registers, full and partial strobes
    write_expect(ADDRESS_DWELL_CONFIG, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDRESS_DWELL_CONFIG, 32'h0000_1FFF, OKAY);
    write_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0000, OKAY, 4'b0010);
    read_expect(ADDRESS_DWELL_CONFIG, 32'h0000_00FF, OKAY);
    write_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0000, OKAY, 4'b0001);
    read_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0000, OKAY);
    write_expect(ADDRESS_COMBINE, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDRESS_COMBINE, 32'h000F_01FF, OKAY);
    write_expect(ADDRESS_COMBINE, 32'h0000_0000, OKAY, 4'b0100);
    read_expect(ADDRESS_COMBINE, 32'h0000_01FF, OKAY);
    write_expect(ADDRESS_COMBINE, 32'h0000_0000, OKAY, 4'b0010);
    read_expect(ADDRESS_COMBINE, 32'h0000_00FF, OKAY);
    write_expect(ADDRESS_COMBINE, 32'h0009_0123, OKAY);
    read_expect(ADDRESS_COMBINE, 32'h0009_0123, OKAY);
    write_expect(ADDRESS_LEG_ADDR, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDRESS_LEG_ADDR, 32'h0000_03FF, OKAY);

    // read-only and unmapped addresses
    count_before = cfg_total;
    write_expect(ADDRESS_ID, 32'h1234_5678, OKAY);
    read_expect(ADDRESS_ID, 32'h4143_5131, OKAY);
    write_expect(ADDRESS_HOLD_CYCLES, 32'h1234_5678, OKAY);
    read_expect(ADDRESS_HOLD_CYCLES, 32'd0, OKAY);
    write_expect(12'h03C, 32'h1234_5678, OKAY);
    write_expect(12'h200, 32'h1234_5678, OKAY);
    write_expect(12'hFFC, 32'h1234_5678, OKAY);
    read_expect(12'h03C, 32'd0, OKAY);
    read_expect(12'h200, 32'd0, OKAY);
    read_expect(12'h0FC, 32'd0, OKAY);
    read_expect(12'h180, 32'd0, OKAY);
    read_expect(12'hFFC, 32'd0, OKAY);
    read_expect(ADDRESS_CONTROL, 32'd0, OKAY);
    read_expect(ADDRESS_LEG_DATA, 32'd0, OKAY);
    read_expect(ADDRESS_PARTITION, 32'd0, OKAY);
    if (cfg_total != count_before || leg_total != 0 || capture_log.size() != 0) begin
      fail("a write to a read-only or unmapped address had an effect");
    end

    // core values
    read_expect(ADDRESS_PEAK_VALUE, 32'hCAFE_0001, OKAY);
    read_expect(ADDRESS_PEAK_LAG, 32'h005C_01A5, OKAY);
    read_expect(ADDRESS_SECOND_VALUE, 32'h0BAD_0002, OKAY);
    read_expect(ADDRESS_SECOND_LAG, 32'h0000_00C3, OKAY);
    read_expect(ADDRESS_SNAPSHOT_END, 32'd0, OKAY);
    read_expect(ADDRESS_DWELL_COUNT, 32'd0, OKAY);
    saturated_flag = 1'b1;
    read_expect(ADDRESS_STATUS, 32'h0000_0200, OKAY);
    saturated_flag = 1'b0;

    // every partition register, strobes ignored
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 8; a++) begin
        int tag;
        tag = next_tag;
        next_tag++;
        count_before = cfg_total;
        write_expect(ADDRESS_PARTITION + 12'(32 * i + 4 * a), tag, OKAY, (a == 3) ? 4'b0001 : 4'hF);
        if (cfg_total != count_before + 1 || last_cfg_write != 4'(1 << i) || last_cfg_addr != 3'(a)
            || last_cfg_data != tag) begin
          fail($sformatf("partition %0d register %0d: write %b address %0d data %h", i, a, last_cfg_write,
                         last_cfg_addr, last_cfg_data));
        end
      end
    end

    // Legendre words, address wrapping after 1023
    write_expect(ADDRESS_LEG_ADDR, 32'd1021, OKAY);
    for (int k = 0; k < 5; k++) begin
      write_expect(ADDRESS_LEG_DATA, 32'hABCD_0000 + k, OKAY, 4'b0001);
    end
    read_expect(ADDRESS_LEG_ADDR, 32'd2, OKAY);
    if (leg_total != 5) begin
      fail($sformatf("%0d Legendre writes for 5", leg_total));
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (leg_addresses[k] != 10'((1021 + k) % 1024) || leg_values[k] != 16'(k)) begin
          fail($sformatf("Legendre write %0d: address %0d data %h", k, leg_addresses[k], leg_values[k]));
        end
      end
    end

    // address count_before data, data count_before address, slow response acceptance
    write_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0777, OKAY);
    axi_write(ADDRESS_DWELL_CONFIG, 32'h0000_0123, 4'hF, response, completed, 0, 5, 3);
    read_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0123, OKAY);
    axi_write(ADDRESS_DWELL_CONFIG, 32'h0000_0456, 4'hF, response, completed, 4, 0, 0);
    read_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0456, OKAY);
    axi_read(ADDRESS_ID, value, response, completed, 6);
    if (value != 32'h4143_5131 || response != OKAY) begin
      fail("read with late rready");
    end

    // a read and a write presented together: the read goes first and sees the old value
    fork
      begin
        axi_write(ADDRESS_DWELL_CONFIG, 32'h0000_0789, 4'hF, response, completed);
      end
      begin
        axi_read(ADDRESS_DWELL_CONFIG, read_data, read_response, read_completed);
      end
      begin
        read_handshake = 0;
        write_handshake = 0;
        for (int k = 0; k < 200 && (read_handshake == 0 || write_handshake == 0); k++) begin
          @(posedge clk_axi);
          if (axi_arvalid && axi_arready && read_handshake == 0) begin
            read_handshake = cycle;
          end
          if (axi_awvalid && axi_awready && write_handshake == 0) begin
            write_handshake = cycle;
          end
        end
        #1000;
      end
    join
    if (read_data != 32'h0000_0456 || read_handshake == 0 || write_handshake <= read_handshake) begin
      fail($sformatf("read and write together: read %h, handshakes at %0d and %0d", read_data, read_handshake,
                     write_handshake));
    end
    read_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0789, OKAY);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // refusals and the core held in reset

  task automatic test_slverr();
    logic [31:0] value;
    int count_before;
    int raised;

    // illegal dwell parameters
    write_expect(ADDRESS_COMBINE, 32'd0, OKAY);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] config_value;
      config_value = (k == 0) ? 32'h0000_0010 : (k == 1) ? 32'h0000_0018 : (k == 2) ? 32'h0000_0001
                     : 32'h0000_0081;
      write_expect(ADDRESS_DWELL_CONFIG, config_value, OKAY);
      write_expect(ADDRESS_CONTROL, 32'd2, SLVERR);
      read_expect(ADDRESS_STATUS, 32'h0000_0400, OKAY);
      write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0300, OKAY);
      read_expect(ADDRESS_STATUS, 32'h0000_0400, OKAY);
      write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0400, OKAY);
      read_expect(ADDRESS_STATUS, 32'h0000_0000, OKAY);
    end
    if (pass_log.size() != 0 || capture_log.size() != 0) begin
      fail("a refused dwell command had an effect");
    end

    // an illegal dwell with a capture does nothing at all
    write_expect(ADDRESS_CONTROL, 32'd3, SLVERR);
    core_ticks(20);
    if (capture_log.size() != 0) begin
      fail("a refused write still captured");
    end
    write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0F00, OKAY);

    // with no snapshot a dwell waits in the queue, and the next one is refused
    write_expect(ADDRESS_DWELL_CONFIG, 32'h0000_0011, OKAY);
    write_expect(ADDRESS_CONTROL, 32'd2, OKAY);
    read_expect(ADDRESS_STATUS, 32'h0000_0010, OKAY);
    write_expect(ADDRESS_CONTROL, 32'd2, SLVERR);
    read_expect(ADDRESS_STATUS, 32'h0000_0810, OKAY);
    write_expect(ADDRESS_CONTROL, 32'd3, SLVERR);
    core_ticks(20);
    if (capture_log.size() != 0 || pass_log.size() != 0) begin
      fail("a refused queued dwell had an effect");
    end
    write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0800, OKAY);
    read_expect(ADDRESS_STATUS, 32'h0000_0010, OKAY);

    // core held in reset: core addresses answer SLVERR without a request, AXI registers still work
    rst_core_n = 1'b0;
    core_ticks(10);
    count_before = cfg_total;
    raised = 0;
    fork
      begin
        write_expect(ADDRESS_PARTITION, 32'h5555_0000, SLVERR);
        write_expect(ADDRESS_CONTROL, 32'd1, SLVERR);
        write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0F00, SLVERR);
        write_expect(ADDRESS_LEG_DATA, 32'd7, SLVERR);
        write_expect(ADDRESS_HOLD_CYCLES, 32'd7, SLVERR);
        read_expect(ADDRESS_STATUS, 32'd0, SLVERR);
        read_expect(ADDRESS_PEAK_VALUE, 32'd0, SLVERR);
        read_expect(ADDRESS_CONTROL, 32'd0, SLVERR);
        read_expect(ADDRESS_ID, 32'h4143_5131, OKAY);
        read_expect(12'h03C, 32'd0, OKAY);
        write_expect(ADDRESS_COMBINE, 32'h0003_0007, OKAY);
        read_expect(ADDRESS_COMBINE, 32'h0003_0007, OKAY);
        write_expect(ADDRESS_LEG_ADDR, 32'd9, OKAY);
      end
      begin
        for (int k = 0; k < 400; k++) begin
          @(posedge clk_core);
          if (command_request) begin
            raised++;
          end
        end
      end
    join
    if (raised != 0 || cfg_total != count_before || leg_total != 0) begin
      fail("a request was raised while the core was in reset");
    end
    rst_core_n = 1'b1;
    core_ticks(40);
    read_expect(ADDRESS_STATUS, 32'd0, OKAY);
    read_expect(ADDRESS_LEG_ADDR, 32'd9, OKAY);
    write_expect(ADDRESS_LEG_DATA, 32'd7, OKAY);
    read_expect(ADDRESS_LEG_ADDR, 32'd10, OKAY);
    if (leg_total != 1 || leg_addresses[0] != 10'd9) begin
      fail("Legendre write after the core reset");
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // crossing with one domain reset at points through a transfer

  int tags_okay [$];
  int tags_issued [$];

  task automatic checked_write(output bit okay);
    logic [1:0] response;
    bit completed;
    int tag;
    tag = next_tag;
    next_tag++;
    tags_issued.push_back(tag);
    axi_write(ADDRESS_PARTITION + 12'h024, tag, 4'hF, response, completed);
    okay = completed && response == OKAY;
    if (okay) begin
      tags_okay.push_back(tag);
      if (executions(tag) != 1) begin
        fail($sformatf("write %h answered OKAY, executed %0d times", tag, executions(tag)));
      end
    end else if (completed && executions(tag) != 0) begin
      fail($sformatf("write %h answered SLVERR without a reset, executed", tag));
    end
  endtask

  task automatic reset_case(input int kind, input int prior, input int offset, input int length,
                            input bit late_in_cycle);
    logic [1:0] response;
    bit completed;
    bit okay;
    bit request_at_reset;
    int tag;
    int executed_at_reset;
    longint handshake;
    logic [31:0] value;

    for (int k = 0; k < prior; k++) begin
      checked_write(okay);
      if (!okay) begin
        fail("write count_before the reset refused");
      end
    end

    tag = next_tag;
    next_tag++;
    tags_issued.push_back(tag);
    request_at_reset = 1'b0;
    executed_at_reset = 0;
    completed = 1'b0;
    fork
      begin
        axi_write(ADDRESS_PARTITION + 12'h024, tag, 4'hF, response, completed);
      end
      begin
        @(posedge clk_core iff (axi_awvalid && axi_awready));
        handshake = cycle;
        repeat (offset) @(posedge clk_core);
        if (late_in_cycle) begin
          #9000;
        end else begin
          #2000;
        end
        request_at_reset = command_request;
        executed_at_reset = executions(tag);
        if (kind != 0) begin
          axi_resets++;
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_arvalid = 1'b0;
          axi_bready = 1'b0;
          axi_rready = 1'b0;
          rst_axi_n = 1'b0;
        end
        if (kind != 1) begin
          rst_core_n = 1'b0;
        end
        repeat (length) @(posedge clk_core);
        #3000;
        rst_axi_n = 1'b1;
        rst_core_n = 1'b1;
      end
    join

    if (executions(tag) > 1) begin
      fail($sformatf("interrupted write %h executed %0d times", tag, executions(tag)));
    end
    if (kind == 0) begin
      if (!completed) begin
        fail("write interrupted by a core reset got no response");
      end else if (request_at_reset && response != SLVERR) begin
        fail($sformatf("core reset while the request was up, response %b", response));
      end else if (response == OKAY && executions(tag) != 1) begin
        fail("write answered OKAY across a core reset was not executed");
      end else if (response == OKAY) begin
        tags_okay.push_back(tag);
      end
      if (executions(tag) == 0 && response != SLVERR) begin
        fail("write never executed but answered OKAY");
      end
    end else if (completed && response == OKAY) begin
      tags_okay.push_back(tag);
    end
    if (!request_at_reset && executed_at_reset == 0 && executions(tag) != 0) begin
      fail($sformatf("write %h executed after a reset that found its request down", tag));
    end

    // an access in the first cycle after the reset ends, repeated while the core is not ready yet
    tick();
    read_value(ADDRESS_ID, value);
    if (value != 32'h4143_5131) begin
      fail("ID after reset");
    end
    okay = 1'b0;
    for (int k = 0; k < 20 && !okay; k++) begin
      checked_write(okay);
    end
    if (!okay) begin
      fail("no write accepted after the reset");
    end
    checked_write(okay);
    if (!okay) begin
      fail("second write after the reset refused");
    end
  endtask

  task automatic test_handshake();
    bit okay;
    string kinds [3] = '{"core", "AXI", "both"};
    int errors_before;
    for (int kind = 0; kind < 3; kind++) begin
      for (int prior = 1; prior <= 2; prior++) begin
        for (int offset = 0; offset < 36; offset++) begin
          for (int length = 1; length <= 7; length += 6) begin
            for (int late = 0; late < 2; late++) begin
              errors_before = errors;
              reset_case(kind, prior, offset, length, late[0]);
              if (errors != errors_before) begin
                $display("  in case: %s reset, %0d writes count_before, offset %0d, length %0d, late %0d", kinds[kind],
                         prior, offset, length, late);
              end
            end
          end
        end
      end
    end

    // nothing executed that was not issued, nothing twice, every OKAY exactly once
    foreach (cfg_seen[tag]) begin
      bit found;
      found = 1'b0;
      foreach (tags_issued[k]) begin
        if (tags_issued[k] == tag) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("cfg write %h was never issued", tag));
      end
      if (cfg_seen[tag] > 1) begin
        fail($sformatf("cfg write %h executed %0d times", tag, cfg_seen[tag]));
      end
    end
    foreach (tags_okay[k]) begin
      if (executions(tags_okay[k]) != 1) begin
        fail($sformatf("OKAY write %h executed %0d times", tags_okay[k], executions(tags_okay[k])));
      end
    end
    $display("handshake: %0d writes issued, %0d answered OKAY, %0d executed", tags_issued.size(), tags_okay.size(),
             cfg_total);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // scheduler

  typedef struct {
    int passes;
    int block;
    int shift;
    int j0;
    int r;
  } dwell_t;

  dwell_t dwells [$];

  task automatic dwell(input int passes, input int block, input int shift, input int j0, input int r,
                       input logic [31:0] control = 32'd2);
    write_expect(ADDRESS_DWELL_CONFIG, 32'(passes | (block << 4) | (shift << 8)), OKAY);
    write_expect(ADDRESS_COMBINE, 32'(j0 | (r << 16)), OKAY);
    write_expect(ADDRESS_CONTROL, control, OKAY);
    dwells.push_back('{passes, block, shift, j0, r});
  endtask

  function automatic int first_pass_of(input int d);
    int count;
    count = 0;
    for (int k = 0; k < d; k++) begin
      count += dwells[k].passes;
    end
    return count;
  endfunction

  // A held readout starts one cycle after plane_drained rises, or five after readout_done (the scheduler ignores
  // the results unit for three cycles after it)
  function automatic bit released(input longint start);
    foreach (drained_log[k]) begin
      if (drained_log[k] == start - 1) begin
        return 1'b1;
      end
    end
    foreach (finished_log[k]) begin
      if (finished_log[k] == start - 5) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit readout_at(input longint start);
    foreach (readout_log[k]) begin
      if (readout_log[k].cycle == start) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // checks every pass and readout against the dwells commanded since the last core reset
  task automatic check_sequence(output longint held);
    int pass_number;
    int readout_number;
    held = 0;
    pass_number = 0;
    readout_number = 0;
    if (pass_log.size() != first_pass_of(dwells.size())) begin
      fail($sformatf("%0d passes for %0d", pass_log.size(), first_pass_of(dwells.size())));
      return;
    end
    if (complete_log.size() != pass_log.size()) begin
      fail($sformatf("%0d completions for %0d passes", complete_log.size(), pass_log.size()));
      return;
    end
    foreach (dwells[d]) begin
      int blocks;
      blocks = (dwells[d].passes + dwells[d].block - 1) / dwells[d].block;
      for (int p = 0; p < dwells[d].passes; p++) begin
        pass_event_t event_now;
        event_now = pass_log[pass_number];
        if (event_now.dwell_first != (p == 0) || event_now.block_first != (p % dwells[d].block == 0)
            || event_now.index != p) begin
          fail($sformatf("dwell %0d pass %0d flags %0d %0d index %0d", d, p, event_now.dwell_first,
                         event_now.block_first, event_now.index));
        end
        if (p > 0 && event_now.cycle != complete_log[pass_number - 1] + 2) begin
          if (event_now.cycle < complete_log[pass_number - 1] + 2 || !readout_at(event_now.cycle)
              || !released(event_now.cycle)) begin
            fail($sformatf("dwell %0d pass %0d starts %0d cycles after the previous pass_done", d, p,
                           event_now.cycle - complete_log[pass_number - 1]));
          end
          held += event_now.cycle - (complete_log[pass_number - 1] + 2);
        end
        if (pass_number > 0 && p == 0 && event_now.cycle < complete_log[pass_number - 1] + 2) begin
          fail($sformatf("dwell %0d starts %0d cycles after the previous pass_done", d,
                         event_now.cycle - complete_log[pass_number - 1]));
        end
        pass_number++;
      end
      for (int b = 0; b < blocks; b++) begin
        readout_event_t readout;
        int last_pass;
        if (readout_number >= readout_log.size()) begin
          fail($sformatf("dwell %0d block %0d never read out", d, b));
          return;
        end
        readout = readout_log[readout_number];
        readout_number++;
        if (readout.j0 != dwells[d].j0 || readout.r != dwells[d].r || readout.shift != dwells[d].shift
            || readout.first != (b == 0) || readout.last != (b == blocks - 1) || readout.dwell != d % 256
            || readout.block != b) begin
          fail($sformatf("dwell %0d block %0d descriptor j0 %0d r %0d shift %0d first %0d last %0d dwell %0d block %0d",
                         d, b, readout.j0, readout.r, readout.shift, readout.first, readout.last,
                         readout.dwell, readout.block));
        end
        last_pass = first_pass_of(d) + ((b + 1) * dwells[d].block < dwells[d].passes
                                        ? (b + 1) * dwells[d].block : dwells[d].passes) - 1;
        if (b < blocks - 1) begin
          if (readout.cycle != pass_log[last_pass + 1].cycle) begin
            fail($sformatf("dwell %0d block %0d readout not with the next pass", d, b));
          end
        end else begin
          bit carried;
          carried = (d + 1 < dwells.size()) && pass_log[last_pass + 1].cycle == readout.cycle;
          if (!carried) begin
            foreach (pass_log[k]) begin
              if (pass_log[k].cycle == readout.cycle) begin
                fail($sformatf("dwell %0d final readout with a pass of another dwell", d));
              end
            end
            if (d + 1 < dwells.size() && readout.cycle > pass_log[last_pass + 1].cycle) begin
              fail($sformatf("dwell %0d final readout after the next dwell started", d));
            end
          end
          if (readout.cycle < complete_log[last_pass] + 2) begin
            fail($sformatf("dwell %0d final readout count_before its last pass ended", d));
          end
          held += readout.cycle - (complete_log[last_pass] + 2);
          if (readout.cycle > complete_log[last_pass] + 2 && !released(readout.cycle)) begin
            fail($sformatf("dwell %0d final readout held, but not released by the results unit", d));
          end
        end
      end
    end
    if (readout_number != readout_log.size()) begin
      fail($sformatf("%0d readouts for %0d", readout_log.size(), readout_number));
    end

    // captures never fall inside a dwell's passes
    foreach (capture_log[k]) begin
      foreach (dwells[d]) begin
        int first;
        int last;
        first = first_pass_of(d);
        last = first + dwells[d].passes - 1;
        if (capture_log[k] >= pass_log[first].cycle && capture_log[k] <= complete_log[last]) begin
          fail($sformatf("capture at %0d inside dwell %0d", capture_log[k], d));
        end
      end
    end
  endtask

  task automatic clear_logs();
    pass_log.delete();
    complete_log.delete();
    readout_log.delete();
    capture_log.delete();
    drained_log.delete();
    snapshot_log.delete();
    finished_log.delete();
    dwells.delete();
    done_gathered = 4'd0;
  endtask

  task automatic wait_passes(input int count);
    for (int k = 0; k < 400000 && pass_log.size() < count; k++) begin
      core_ticks(1);
    end
    if (pass_log.size() < count) begin
      fail($sformatf("only %0d passes of %0d", pass_log.size(), count));
    end
  endtask

  task automatic status_bit(input int position, input bit expected, input string what);
    logic [31:0] value;
    read_value(ADDRESS_STATUS, value);
    if (value[position] != expected) begin
      fail($sformatf("%s: STATUS %h", what, value));
    end
  endtask

  task automatic test_scheduler();
    logic [31:0] value;
    longint held;
    longint hold_before;
    int capture_number;
    int dwell_number;

    // a dwell with no snapshot waits, then starts one cycle after the capture completes
    dwell(3, 2, 7, 5, 3);
    core_ticks(500);
    if (pass_log.size() != 0) begin
      fail("dwell started without a snapshot");
    end
    status_bit(STATUS_DWELL_QUEUED, 1'b1, "dwell waiting for a snapshot");
    status_bit(STATUS_DWELL_BUSY, 1'b0, "dwell waiting for a snapshot");
    write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
    status_bit(STATUS_CAPTURE_BUSY, 1'b1, "capture running");
    wait_passes(1);
    if (snapshot_log.size() != 1 || pass_log[0].cycle != snapshot_log[0] + 1) begin
      fail("first dwell did not start right after the snapshot");
    end
    status_bit(STATUS_DWELL_BUSY, 1'b1, "dwell running");
    wait_idle();
    read_expect(ADDRESS_DWELL_COUNT, 32'd1, OKAY);
    read_expect(ADDRESS_SNAPSHOT_END, 32'd40960, OKAY);

    // back to back dwells, a third one refused while the second waits
    dwell(7, 3, 17, 300, 9);
    dwell(2, 1, 31, 511, 0);
    status_bit(STATUS_DWELL_QUEUED, 1'b1, "second dwell queued");
    status_bit(STATUS_DWELL_BUSY, 1'b1, "first dwell running");
    write_expect(ADDRESS_CONTROL, 32'd2, SLVERR);
    status_bit(STATUS_COMMAND_REFUSED, 1'b1, "dwell refused");
    write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0800, OKAY);
    wait_idle();

    // a slow drain holds the next dwell's first pass and the readout window
    drain_length = 3000;
    dwell(1, 1, 2, 10, 1);
    dwell(1, 4, 3, 20, 2);
    wait_passes(first_pass_of(dwells.size() - 1) + 1);
    dwell(2, 2, 4, 30, 4);
    wait_idle();
    drain_length = 40;
    check_sequence(held);
    read_value(ADDRESS_HOLD_CYCLES, value);
    if (held == 0 || value != held) begin
      fail($sformatf("HOLD_CYCLES %0d, held %0d", value, held));
    end
    $display("scheduler: %0d cycles held for the plane to drain", held);

    // a capture during a dwell waits for its last pass, and the dwell behind it for the new snapshot
    dwell(3, 3, 5, 40, 5);
    wait_passes(first_pass_of(dwells.size() - 1) + 1);
    capture_number = capture_log.size();
    write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
    dwell(1, 1, 6, 50, 6);
    wait_idle();
    dwell_number = dwells.size() - 2;
    if (capture_log.size() != capture_number + 1
        || capture_log[capture_number] <= complete_log[first_pass_of(dwell_number) + 2]) begin
      fail("capture during a dwell not deferred to its end");
    end
    if (pass_log[first_pass_of(dwell_number + 1)].cycle != snapshot_log[snapshot_log.size() - 1] + 1) begin
      fail("dwell after a capture did not wait for the new snapshot");
    end

    // a capture behind a queued dwell waits for that dwell too
    dwell(2, 1, 7, 60, 7);
    dwell(1, 1, 8, 70, 8);
    capture_number = capture_log.size();
    write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
    status_bit(STATUS_CAPTURE_BUSY, 1'b1, "capture behind a queued dwell");
    wait_passes(first_pass_of(dwells.size() - 1) + 1);
    dwell(2, 2, 9, 80, 9, 32'd2);
    wait_idle();
    dwell_number = dwells.size() - 2;
    if (capture_log.size() != capture_number + 1
        || capture_log[capture_number] <= complete_log[first_pass_of(dwell_number)]) begin
      fail("capture behind a queued dwell came too early");
    end
    if (pass_log[first_pass_of(dwell_number + 1)].cycle != snapshot_log[snapshot_log.size() - 1] + 1) begin
      fail("dwell behind a capture did not wait for the new snapshot");
    end

    // capture and dwell in one write: the dwell uses the new snapshot
    capture_number = capture_log.size();
    dwell(1, 1, 10, 90, 0, 32'd3);
    wait_idle();
    if (capture_log.size() != capture_number + 1
        || pass_log[first_pass_of(dwells.size() - 1)].cycle != snapshot_log[snapshot_log.size() - 1] + 1) begin
      fail("capture and dwell in one write");
    end

    // readouts longer than a pass hold passes inside a dwell, and a capture must still wait for the dwell's end
    readout_length = 2600;
    dwell(3, 1, 15, 140, 5);
    wait_passes(first_pass_of(dwells.size() - 1) + 1);
    capture_number = capture_log.size();
    write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
    wait_idle();
    readout_length = 1100;
    dwell_number = dwells.size() - 1;
    if (capture_log.size() != capture_number + 1
        || capture_log[capture_number] <= complete_log[first_pass_of(dwell_number) + 2]) begin
      fail("capture between held passes of a dwell");
    end

    // lockstep: one partition a cycle late
    status_bit(STATUS_LOCKSTEP_ERROR, 1'b0, "count_before the lockstep case");
    pass_skew[2] = 1;
    dwell(2, 1, 11, 100, 1);
    wait_idle();
    pass_skew[2] = 0;
    status_bit(STATUS_LOCKSTEP_ERROR, 1'b1, "partition out of lockstep");
    write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0800, OKAY);
    status_bit(STATUS_LOCKSTEP_ERROR, 1'b1, "clearing another bit");
    write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0100, OKAY);
    status_bit(STATUS_LOCKSTEP_ERROR, 1'b0, "lockstep error cleared");
    write_expect(ADDRESS_STATUS_CLEAR, 32'h0000_0200, OKAY);
    if (saturated_clears != 1) begin
      fail("saturated_clear");
    end

    // an AXI reset in the middle of a dwell leaves it running
    dwell(3, 1, 12, 110, 2);
    wait_passes(first_pass_of(dwells.size() - 1) + 1);
    axi_resets++;
    rst_axi_n = 1'b0;
    core_ticks(5);
    rst_axi_n = 1'b1;
    tick();
    wait_idle();

    check_sequence(held);
    read_value(ADDRESS_HOLD_CYCLES, value);
    if (value != held) begin
      fail($sformatf("HOLD_CYCLES %0d, held %0d", value, held));
    end
    read_value(ADDRESS_DWELL_COUNT, value);
    if (value != 32'(dwells.size())) begin
      fail($sformatf("DWELL_COUNT %0d after %0d dwells", value, dwells.size()));
    end
    $display("scheduler: %0d dwells, %0d passes, %0d readouts, %0d captures checked", dwells.size(),
             pass_log.size(), readout_log.size(), capture_log.size());

    // a core reset in the middle of a dwell; afterwards dwell numbers start again from 0
    dwell(3, 1, 13, 120, 3);
    wait_passes(first_pass_of(dwells.size() - 1) + 2);
    rst_core_n = 1'b0;
    core_ticks(3);
    rst_core_n = 1'b1;
    core_ticks(40);
    clear_logs();
    read_expect(ADDRESS_STATUS, 32'd0, OKAY);
    read_expect(ADDRESS_DWELL_COUNT, 32'd0, OKAY);
    read_expect(ADDRESS_HOLD_CYCLES, 32'd0, OKAY);
    dwell(2, 1, 14, 130, 4, 32'd3);
    wait_idle();
    check_sequence(held);
    read_expect(ADDRESS_DWELL_COUNT, 32'd1, OKAY);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // a capture while one runs

  task automatic test_capture();
    int capture_number;
    int snapshot_number;
    logic [31:0] value;

    // no dwell queued or running, so the second capture is issued at once and restarts the first
    capture_number = capture_log.size();
    snapshot_number = snapshot_log.size();
    write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
    core_ticks(300);
    read_expect(ADDRESS_STATUS, 32'h0000_0002, OKAY);
    write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
    wait_idle();
    if (capture_log.size() != capture_number + 2 || snapshot_log.size() != snapshot_number + 1) begin
      fail($sformatf("%0d captures and %0d snapshots for two capture commands", capture_log.size() - capture_number,
                     snapshot_log.size() - snapshot_number));
    end else if (capture_log[capture_number + 1] > capture_log[capture_number] + capture_length
                 || snapshot_log[snapshot_number] < capture_log[capture_number + 1] + capture_length) begin
      fail($sformatf("second capture at %0d cycles after the first, snapshot %0d cycles after the first",
                     capture_log[capture_number + 1] - capture_log[capture_number],
                     snapshot_log[snapshot_number] - capture_log[capture_number]));
    end
    read_expect(ADDRESS_SNAPSHOT_END, 32'd40960, OKAY);
    if (capture_log.size() >= capture_number + 2) begin
      $display("capture: second capture_start %0d cycles after the first", capture_log[capture_number + 1]
               - capture_log[capture_number]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // core reset asserted just before an AXI handshake

  task automatic test_reset_edge();
    logic [11:0] read_addresses [8] = '{ADDRESS_STATUS, ADDRESS_DWELL_COUNT, ADDRESS_SNAPSHOT_END,
                                        ADDRESS_HOLD_CYCLES, ADDRESS_PEAK_VALUE, ADDRESS_PEAK_LAG,
                                        ADDRESS_SECOND_VALUE, ADDRESS_SECOND_LAG};
    logic [11:0] write_addresses [4] = '{ADDRESS_PARTITION + 12'h044, ADDRESS_CONTROL, ADDRESS_STATUS_CLEAR,
                                         ADDRESS_LEG_DATA};
    int wrong = 0;
    for (int lead = 1; lead <= 18; lead++) begin
      for (int write = 0; write < 2; write++) begin
        logic [11:0] address;
        logic [31:0] data;
        logic [1:0] response;
        bit completed;
        bit handshake_next;
        int tag;
        int errors_before;
        string access;
        errors_before = errors;
        access = write ? "write" : "read";
        address = write ? write_addresses[lead % 4] : read_addresses[lead % 8];
        tag = next_tag;
        next_tag++;

        // core armed with a capture running
        write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
        read_expect(ADDRESS_STATUS, 32'h0000_0002, OKAY);

        // Valid 1 ns after a clk_axi edge, and the reset lead ns before the handshake's edge. The slave raises
        // arready while idle, and awready with wready one edge after both valids.
        tick();
        fork
          begin
            if (write) begin
              axi_write(address, (address == ADDRESS_PARTITION + 12'h044) ? tag : 32'd1, 4'hF, response, completed);
              data = 32'd0;
            end else begin
              axi_read(address, data, response, completed);
            end
          end
          begin
            #(18550 - 1000 * lead + (write ? 19550 : 0));
            handshake_next = write ? (axi_awvalid && axi_awready && axi_wvalid && axi_wready)
                                   : (axi_arvalid && axi_arready);
            rst_core_n = 1'b0;
          end
        join
        if (!handshake_next) begin
          fail($sformatf("%s of %h: no handshake at the edge after the reset", access, address));
        end
        if (completed && (response !== SLVERR || data !== 32'd0)) begin
          fail($sformatf("%s of %h with rst_core_n falling %0d ns before the handshake: %h with %b, expected 0 with %b",
                         access, address, lead, data, response, SLVERR));
        end

        // held for 147 ns at least, then the core armed again
        core_ticks(16);
        rst_core_n = 1'b1;
        core_ticks(40);
        if (executions(tag) != 0) begin
          fail($sformatf("write %h refused but executed", tag));
        end
        if (errors != errors_before) begin
          wrong++;
        end
      end
    end
    $display("reset edge: %0d of 36 accesses with rst_core_n falling 1 to 18 ns before the handshake not refused",
             wrong);
  endtask

  // ---------------------------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "axi";
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    reset_both();
    core_ticks(40);
    tick();
    case (test_name)
      "axi": test_axi();
      "slverr": test_slverr();
      "handshake": test_handshake();
      "scheduler": test_scheduler();
      "capture": test_capture();
      "reset_edge": test_reset_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("TEST %s phase %0d PASS", test_name, phase);
    end else begin
      $display("TEST %s phase %0d FAIL (%0d errors)", test_name, phase, errors);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("TEST %s phase %0d FAIL (watchdog)", test_name, phase);
    $finish;
  end

endmodule
