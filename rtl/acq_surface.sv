// Energy surface: two 512-lag planes in one single-port SRAM, addressed {plane, lag}.
// During a readout every lag costs a read two cycles after its energies arrive and a write three cycles later,
// so reads fall in even and writes in odd cycles of the lag stream. The first block of a dwell writes without
// reading. Every cycle that the readout leaves free may serve a plane read for the report stream.
module acq_surface (
  input  logic clk,
  input  logic pipeline_clk,
  input  logic rst_n,
  input  logic readout_start,
  input  logic arrival,
  input  logic first_block,
  input  logic accumulate_plane,
  input  logic [33:0] total,
  input  logic plane_read_request,
  input  logic [8:0] plane_read_lag,
  output logic plane_read_grant,
  output logic plane_data_valid,
  output logic [31:0] read_data,
  output logic sum_valid,
  output logic [31:0] sum,
  output logic [8:0] sum_lag,
  input  logic saturated_clear,
  output logic saturated
);

  // lag stages 1 to 5 after the energies reach the pins
  logic [5:1] lag_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= '0;
    end else begin
      lag_valid <= {lag_valid[4:1], arrival};
    end
  end

  assign sum_valid = lag_valid[5];

  // read and write lag counters
  logic [8:0] read_lag;
  logic [8:0] write_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lag <= '0;
      write_lag <= '0;
    end else if (readout_start) begin
      read_lag <= '0;
      write_lag <= '0;
    end else begin
      if (lag_valid[1]) begin
        read_lag <= read_lag + 9'd1;
      end
      if (lag_valid[4]) begin
        write_lag <= write_lag + 9'd1;
      end
    end
  end

  // port arbitration, one cycle ahead
  logic combine_read;
  logic combine_write;

  assign combine_read = lag_valid[1] & ~first_block;
  assign combine_write = lag_valid[4];
  assign plane_read_grant = plane_read_request & ~combine_read & ~combine_write;

  logic access_enable;
  logic access_write;
  logic [9:0] access_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
    end else begin
      access_enable <= combine_read | combine_write | plane_read_request;
      access_write <= combine_write;
      if (combine_read) begin
        access_address <= {accumulate_plane, read_lag};
      end else if (combine_write) begin
        access_address <= {accumulate_plane, write_lag};
      end else if (plane_read_request) begin
        access_address <= {~accumulate_plane, plane_read_lag};
      end
    end
  end

  // the write address names the lag of the sum being written
  assign sum_lag = access_address[8:0];

  logic [31:0] sram_read_data;

  acq_sram_1p_1024x32 u_sram (
    .clk(clk),
    .enable(access_enable),
    .write(access_write),
    .address(access_address),
    .write_data(sum),
    .read_data(sram_read_data)
  );

  // read data capture at the macro pins
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // plane read returns
  logic plane_access;
  logic plane_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_access <= 1'b0;
      plane_output <= 1'b0;
      plane_data_valid <= 1'b0;
    end else begin
      plane_access <= plane_read_grant;
      plane_output <= plane_access;
      plane_data_valid <= plane_output;
    end
  end

  // saturating sum
  logic [33:0] total_held;
  logic [31:0] previous;
  logic [34:0] combined;
  logic clipped;
  logic sum_clipped;

  assign previous = first_block ? 32'd0 : read_data;
  assign combined = 35'(total_held) + 35'(previous);
  assign clipped = |combined[34:32];

  always_ff @(posedge pipeline_clk) begin
    total_held <= total;
    sum <= clipped ? 32'hffff_ffff : combined[31:0];
    sum_clipped <= clipped;
  end

  // sticky flag, a clip in the cycle of a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (sum_valid & sum_clipped) begin
      saturated <= 1'b1;
    end else if (saturated_clear) begin
      saturated <= 1'b0;
    end
  end

  // lags are two cycles apart, so a read and a write never want the same cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(combine_read && combine_write));

endmodule
