// Front-end sample registers and the Gray-pointer FIFO into the core clock.
// The write side registers the four sample ports on every clk_fe edge once its reset synchroniser has released,
// and writes one 16-bit entry an edge. The core side pops an entry in every cycle in which the synchronised
// write pointer differs from its own, which is five times as often as entries arrive, so the FIFO never fills.
// rst_fe_n reaches the core side only through a synchroniser, whose output flushes the read pointer at one edge.
module acq_sample_fifo (
  input  logic clk_fe,
  input  logic rst_fe_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_core_raw_n,
  input  logic test_mode,
  input  logic [3:0] fe_l1c_i,
  input  logic [3:0] fe_l1c_q,
  input  logic [3:0] fe_l5_i,
  input  logic [3:0] fe_l5_q,
  output logic flush,
  output logic sample_valid,
  output logic [15:0] sample_data
);

  logic write_reset_request_n;
  logic write_reset_n;
  logic input_valid;
  logic [15:0] input_sample;
  logic [15:0] memory [8];
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_core;
  logic fe_running;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic pop;

  // write side reset
  // Either raw reset clears the write side, so the two pointers always restart together, and raw sample 0 is
  // counted from the later of the two releases. The read side, on the synchronised core reset, is released two
  // core cycles after rst_core_n, well before the write side's first entry.
  assign write_reset_request_n = rst_fe_n & rst_core_raw_n;

  acq_reset_sync u_write_reset (
    .clk(clk_fe),
    .rst_n(write_reset_request_n),
    .test_mode(test_mode),
    .rst_sync_n(write_reset_n)
  );

  // input registers
  // The first edge after the synchroniser releases (the third after reset rises) takes raw sample 0.
  always_ff @(posedge clk_fe or negedge write_reset_n) begin
    if (!write_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_fe) begin
    input_sample <= {fe_l5_q, fe_l5_i, fe_l1c_q, fe_l1c_i};
  end

  // write port
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_fe) begin
    if (input_valid) begin
      memory[write_pointer[2:0]] <= input_sample;
    end
  end

  always_ff @(posedge clk_fe or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (input_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // crossings into the core clock
  acq_bit_sync u_fe_running_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(rst_fe_n),
    .q(fe_running)
  );

  assign flush = ~fe_running;

  for (genvar k = 0; k < 4; k++) begin : g_write_gray_sync
    acq_bit_sync u_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(write_gray[k]),
      .q(write_gray_core[k])
    );
  end

  // read port
  assign pop = (write_gray_core != read_gray);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      sample_valid <= 1'b0;
    end else if (flush) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      sample_data <= memory[read_pointer[2:0]];
    end
  end

endmodule
