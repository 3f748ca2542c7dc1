// Report port: peak updates, final peak records and plane words merged into one 64-bit stream.
// Updates coalesce in one entry, so the readout never waits for the port. A final record has its own entry
// that nothing replaces and goes out first, except behind a still unsent update of its own block. Plane words
// take the cycles that neither record entry needs. The selection uses registered state only, so rpt_ready
// reaches nothing but load enables.
module acq_report (
  input  logic clk,
  input  logic rst_n,
  input  logic update,
  input  logic final_load,
  input  logic [7:0] dwell_sequence,
  input  logic [2:0] block_index,
  input  logic [8:0] peak_lag,
  input  logic [8:0] second_lag,
  input  logic [31:0] peak_value,
  input  logic plane_valid,
  input  logic [31:0] plane_data,
  input  logic [8:0] plane_lag,
  input  logic plane_last,
  input  logic [7:0] plane_dwell,
  output logic plane_pop,
  output logic plane_drain_done,
  output logic [63:0] rpt_data,
  output logic rpt_valid,
  input  logic rpt_ready
);

  localparam logic [1:0] TYPE_UPDATE = 2'b01;
  localparam logic [1:0] TYPE_FINAL = 2'b10;
  localparam logic [1:0] TYPE_PLANE = 2'b11;

  logic [61:0] peak_record;

  assign peak_record = {dwell_sequence, block_index, peak_lag, second_lag, 1'b0, peak_value};

  logic update_valid;
  logic update_before_final;
  logic [61:0] update_record;
  logic final_valid;
  logic [61:0] final_record;
  logic port_plane_last;

  // selection
  logic port_free;
  logic send_final;
  logic send_update;
  logic send_plane;

  assign port_free = ~rpt_valid | rpt_ready;
  assign send_final = final_valid & ~(update_valid & update_before_final);
  assign send_update = update_valid & ~send_final;
  assign send_plane = plane_valid & ~final_valid & ~update_valid;
  assign plane_pop = port_free & send_plane;
  assign plane_drain_done = rpt_valid & rpt_ready & port_plane_last;

  // update entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_before_final <= 1'b0;
    end else begin
      if (update) begin
        update_valid <= 1'b1;
      end else if (port_free && send_update) begin
        update_valid <= 1'b0;
      end

      // the last update of a final block is loaded together with its final record
      if (final_load) begin
        update_before_final <= 1'b1;
      end else if (update) begin
        update_before_final <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      update_record <= peak_record;
    end
  end

  // final record entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else if (final_load) begin
      final_valid <= 1'b1;
    end else if (port_free && send_final) begin
      final_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_load) begin
      final_record <= peak_record;
    end
  end

  // port register
  logic [63:0] next_word;

  always_comb begin
    if (send_final) begin
      next_word = {TYPE_FINAL, final_record};
    end else if (send_update) begin
      next_word = {TYPE_UPDATE, update_record};
    end else begin
      next_word = {TYPE_PLANE, plane_dwell, plane_lag, 13'd0, plane_data};
    end
  end

  logic send_any;

  assign send_any = send_final | send_update | send_plane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      port_plane_last <= 1'b0;
    end else if (port_free) begin
      rpt_valid <= send_any;
      port_plane_last <= send_plane & plane_last;
      if (send_any) begin
        rpt_data <= next_word;
      end
    end
  end

  // the scheduler holds a final readout until the previous final record has left
  assert property (@(posedge clk) disable iff (!rst_n) !(final_load && final_valid));

endmodule
