// Results path of the engine: energy requests, four-way combiner, surface, peak search and report stream.
// A readout requests lag k of the L5 partitions and its L1C lag every two cycles and adds the four energies
// into the accumulating plane. The plane becomes the readout plane when its dwell's final block is done,
// and its 512 sums then follow the dwell's final peak record on the report port. Descriptor, plane choice
// and peaks belong to one readout at a time, because the next one only starts after readout_done.
module acq_results
  import acq_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic readout_start,
  input  logic [8:0] j0,
  input  logic [3:0] r,
  input  logic [4:0] shift,
  input  logic first_block,
  input  logic last_block,
  input  logic [7:0] dwell_sequence,
  input  logic [2:0] block_index,
  output logic readout_busy,
  output logic readout_done,
  output logic plane_drained,
  output logic nrg_req,
  output logic [8:0] nrg_req_lag_l1c,
  output logic [8:0] nrg_req_lag_l5,
  output logic [4:0] nrg_req_shift,
  input  logic [3:0] nrg_valid,
  input  logic [31:0] nrg_data0,
  input  logic [31:0] nrg_data1,
  input  logic [31:0] nrg_data2,
  input  logic [31:0] nrg_data3,
  output logic [31:0] peak_value,
  output logic [8:0] peak_lag,
  output logic [7:0] peak_dwell,
  output logic [31:0] second_value,
  output logic [8:0] second_lag,
  output logic saturated,
  input  logic saturated_clear,
  output logic [63:0] rpt_data,
  output logic rpt_valid,
  input  logic rpt_ready
);

  // readout descriptor
  logic first_block_held;
  logic last_block_held;
  logic [7:0] dwell_held;
  logic [2:0] block_held;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_block_held <= 1'b0;
      last_block_held <= 1'b0;
      dwell_held <= '0;
      block_held <= '0;
    end else if (readout_start) begin
      first_block_held <= first_block;
      last_block_held <= last_block;
      dwell_held <= dwell_sequence;
      block_held <= block_index;
    end
  end

  // requests
  acq_readout_request u_request (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .readout_start(readout_start),
    .j0(j0),
    .r(r),
    .shift(shift),
    .nrg_req(nrg_req),
    .nrg_req_lag_l1c(nrg_req_lag_l1c),
    .nrg_req_lag_l5(nrg_req_lag_l5),
    .nrg_req_shift(nrg_req_shift)
  );

  // The partitions answer a fixed NRG_LATENCY cycles after each request, so the pipeline runs from a
  // delayed copy of the request rather than from nrg_valid, and a readout always completes.
  logic [NRG_LATENCY-1:0] request_delay;
  logic arrival;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[NRG_LATENCY-2:0], nrg_req};
    end
  end

  assign arrival = request_delay[NRG_LATENCY-1];

  // readout progress
  logic record_valid;
  logic record_last;
  logic final_load;
  logic accumulate_plane;

  assign final_load = record_valid & record_last & last_block_held;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_busy <= 1'b0;
      readout_done <= 1'b0;
      accumulate_plane <= 1'b0;
    end else begin
      if (readout_start) begin
        readout_busy <= 1'b1;
      end else if (record_valid && record_last) begin
        readout_busy <= 1'b0;
      end
      readout_done <= record_valid & record_last;
      if (final_load) begin
        accumulate_plane <= ~accumulate_plane;
      end
    end
  end

  // the energy pipeline only clocks during a readout
  logic pipeline_clk;

  acq_clock_gate u_pipeline_gate (
    .clk(clk_core),
    .enable(readout_busy),
    .scan_en(scan_en),
    .gated_clk(pipeline_clk)
  );

  logic [33:0] total;

  acq_combiner u_combiner (
    .clk(pipeline_clk),
    .energy_l1c_data(nrg_data0),
    .energy_l1c_pilot(nrg_data1),
    .energy_l5_i(nrg_data2),
    .energy_l5_q(nrg_data3),
    .total(total)
  );

  // surface
  logic plane_read_request;
  logic [8:0] plane_read_lag;
  logic plane_read_grant;
  logic plane_data_valid;
  logic [31:0] surface_read_data;
  logic sum_valid;
  logic [31:0] sum;
  logic [8:0] sum_lag;

  acq_surface u_surface (
    .clk(clk_core),
    .pipeline_clk(pipeline_clk),
    .rst_n(rst_core_n),
    .readout_start(readout_start),
    .arrival(arrival),
    .first_block(first_block_held),
    .accumulate_plane(accumulate_plane),
    .total(total),
    .plane_read_request(plane_read_request),
    .plane_read_lag(plane_read_lag),
    .plane_read_grant(plane_read_grant),
    .plane_data_valid(plane_data_valid),
    .read_data(surface_read_data),
    .sum_valid(sum_valid),
    .sum(sum),
    .sum_lag(sum_lag),
    .saturated_clear(saturated_clear),
    .saturated(saturated)
  );

  // peaks
  logic peak_update;
  logic [31:0] block_peak_value;
  logic [8:0] block_peak_lag;
  logic [31:0] block_second_value;
  logic [8:0] block_second_lag;

  acq_peak_tracker u_peaks (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .block_start(readout_start),
    .sum_valid(sum_valid),
    .sum(sum),
    .sum_lag(sum_lag),
    .update(peak_update),
    .record_valid(record_valid),
    .record_last(record_last),
    .peak_value(block_peak_value),
    .peak_lag(block_peak_lag),
    .second_value(block_second_value),
    .second_lag(block_second_lag)
  );

  // final result registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      peak_value <= '0;
      peak_lag <= '0;
      peak_dwell <= '0;
      second_value <= '0;
      second_lag <= '0;
    end else if (final_load) begin
      peak_value <= block_peak_value;
      peak_lag <= block_peak_lag;
      peak_dwell <= dwell_held;
      second_value <= block_second_value;
      second_lag <= block_second_lag;
    end
  end

  // readout plane
  logic plane_pending;
  logic plane_head_valid;
  logic [31:0] plane_head_data;
  logic [8:0] plane_head_lag;
  logic plane_head_last;
  logic [7:0] plane_dwell;
  logic plane_pop;
  logic plane_drain_done;

  acq_plane_reader u_plane_reader (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .swap(final_load),
    .swap_dwell(dwell_held),
    .read_request(plane_read_request),
    .read_lag(plane_read_lag),
    .read_grant(plane_read_grant),
    .data_valid(plane_data_valid),
    .data(surface_read_data),
    .head_valid(plane_head_valid),
    .head_data(plane_head_data),
    .head_lag(plane_head_lag),
    .head_last(plane_head_last),
    .plane_dwell(plane_dwell),
    .pop(plane_pop),
    .drain_done(plane_drain_done),
    .pending(plane_pending)
  );

  // the plane is set pending with its final record and cleared after both have left
  assign plane_drained = ~plane_pending;

  // report stream
  acq_report u_report (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .update(peak_update),
    .final_load(final_load),
    .dwell_sequence(dwell_held),
    .block_index(block_held),
    .peak_lag(block_peak_lag),
    .second_lag(block_second_lag),
    .peak_value(block_peak_value),
    .plane_valid(plane_head_valid),
    .plane_data(plane_head_data),
    .plane_lag(plane_head_lag),
    .plane_last(plane_head_last),
    .plane_dwell(plane_dwell),
    .plane_pop(plane_pop),
    .plane_drain_done(plane_drain_done),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready)
  );

  // interface rules
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(readout_start && readout_busy));
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(readout_start && last_block && !plane_drained));
  assert property (@(posedge clk_core) disable iff (!rst_core_n) nrg_valid == {4{arrival}});

  // Fixed latency: a peak update is on rpt_data TOP_LATENCY cycles after the energies of its lag were at the
  // pins. Three cycles of rpt_ready before it clear the port word and a waiting final record ahead of it.
  localparam int REQUEST_TO_PORT = NRG_LATENCY + TOP_LATENCY;

  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !($past(peak_update, 2) && $past(rpt_ready, 1) && $past(rpt_ready, 2) && $past(rpt_ready, 3))
    || (rpt_valid
        && rpt_data[63:62] == 2'b01
        && $past(nrg_valid, TOP_LATENCY) == 4'b1111
        && $past(nrg_req, REQUEST_TO_PORT)
        && (rpt_data[50:42] == $past(nrg_req_lag_l5, REQUEST_TO_PORT)
            || rpt_data[41:33] == $past(nrg_req_lag_l5, REQUEST_TO_PORT))));

endmodule
