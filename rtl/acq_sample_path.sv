// Sample path of the engine: front end, FIFO, decimator, capture rings, sample buses and Legendre server
module acq_sample_path (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_core_raw_n,
  input  logic clk_fe,
  input  logic rst_fe_n,
  input  logic [3:0] fe_l1c_i,
  input  logic [3:0] fe_l1c_q,
  input  logic [3:0] fe_l5_i,
  input  logic [3:0] fe_l5_q,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_start,
  output logic snapshot_valid,
  output logic capture_busy,
  output logic [31:0] snapshot_end,
  input  logic pass_start,
  input  logic [2:0] pass_index,
  output logic [31:0] l1c_smp_data,
  output logic l1c_smp_valid,
  output logic [31:0] l5_smp_data,
  output logic l5_smp_valid,
  input  logic [1:0] leg_req,
  input  logic [13:0] leg_start0,
  input  logic [13:0] leg_start1,
  input  logic [13:0] leg_offset0,
  input  logic [13:0] leg_offset1,
  output logic [1:0] leg_valid,
  output logic [1:0] leg_bits0,
  output logic [1:0] leg_bits1,
  input  logic leg_write,
  input  logic [9:0] leg_write_address,
  input  logic [15:0] leg_write_data
);

  logic flush;
  logic sample_valid;
  logic [15:0] sample_data;
  logic l5_valid;
  logic [7:0] l5_sample;
  logic l1c_valid;
  logic [7:0] l1c_sample;
  logic [9:0] l1c_oldest;
  logic [9:0] l5_oldest;
  logic l1c_write;
  logic [9:0] l1c_write_address;
  logic [31:0] l1c_write_data;
  logic l5_write;
  logic [9:0] l5_write_address;
  logic [31:0] l5_write_data;
  logic ring_clock;
  logic read_enable;
  logic [9:0] l1c_read_address;
  logic [9:0] l5_read_address;
  logic [31:0] l1c_read_data;
  logic [31:0] l5_read_data;

  // front end and crossing
  acq_sample_fifo u_fifo (
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_core_raw_n(rst_core_raw_n),
    .test_mode(test_mode),
    .fe_l1c_i(fe_l1c_i),
    .fe_l1c_q(fe_l1c_q),
    .fe_l5_i(fe_l5_i),
    .fe_l5_q(fe_l5_q),
    .flush(flush),
    .sample_valid(sample_valid),
    .sample_data(sample_data)
  );

  acq_decimator u_decimator (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .flush(flush),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .l5_valid(l5_valid),
    .l5_sample(l5_sample),
    .l1c_valid(l1c_valid),
    .l1c_sample(l1c_sample)
  );

  // capture rings
  acq_ring_writer u_writer (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .flush(flush),
    .l5_valid(l5_valid),
    .l5_sample(l5_sample),
    .l1c_valid(l1c_valid),
    .l1c_sample(l1c_sample),
    .capture_start(capture_start),
    .snapshot_valid(snapshot_valid),
    .capture_busy(capture_busy),
    .snapshot_end(snapshot_end),
    .l1c_oldest(l1c_oldest),
    .l5_oldest(l5_oldest),
    .l1c_write(l1c_write),
    .l1c_write_address(l1c_write_address),
    .l1c_write_data(l1c_write_data),
    .l5_write(l5_write),
    .l5_write_address(l5_write_address),
    .l5_write_data(l5_write_data)
  );

  acq_sram_2p_1024x32 u_ring_l1c (
    .a_clk(clk_core),
    .a_enable(l1c_write),
    .a_write(l1c_write),
    .a_address(l1c_write_address),
    .a_write_data(l1c_write_data),
    .a_read_data(),
    .b_clk(ring_clock),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_address(l1c_read_address),
    .b_write_data(32'd0),
    .b_read_data(l1c_read_data)
  );

  acq_sram_2p_1024x32 u_ring_l5 (
    .a_clk(clk_core),
    .a_enable(l5_write),
    .a_write(l5_write),
    .a_address(l5_write_address),
    .a_write_data(l5_write_data),
    .a_read_data(),
    .b_clk(ring_clock),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_address(l5_read_address),
    .b_write_data(32'd0),
    .b_read_data(l5_read_data)
  );

  // sample buses
  acq_ring_reader u_reader (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_index(pass_index),
    .l1c_oldest(l1c_oldest),
    .l5_oldest(l5_oldest),
    .ring_clock(ring_clock),
    .read_enable(read_enable),
    .l1c_read_address(l1c_read_address),
    .l5_read_address(l5_read_address),
    .l1c_read_data(l1c_read_data),
    .l5_read_data(l5_read_data),
    .l1c_smp_data(l1c_smp_data),
    .l1c_smp_valid(l1c_smp_valid),
    .l5_smp_data(l5_smp_data),
    .l5_smp_valid(l5_smp_valid)
  );

  // Legendre sequence
  acq_legendre_server u_legendre (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .leg_req(leg_req),
    .leg_start0(leg_start0),
    .leg_start1(leg_start1),
    .leg_offset0(leg_offset0),
    .leg_offset1(leg_offset1),
    .leg_valid(leg_valid),
    .leg_bits0(leg_bits0),
    .leg_bits1(leg_bits1),
    .leg_write(leg_write),
    .leg_write_address(leg_write_address),
    .leg_write_data(leg_write_data)
  );

endmodule
