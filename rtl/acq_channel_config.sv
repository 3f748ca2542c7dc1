// Channel configuration registers, pending and active copies
module acq_channel_config (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [2:0] address,
  input  logic [31:0] write_data,
  input  logic load,
  output logic pending_l5,
  output logic [31:0] pending_doppler,
  output logic [13:0] pending_code_chip,
  output logic [13:0] pending_weil,
  output logic [13:0] pending_insertion,
  output logic [12:0] pending_xa,
  output logic [12:0] pending_xb,
  output logic active_l5,
  output logic [2:0] active_boundary,
  output logic [13:0] active_weil,
  output logic [13:0] active_insertion,
  output logic [12:0] active_xb_init
);

  logic pending_clk;
  logic active_clk;
  logic [2:0] pending_boundary;
  logic [12:0] pending_xb_init;

  acq_clock_gate u_pending_gate (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  acq_clock_gate u_active_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  // Pending copy. L1C data and L1C pilot run the same replica and schedule in the partition, so
  // only MODE bit 1 (L5) is stored.
  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_l5 <= 1'b0;
      pending_doppler <= '0;
      pending_code_chip <= '0;
      pending_boundary <= '0;
      pending_weil <= '0;
      pending_insertion <= '0;
      pending_xa <= '0;
      pending_xb <= '0;
      pending_xb_init <= '0;
    end else if (write) begin
      case (address)
        3'd0: pending_l5 <= write_data[1];
        3'd1: pending_doppler <= write_data;
        3'd2: pending_code_chip <= write_data[13:0];
        3'd3: pending_boundary <= write_data[2:0];
        3'd4: begin
          pending_weil <= write_data[13:0];
          pending_insertion <= write_data[29:16];
        end
        3'd5: begin
          pending_xa <= write_data[12:0];
          pending_xb <= write_data[28:16];
        end
        3'd6: pending_xb_init <= write_data[12:0];
        default: ;
      endcase
    end
  end

  // Active copy, loaded at a dwell's first pass. DOPPLER, CODE_CHIP and L5_START are used only at
  // that moment, so the NCO step, the chip counter and the code registers load them from the
  // pending copy at the same edge and no active copy of them is kept.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_l5 <= 1'b0;
      active_boundary <= '0;
      active_weil <= '0;
      active_insertion <= '0;
      active_xb_init <= '0;
    end else if (load) begin
      active_l5 <= pending_l5;
      active_boundary <= pending_boundary;
      active_weil <= pending_weil;
      active_insertion <= pending_insertion;
      active_xb_init <= pending_xb_init;
    end
  end

endmodule
