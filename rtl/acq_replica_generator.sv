// Code replica for one pass: 512 samples of +-1024, two samples a chip, as a sign stream.
// L5 chips come from the partition's own XA and XB registers, which run on from pass to pass.
// L1C chips are Weil bits from the top's Legendre stream, held in a small FIFO because the
// stream does not pause for the seven expansion chips, and the second sample of every L1C chip
// is negated for BOC(1,1).
module acq_replica_generator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pass_start,
  input  logic dwell_first,
  input  logic pending_l5,
  input  logic [13:0] pending_code_chip,
  input  logic [13:0] pending_weil,
  input  logic [13:0] pending_insertion,
  input  logic [12:0] pending_xa,
  input  logic [12:0] pending_xb,
  input  logic active_l5,
  input  logic [13:0] active_weil,
  input  logic [13:0] active_insertion,
  input  logic [12:0] active_xb_init,
  input  logic replica_go,
  input  logic leg_valid,
  input  logic [1:0] leg_bits,
  output logic leg_req,
  output logic [13:0] leg_start,
  output logic [13:0] leg_offset,
  output logic fft_start,
  output logic rep_valid,
  output logic rep_negative
);

  localparam logic [13:0] LAST_CHIP = 14'd10229;
  localparam logic [13:0] XA_SHORT_CHIP = 14'd8189;
  localparam logic [7:0] EXPANSION = 8'b00010110;

  logic replica_clk;
  logic running;
  logic [8:0] sample_index;
  logic decide;
  logic l1c;
  logic [13:0] chip_index;
  logic [12:0] xa;
  logic [12:0] xb;
  logic xa_feedback;
  logic xb_feedback;
  logic chip_bit;
  logic chip_bit_now;
  logic [15:0] weil_fifo;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [13:0] expansion_first;
  logic [13:0] expansion_last;
  logic in_expansion;
  logic [2:0] expansion_index;

  logic request_l1c;
  logic [13:0] request_chip;
  logic [13:0] request_insertion;
  logic [13:0] request_weil;
  logic [13:0] request_first;
  logic [13:0] request_last;
  logic [13:0] request_start;

  acq_clock_gate u_gate (
    .clk(clk),
    .enable(pass_start | replica_go | running | leg_valid),
    .scan_en(scan_en),
    .gated_clk(replica_clk)
  );

  // Legendre request, formed in cycle 1 so that leg_req is at the pins in cycle 2
  assign request_l1c = dwell_first ? !pending_l5 : !active_l5;
  assign request_chip = dwell_first ? pending_code_chip : chip_index;
  assign request_insertion = dwell_first ? pending_insertion : active_insertion;
  assign request_weil = dwell_first ? pending_weil : active_weil;
  assign request_first = request_insertion - 14'd1;
  assign request_last = request_insertion + 14'd5;

  // first Weil chip at or after the pass's first chip; an expansion that ends the code (insertion index 10,224)
  // is followed by chip 0 of the next period, whose Weil index is 0
  always_comb begin
    if (request_chip < request_first) begin
      request_start = request_chip;
    end else if (request_chip <= request_last) begin
      request_start = (request_last == LAST_CHIP) ? 14'd0 : request_first;
    end else begin
      request_start = request_chip - 14'd7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_req <= 1'b0;
    end else begin
      leg_req <= pass_start & request_l1c;
    end
  end

  always_ff @(posedge replica_clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_start <= '0;
      leg_offset <= '0;
    end else if (pass_start && request_l1c) begin
      leg_start <= request_start;
      leg_offset <= request_weil;
    end
  end

  // sample sequencer, one chip decided every second cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sample_index <= '0;
    end else if (replica_go) begin
      running <= 1'b1;
      sample_index <= '0;
    end else if (running) begin
      sample_index <= sample_index + 9'd1;
      if (sample_index == 9'd511) begin
        running <= 1'b0;
      end
    end
  end

  assign decide = running && !sample_index[0];
  assign l1c = !active_l5;

  // Weil bit FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (pass_start) begin
      write_pointer <= '0;
    end else if (leg_valid && l1c) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge replica_clk) begin
    if (leg_valid && l1c) begin
      weil_fifo[write_pointer] <= leg_bits[0] ^ leg_bits[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pass_start) begin
      read_pointer <= '0;
    end else if (decide && l1c && !in_expansion) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // chip value
  assign expansion_first = active_insertion - 14'd1;
  assign expansion_last = active_insertion + 14'd5;
  assign in_expansion = (chip_index >= expansion_first) && (chip_index <= expansion_last);
  assign expansion_index = chip_index[2:0] - expansion_first[2:0];

  always_comb begin
    if (!l1c) begin
      chip_bit_now = xa[12] ^ xb[12];
    end else if (in_expansion) begin
      chip_bit_now = EXPANSION[expansion_index];
    end else begin
      chip_bit_now = weil_fifo[read_pointer];
    end
  end

  // code state, carried from pass to pass
  assign xa_feedback = xa[8] ^ xa[9] ^ xa[11] ^ xa[12];
  assign xb_feedback = xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12];

  always_ff @(posedge replica_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
      xa <= '0;
      xb <= '0;
    end else if (pass_start && dwell_first) begin
      chip_index <= pending_code_chip;
      xa <= pending_xa;
      xb <= pending_xb;
    end else if (decide) begin
      if (chip_index == LAST_CHIP) begin
        chip_index <= '0;
      end else begin
        chip_index <= chip_index + 14'd1;
      end
      if (!l1c) begin
        if (chip_index == XA_SHORT_CHIP || chip_index == LAST_CHIP) begin
          xa <= '1;
        end else begin
          xa <= {xa[11:0], xa_feedback};
        end
        if (chip_index == LAST_CHIP) begin
          xb <= active_xb_init;
        end else begin
          xb <= {xb[11:0], xb_feedback};
        end
      end
    end
  end

  always_ff @(posedge replica_clk) begin
    if (decide) begin
      chip_bit <= chip_bit_now;
    end
  end

  // stream to the transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_start <= 1'b0;
      rep_valid <= 1'b0;
      rep_negative <= 1'b0;
    end else begin
      fft_start <= replica_go;
      rep_valid <= running;
      if (decide) begin
        rep_negative <= chip_bit_now;
      end else if (running) begin
        rep_negative <= chip_bit ^ l1c;
      end else begin
        rep_negative <= 1'b0;
      end
    end
  end

endmodule
