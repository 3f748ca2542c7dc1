// Energy requests of one readout: L5 lag k and its L1C lag, one pair every two cycles
module acq_readout_request
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic readout_start,
  input  logic [8:0] j0,
  input  logic [3:0] r,
  input  logic [4:0] shift,
  output logic nrg_req,
  output logic [8:0] nrg_req_lag_l1c,
  output logic [8:0] nrg_req_lag_l5,
  output logic [4:0] nrg_req_shift
);

  // the count reaches zero in the cycle before the first request
  localparam logic [5:0] LEAD_CYCLES = 6'(NRG_START - 2);
  localparam logic [8:0] LAST_LAG = 9'(LAGS - 1);

  logic waiting;
  logic issuing;
  logic [5:0] lead_count;

  // (k + R) mod 10, so the L1C lag steps without a divider. R of 10 to 15 is split at the start into one lag step
  // and R - 10.
  logic [3:0] chip_remainder;
  logic r_carry;

  assign r_carry = (r >= 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      issuing <= 1'b0;
      lead_count <= '0;
      chip_remainder <= '0;
      nrg_req <= 1'b0;
      nrg_req_lag_l1c <= '0;
      nrg_req_lag_l5 <= '0;
      nrg_req_shift <= '0;
    end else if (readout_start) begin
      waiting <= 1'b1;
      issuing <= 1'b0;
      lead_count <= LEAD_CYCLES;
      chip_remainder <= r_carry ? r - 4'd10 : r;
      nrg_req <= 1'b0;
      nrg_req_lag_l1c <= j0 + {8'd0, r_carry};
      nrg_req_lag_l5 <= '0;
      nrg_req_shift <= shift;
    end else if (waiting) begin
      lead_count <= lead_count - 6'd1;
      if (lead_count == 6'd0) begin
        waiting <= 1'b0;
        issuing <= 1'b1;
        nrg_req <= 1'b1;
      end
    end else if (nrg_req) begin
      nrg_req <= 1'b0;
      nrg_req_lag_l5 <= nrg_req_lag_l5 + 9'd1;
      if (nrg_req_lag_l5 == LAST_LAG) begin
        issuing <= 1'b0;
      end

      // next L1C lag, wrapping at 512
      if (chip_remainder == 4'd9) begin
        chip_remainder <= 4'd0;
        nrg_req_lag_l1c <= nrg_req_lag_l1c + 9'd1;
      end else begin
        chip_remainder <= chip_remainder + 4'd1;
      end
    end else if (issuing) begin
      nrg_req <= 1'b1;
    end
  end

endmodule
