// One partition's stream of Legendre bit pairs, L(t0 + i) and L(t0 + i + w) with indices mod 10,223, for i = 0..255.
// Each of the two bit sequences keeps a two-word buffer filled from the store through the server's arbiter, and
// asks for a word whenever a buffer slot is free. The stream starts one cycle after the request and drives pair i
// from its output registers exactly LEG_LATENCY + 2i cycles after the request was at the inputs.
module acq_legendre_stream
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [13:0] start_index,
  input  logic [13:0] offset,
  input  logic [1:0] grant,
  input  logic [1:0] arrive,
  input  logic [15:0] store_word,
  output logic [1:0] fetch_request,
  output logic [9:0] fetch_address0,
  output logic [9:0] fetch_address1,
  output logic active,
  output logic leg_valid,
  output logic [1:0] leg_bits
);

  localparam logic [13:0] SEQUENCE_LAST = 14'd10222;
  localparam logic [14:0] SEQUENCE_LENGTH = 15'd10223;
  localparam logic [9:0] WORD_LAST = 10'd638;

  // The first pair leaves the output registers at cycle LEG_LATENCY after the request, and the counter reads 2
  // one cycle after start.
  localparam logic [9:0] EMIT_FIRST = 10'(LEG_LATENCY - 1);
  localparam logic [9:0] EMIT_LAST = 10'(LEG_LATENCY - 1 + 2 * 255);

  logic [14:0] start_wrapped;
  logic [13:0] first_start;
  logic [14:0] weil_wrapped;
  logic [13:0] weil_offset;
  logic [14:0] offset_sum;
  logic [14:0] offset_wrapped;
  logic [13:0] second_start;
  logic [9:0] stream_cycle;
  logic emit;
  logic [13:0] index [2];
  logic [9:0] fetch_address [2];
  logic [1:0] credits [2];
  logic [15:0] buffer [2][2];
  logic [1:0] read_slot;
  logic [1:0] write_slot;
  logic [1:0] word_change;
  logic [1:0] current_bit;

  // first sequence start, t0 mod 10223, and the Weil index w mod 10223; one subtraction reduces any 14-bit value
  assign start_wrapped = {1'b0, start_index} - SEQUENCE_LENGTH;
  assign first_start = start_wrapped[14] ? start_index : start_wrapped[13:0];
  assign weil_wrapped = {1'b0, offset} - SEQUENCE_LENGTH;
  assign weil_offset = weil_wrapped[14] ? offset : weil_wrapped[13:0];

  // second sequence start, (t0 + w) mod 10223, from the reduced values
  assign offset_sum = {1'b0, first_start} + {1'b0, weil_offset};
  assign offset_wrapped = offset_sum - SEQUENCE_LENGTH;
  assign second_start = offset_wrapped[14] ? offset_sum[13:0] : offset_wrapped[13:0];

  // pair timing
  assign emit = active & stream_cycle[0] & (stream_cycle >= EMIT_FIRST) & (stream_cycle <= EMIT_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stream_cycle <= 10'd0;
    end else if (start) begin
      active <= 1'b1;
      stream_cycle <= 10'd2;
    end else if (active) begin
      stream_cycle <= stream_cycle + 10'd1;
      if (stream_cycle == EMIT_LAST + 10'd1) begin
        active <= 1'b0;
      end
    end
  end

  // bit sequences
  for (genvar b = 0; b < 2; b++) begin : g_sequence
    assign word_change[b] = (index[b][3:0] == 4'd15) | (index[b] == SEQUENCE_LAST);
    assign current_bit[b] = buffer[b][read_slot[b]][index[b][3:0]];
    assign fetch_request[b] = active & (credits[b] != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index[b] <= 14'd0;
        fetch_address[b] <= 10'd0;
        credits[b] <= 2'd0;
        read_slot[b] <= 1'b0;
        write_slot[b] <= 1'b0;
      end else if (start) begin
        index[b] <= (b == 0) ? first_start : second_start;
        fetch_address[b] <= (b == 0) ? first_start[13:4] : second_start[13:4];
        credits[b] <= 2'd2;
        read_slot[b] <= 1'b0;
        write_slot[b] <= 1'b0;
      end else begin
        if (emit) begin
          if (index[b] == SEQUENCE_LAST) begin
            index[b] <= 14'd0;
          end else begin
            index[b] <= index[b] + 14'd1;
          end
          if (word_change[b]) begin
            read_slot[b] <= ~read_slot[b];
          end
        end
        if (grant[b]) begin
          if (fetch_address[b] == WORD_LAST) begin
            fetch_address[b] <= 10'd0;
          end else begin
            fetch_address[b] <= fetch_address[b] + 10'd1;
          end
        end
        if (arrive[b]) begin
          write_slot[b] <= ~write_slot[b];
        end
        credits[b] <= credits[b] + {1'b0, emit & word_change[b]} - {1'b0, grant[b]};
      end
    end

    always_ff @(posedge clk) begin
      if (arrive[b]) begin
        buffer[b][write_slot[b]] <= store_word;
      end
    end
  end

  assign fetch_address0 = fetch_address[0];
  assign fetch_address1 = fetch_address[1];

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_valid <= 1'b0;
      leg_bits <= 2'd0;
    end else begin
      leg_valid <= emit;
      if (emit) begin
        leg_bits <= current_bit;
      end
    end
  end

endmodule
