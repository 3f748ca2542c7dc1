// Readers of the two capture rings onto the L1C and L5 sample buses.
// From pass_start a counter runs to the streaming window, where port B of each ring reads word i and word
// i + 128 of the pass's window in two consecutive cycles, for i = 0..127, one pair every 2 SMP_WORD_CYCLES. Each
// read pair gives two bus words, driven from the bus registers in cycles SMP_START + 2 SMP_WORD_CYCLES i and
// SMP_START + SMP_WORD_CYCLES (2i + 1). Both rings run on one schedule,
// so both buses carry word w in the same cycle. The unit's clock is gated off between passes.
module acq_ring_reader
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pass_start,
  input  logic [2:0] pass_index,
  input  logic [9:0] l1c_oldest,
  input  logic [9:0] l5_oldest,
  output logic ring_clock,
  output logic read_enable,
  output logic [9:0] l1c_read_address,
  output logic [9:0] l5_read_address,
  input  logic [31:0] l1c_read_data,
  input  logic [31:0] l5_read_data,
  output logic [31:0] l1c_smp_data,
  output logic l1c_smp_valid,
  output logic [31:0] l5_smp_data,
  output logic l5_smp_valid
);

  // The first read address is valid four cycles before its bus word, and the counter leads the read
  // address register by one cycle.
  localparam int READ_START = SMP_START - 4;
  localparam logic [13:0] LEAD_FIRST = 14'(2 - READ_START);

  // read pair period, and the last count, three cycles after the last bus word
  localparam int PERIOD = 2 * SMP_WORD_CYCLES;
  localparam int PHASE_BITS = $clog2(PERIOD);
  localparam logic [13:0] LEAD_LAST = 14'(127 * PERIOD + SMP_WORD_CYCLES + 5);

  logic active;
  logic [13:0] lead;
  logic in_window;
  logic [7:0] window_offset;
  logic [9:0] l1c_window;
  logic [9:0] l5_window;
  logic read_first;
  logic read_second;
  logic [1:0] first_delay;
  logic [SMP_WORD_CYCLES+1:0] second_delay;
  logic hold_first;
  logic emit_even;
  logic emit_odd;
  logic [31:0] l1c_captured;
  logic [31:0] l5_captured;
  logic [31:0] l1c_first;
  logic [31:0] l5_first;

  acq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pass_start | active),
    .scan_en(scan_en),
    .gated_clk(ring_clock)
  );

  // pass counter
  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      lead <= 14'd0;
    end else if (pass_start) begin
      active <= 1'b1;
      lead <= LEAD_FIRST;
    end else begin
      lead <= lead + 14'd1;
      if (lead == LEAD_LAST) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    if (pass_start) begin
      l1c_window <= l1c_oldest + {pass_index, 7'd0};
      l5_window <= l5_oldest + {pass_index, 7'd0};
    end
  end

  // port B reads
  // Ring words i and i + 128 of the window, the second one cycle after the first.
  assign in_window = lead < 14'(128 * PERIOD);
  assign window_offset = {lead[0], lead[PHASE_BITS+6:PHASE_BITS]};

  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_enable <= in_window & (lead[PHASE_BITS-1:0] < PHASE_BITS'(2));
      read_first <= in_window & (lead[PHASE_BITS-1:0] == PHASE_BITS'(0));
      read_second <= in_window & (lead[PHASE_BITS-1:0] == PHASE_BITS'(1));
    end
  end

  always_ff @(posedge ring_clock) begin
    if (in_window & (lead[PHASE_BITS-1:0] < PHASE_BITS'(2))) begin
      l1c_read_address <= l1c_window + {2'd0, window_offset};
      l5_read_address <= l5_window + {2'd0, window_offset};
    end
  end

  // read data capture
  always_ff @(posedge ring_clock) begin
    l1c_captured <= l1c_read_data;
    l5_captured <= l5_read_data;
  end

  // strobes after the reads
  // The first word is held two cycles after its read. The bus words follow the second read by two and
  // SMP_WORD_CYCLES + 2 cycles, while the port still shows the second word.
  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= 2'd0;
      second_delay <= '0;
    end else begin
      first_delay <= {first_delay[0], read_first};
      second_delay <= {second_delay[SMP_WORD_CYCLES:0], read_second};
    end
  end

  assign hold_first = first_delay[1];
  assign emit_even = second_delay[1];
  assign emit_odd = second_delay[SMP_WORD_CYCLES+1];

  always_ff @(posedge ring_clock) begin
    if (hold_first) begin
      l1c_first <= l1c_captured;
      l5_first <= l5_captured;
    end
  end

  // bus registers
  // Bus word 2i carries bytes 0 and 1 of both ring words, bus word 2i + 1 bytes 2 and 3.
  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      l1c_smp_valid <= 1'b0;
      l5_smp_valid <= 1'b0;
      l1c_smp_data <= 32'd0;
      l5_smp_data <= 32'd0;
    end else begin
      l1c_smp_valid <= emit_even | emit_odd;
      l5_smp_valid <= emit_even | emit_odd;
      if (emit_even) begin
        l1c_smp_data <= {l1c_captured[15:8], l1c_first[15:8], l1c_captured[7:0], l1c_first[7:0]};
        l5_smp_data <= {l5_captured[15:8], l5_first[15:8], l5_captured[7:0], l5_first[7:0]};
      end else if (emit_odd) begin
        l1c_smp_data <= {l1c_captured[31:24], l1c_first[31:24], l1c_captured[23:16], l1c_first[23:16]};
        l5_smp_data <= {l5_captured[31:24], l5_first[31:24], l5_captured[23:16], l5_first[23:16]};
      end
    end
  end

endmodule
