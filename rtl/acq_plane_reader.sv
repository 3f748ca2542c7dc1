// Readout plane reader: reads the 512 sums of the drained dwell in lag order into a four-word queue.
// A read is requested only while the queue has room for it and for every read still in flight, so the
// queue never overflows however long the report port stalls. The plane stays pending until its last word
// has been accepted at the port.
module acq_plane_reader
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic swap,
  input  logic [7:0] swap_dwell,
  output logic read_request,
  output logic [8:0] read_lag,
  input  logic read_grant,
  input  logic data_valid,
  input  logic [31:0] data,
  output logic head_valid,
  output logic [31:0] head_data,
  output logic [8:0] head_lag,
  output logic head_last,
  output logic [7:0] plane_dwell,
  input  logic pop,
  input  logic drain_done,
  output logic pending
);

  localparam int DEPTH = 4;
  localparam logic [8:0] LAST_LAG = 9'(LAGS - 1);

  logic reads_done;
  logic [2:0] in_flight;
  logic [2:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [31:0] queue [DEPTH];
  logic [3:0] committed;

  assign committed = 4'(count) + 4'(in_flight);
  assign read_request = pending & ~reads_done & (committed < 4'(DEPTH));

  // plane state and read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      reads_done <= 1'b0;
      read_lag <= '0;
      head_lag <= '0;
      plane_dwell <= '0;
    end else if (swap) begin
      pending <= 1'b1;
      reads_done <= 1'b0;
      read_lag <= '0;
      head_lag <= '0;
      plane_dwell <= swap_dwell;
    end else begin
      if (drain_done) begin
        pending <= 1'b0;
      end
      if (read_grant) begin
        read_lag <= read_lag + 9'd1;
      end
      if (read_grant && read_lag == LAST_LAG) begin
        reads_done <= 1'b1;
      end
      if (pop) begin
        head_lag <= head_lag + 9'd1;
      end
    end
  end

  // queue pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      in_flight <= in_flight + 3'(read_grant) - 3'(data_valid);
      count <= count + 3'(data_valid) - 3'(pop);
      if (data_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      queue[write_pointer] <= data;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = queue[read_pointer];
  assign head_last = head_lag == LAST_LAG;

  // a new plane only arrives after the previous one has drained
  assert property (@(posedge clk) disable iff (!rst_n) !(swap && pending));

endmodule
