// Coherent sums S_a and S_b of 512 lags in the single-port 1024x64 SRAM, address {lag, word}.
// Each lag costs one access on arrival (read of its own word, or zero to the other word on a
// block's first pass) and one write three or four cycles later, when the port is free.
// The energy unit reads through the same port while no pass is writing, and the SRAM's read
// data goes straight into one capture register that both users share.
module acq_coherent_accumulator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pass_start,
  input  logic [2:0] block_pass,
  input  logic [2:0] boundary,
  input  logic lag_valid,
  input  logic [8:0] lag_index,
  input  logic [31:0] lag_value,
  input  logic lag_done,
  input  logic energy_read,
  input  logic [9:0] energy_address,
  output logic [63:0] read_data,
  output logic pass_complete
);

  logic accumulator_clk;
  logic capture_clk;
  logic own_word;
  logic first_pass;
  logic fresh_word;
  logic read_own;

  logic arrive_valid;
  logic arrive_done;
  logic [8:0] arrive_lag;
  logic [31:0] arrive_value;
  logic arrive_read;
  logic arrive_zero;
  logic done_seen;

  logic wait_valid;
  logic wait_read;
  logic [8:0] wait_lag;
  logic [31:0] wait_value;

  logic sum_valid;
  logic sum_read;
  logic [8:0] sum_lag;
  logic [31:0] sum_value;
  logic [31:0] sum_i;
  logic [31:0] sum_q;

  logic write_valid;
  logic [8:0] write_lag;
  logic [63:0] write_sum;
  logic write_now;

  logic sram_enable;
  logic sram_write;
  logic [9:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic read_last;

  // Pass policy. A block's first pass writes its own word and zeroes the other, the boundary
  // pass writes S_b without reading, and every other pass reads, adds and writes back.
  assign own_word = (block_pass >= boundary);
  assign first_pass = (block_pass == 3'd0);
  assign fresh_word = (block_pass == boundary);
  assign read_own = !first_pass && !fresh_word;

  acq_clock_gate u_gate (
    .clk(clk),
    .enable(lag_valid | arrive_valid | wait_valid | sum_valid),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  acq_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_last),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_done <= 1'b0;
      wait_valid <= 1'b0;
      wait_read <= 1'b0;
      sum_valid <= 1'b0;
      sum_read <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      arrive_valid <= lag_valid;
      arrive_done <= lag_done;
      wait_valid <= arrive_valid;
      wait_read <= arrive_read;
      sum_valid <= wait_valid;
      sum_read <= wait_read;
      if (sum_valid) begin
        write_valid <= 1'b1;
      end else if (write_now) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else if (pass_start || pass_complete) begin
      done_seen <= 1'b0;
    end else if (arrive_done) begin
      done_seen <= 1'b1;
    end
  end

  // pipeline data
  always_ff @(posedge accumulator_clk) begin
    arrive_lag <= lag_index;
    arrive_value <= lag_value;
    wait_lag <= arrive_lag;
    wait_value <= arrive_value;
    sum_lag <= wait_lag;
    sum_value <= wait_value;
    if (sum_valid) begin
      write_lag <= sum_lag;
      write_sum <= {sum_q, sum_i};
    end
  end

  assign sum_i = (sum_read ? read_data[31:0] : 32'd0) + {{16{sum_value[15]}}, sum_value[15:0]};
  assign sum_q = (sum_read ? read_data[63:32] : 32'd0) + {{16{sum_value[31]}}, sum_value[31:16]};

  // SRAM port: energy read, then the arriving lag's access, then the waiting write
  assign arrive_read = arrive_valid && read_own;
  assign arrive_zero = arrive_valid && first_pass;
  assign write_now = write_valid && !energy_read && !arrive_read && !arrive_zero;

  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b0;
    sram_address = {write_lag, own_word};
    sram_write_data = write_sum;
    if (energy_read) begin
      sram_address = energy_address;
    end else if (arrive_read) begin
      sram_address = {arrive_lag, own_word};
    end else if (arrive_zero) begin
      sram_write = 1'b1;
      sram_address = {arrive_lag, !own_word};
      sram_write_data = '0;
    end else if (write_now) begin
      sram_write = 1'b1;
    end else begin
      sram_enable = 1'b0;
    end
  end

  acq_sram_1p_1024x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // read capture, clocked only after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= sram_enable && !sram_write;
    end
  end

  always_ff @(posedge capture_clk) begin
    read_data <= sram_read_data;
  end

  assign pass_complete = done_seen && !arrive_valid && !wait_valid && !sum_valid && (!write_valid || write_now);

endmodule
