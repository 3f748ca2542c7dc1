// Register file on the AXI clock.
// It holds the identity, the dwell and combine settings and the Legendre address, and reads the core's own
// registers directly, since the two clocks are synchronous. Commands (control, status clear, Legendre data and
// partition registers) are latched into a payload that stays unchanged while the request to the core is up, and
// the write is answered when the crossing completes. Every core-side address answers SLVERR while the core is not
// ready, which a core reset makes it at once through core_running, ahead of the armed level's synchroniser.
module acq_register_file (
  input  logic clk,
  input  logic rst_n,

  input  logic [11:0] address,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strobe,
  input  logic read_request,
  output logic [31:0] read_data,
  output logic read_error,
  input  logic write_request,
  output logic write_done,
  output logic write_error,

  output logic command_start,
  input  logic command_done,
  input  logic command_error,
  input  logic core_ready,
  input  logic core_running,

  output logic command_control,
  output logic command_status_clear,
  output logic command_legendre,
  output logic command_partition,
  output logic [31:0] command_data,
  output logic [1:0] command_partition_index,
  output logic [2:0] command_register,
  output logic [9:0] command_leg_address,
  output logic [3:0] command_passes,
  output logic [3:0] command_block,
  output logic [4:0] command_shift,
  output logic [8:0] command_j0,
  output logic [3:0] command_r,

  input  logic [11:0] status,
  input  logic [31:0] hold_cycles,
  input  logic [31:0] snapshot_end,
  input  logic [31:0] peak_value,
  input  logic [8:0] peak_lag,
  input  logic [7:0] peak_dwell,
  input  logic [31:0] second_value,
  input  logic [8:0] second_lag,
  input  logic [31:0] dwell_count
);

  localparam logic [31:0] IDENTITY = 32'h4143_5131;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_STATUS_CLEAR = 10'h003;
  localparam logic [9:0] WORD_DWELL_CONFIG = 10'h004;
  localparam logic [9:0] WORD_COMBINE = 10'h005;
  localparam logic [9:0] WORD_HOLD_CYCLES = 10'h006;
  localparam logic [9:0] WORD_SNAPSHOT_END = 10'h007;
  localparam logic [9:0] WORD_PEAK_VALUE = 10'h008;
  localparam logic [9:0] WORD_PEAK_LAG = 10'h009;
  localparam logic [9:0] WORD_SECOND_VALUE = 10'h00A;
  localparam logic [9:0] WORD_SECOND_LAG = 10'h00B;
  localparam logic [9:0] WORD_LEG_ADDR = 10'h00C;
  localparam logic [9:0] WORD_LEG_DATA = 10'h00D;
  localparam logic [9:0] WORD_DWELL_COUNT = 10'h00E;

  logic [9:0] word;
  logic partition_space;
  logic is_command;
  logic is_core_register;
  logic core_side;
  logic core_available;

  logic [3:0] dwell_passes;
  logic [3:0] dwell_block;
  logic [4:0] dwell_shift;
  logic [8:0] combine_j0;
  logic [3:0] combine_r;
  logic [9:0] leg_address;

  logic command_busy;
  logic legendre_busy;

  // byte offsets, and the strobe of a byte that no plain register has, select nothing
  logic [2:0] access_unused;
  assign access_unused = {address[1:0], write_strobe[3]};

  // address decode
  assign word = address[11:2];
  assign partition_space = (address[11:7] == 5'b00010);

  always_comb begin
    is_command = partition_space;
    is_core_register = 1'b0;
    case (word)
      WORD_CONTROL,
      WORD_STATUS_CLEAR,
      WORD_LEG_DATA: begin
        is_command = 1'b1;
      end
      WORD_STATUS,
      WORD_HOLD_CYCLES,
      WORD_SNAPSHOT_END,
      WORD_PEAK_VALUE,
      WORD_PEAK_LAG,
      WORD_SECOND_VALUE,
      WORD_SECOND_LAG,
      WORD_DWELL_COUNT: begin
        is_core_register = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign core_side = is_command || is_core_register;
  assign core_available = core_ready && core_running;

  // read mux, core values taken straight from their core-domain registers
  always_comb begin
    read_data = 32'd0;
    case (word)
      WORD_ID: read_data = IDENTITY;
      WORD_STATUS: read_data = {20'd0, status};
      WORD_DWELL_CONFIG: read_data = {19'd0, dwell_shift, dwell_block, dwell_passes};
      WORD_COMBINE: read_data = {12'd0, combine_r, 7'd0, combine_j0};
      WORD_HOLD_CYCLES: read_data = hold_cycles;
      WORD_SNAPSHOT_END: read_data = snapshot_end;
      WORD_PEAK_VALUE: read_data = peak_value;
      WORD_PEAK_LAG: read_data = {8'd0, peak_dwell, 7'd0, peak_lag};
      WORD_SECOND_VALUE: read_data = second_value;
      WORD_SECOND_LAG: read_data = {23'd0, second_lag};
      WORD_LEG_ADDR: read_data = {22'd0, leg_address};
      WORD_DWELL_COUNT: read_data = dwell_count;
      default: read_data = 32'd0;
    endcase
    if (core_side && !core_available) begin
      read_data = 32'd0;
    end
  end

  assign read_error = read_request && core_side && !core_available;

  assign command_start = write_request && is_command && core_running;

  // plain registers, byte strobes honoured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_passes <= 4'd0;
      dwell_block <= 4'd0;
      dwell_shift <= 5'd0;
      combine_j0 <= 9'd0;
      combine_r <= 4'd0;
    end else if (write_request) begin
      if (word == WORD_DWELL_CONFIG && write_strobe[0]) begin
        dwell_passes <= write_data[3:0];
        dwell_block <= write_data[7:4];
      end
      if (word == WORD_DWELL_CONFIG && write_strobe[1]) begin
        dwell_shift <= write_data[12:8];
      end
      if (word == WORD_COMBINE && write_strobe[0]) begin
        combine_j0[7:0] <= write_data[7:0];
      end
      if (word == WORD_COMBINE && write_strobe[1]) begin
        combine_j0[8] <= write_data[8];
      end
      if (word == WORD_COMBINE && write_strobe[2]) begin
        combine_r <= write_data[19:16];
      end
    end
  end

  // Legendre address, advanced by each Legendre word the core took
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_address <= 10'd0;
    end else if (write_request && word == WORD_LEG_ADDR) begin
      if (write_strobe[0]) begin
        leg_address[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        leg_address[9:8] <= write_data[9:8];
      end
    end else if (command_done && legendre_busy && !command_error) begin
      leg_address <= leg_address + 10'd1;
    end
  end

  // The payload has no reset, so an AXI reset never changes it under a request that the core may still be
  // sampling.
  always_ff @(posedge clk) begin
    if (command_start) begin
      command_control <= (word == WORD_CONTROL);
      command_status_clear <= (word == WORD_STATUS_CLEAR);
      command_legendre <= (word == WORD_LEG_DATA);
      command_partition <= partition_space;
      command_data <= write_data;
      command_partition_index <= address[6:5];
      command_register <= address[4:2];
      command_leg_address <= leg_address;
      command_passes <= dwell_passes;
      command_block <= dwell_block;
      command_shift <= dwell_shift;
      command_j0 <= combine_j0;
      command_r <= combine_r;
    end
  end

  // write completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      legendre_busy <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_done <= 1'b0;
      if (command_start) begin
        command_busy <= 1'b1;
        legendre_busy <= (word == WORD_LEG_DATA);
      end else if (write_request) begin
        write_done <= 1'b1;
        write_error <= core_side && !core_available;
      end else if (command_busy && command_done) begin
        command_busy <= 1'b0;
        legendre_busy <= 1'b0;
        write_done <= 1'b1;
        write_error <= command_error;
      end
    end
  end

endmodule
