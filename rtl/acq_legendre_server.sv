// Legendre store and its server for the two L1C partitions.
// The store is a single-port SRAM read for four bit sequences (two per stream) by a fixed-priority arbiter,
// one word a cycle, each read landing in its sequence's buffer three cycles after the grant. A store write from
// the command decoder waits in a one-entry register for a cycle that no read takes. The store and the streams
// run on a clock that is gated off while nothing is requested, streamed, in flight or waiting to be written.
module acq_legendre_server (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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

  logic [1:0] request;
  logic [13:0] start_index [2];
  logic [13:0] offset [2];
  logic write_pending;
  logic [9:0] pending_address;
  logic [15:0] pending_data;
  logic server_clock;
  logic [1:0] active;
  logic [3:0] fetch_request;
  logic [9:0] fetch_address [4];
  logic [3:0] grant;
  logic grant_write;
  logic [3:0] arrive;
  logic store_enable;
  logic store_write;
  logic [9:0] store_address;
  logic [15:0] store_write_data;
  logic [15:0] store_read_data;
  logic [15:0] store_word;
  logic [2:0] tag_valid;
  logic [1:0] tag_sequence [3];
  logic enable;
  logic [1:0] stream_bits [2];

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 2'd0;
    end else begin
      request <= leg_req;
    end
  end

  always_ff @(posedge clk) begin
    start_index[0] <= leg_start0;
    start_index[1] <= leg_start1;
    offset[0] <= leg_offset0;
    offset[1] <= leg_offset1;
  end

  // pending store write
  // The command crossing spaces writes by far more than the longest run of reads (eight at a stream start),
  // so one entry is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (leg_write) begin
      write_pending <= 1'b1;
    end else if (grant_write) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leg_write) begin
      pending_address <= leg_write_address;
      pending_data <= leg_write_data;
    end
  end

  // server clock
  assign enable = (|request) | (|active) | (|tag_valid) | write_pending;

  acq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(server_clock)
  );

  // streams
  for (genvar s = 0; s < 2; s++) begin : g_stream
    acq_legendre_stream u_stream (
      .clk(server_clock),
      .rst_n(rst_n),
      .start(request[s]),
      .start_index(start_index[s]),
      .offset(offset[s]),
      .grant(grant[2*s+1:2*s]),
      .arrive(arrive[2*s+1:2*s]),
      .store_word(store_word),
      .fetch_request(fetch_request[2*s+1:2*s]),
      .fetch_address0(fetch_address[2*s]),
      .fetch_address1(fetch_address[2*s+1]),
      .active(active[s]),
      .leg_valid(leg_valid[s]),
      .leg_bits(stream_bits[s])
    );
  end

  assign leg_bits0 = stream_bits[0];
  assign leg_bits1 = stream_bits[1];

  // arbiter
  always_comb begin
    grant = 4'd0;
    grant_write = 1'b0;
    if (fetch_request[0]) begin
      grant[0] = 1'b1;
    end else if (fetch_request[1]) begin
      grant[1] = 1'b1;
    end else if (fetch_request[2]) begin
      grant[2] = 1'b1;
    end else if (fetch_request[3]) begin
      grant[3] = 1'b1;
    end else if (write_pending) begin
      grant_write = 1'b1;
    end
  end

  // store port registers
  always_ff @(posedge server_clock or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_enable <= (|grant) | grant_write;
      store_write <= grant_write;
    end
  end

  always_ff @(posedge server_clock) begin
    if (grant[0]) begin
      store_address <= fetch_address[0];
    end else if (grant[1]) begin
      store_address <= fetch_address[1];
    end else if (grant[2]) begin
      store_address <= fetch_address[2];
    end else if (grant[3]) begin
      store_address <= fetch_address[3];
    end else if (grant_write) begin
      store_address <= pending_address;
    end
    if (grant_write) begin
      store_write_data <= pending_data;
    end
  end

  acq_sram_1p_1024x16 u_store (
    .clk(server_clock),
    .enable(store_enable),
    .write(store_write),
    .address(store_address),
    .write_data(store_write_data),
    .read_data(store_read_data)
  );

  always_ff @(posedge server_clock) begin
    store_word <= store_read_data;
  end

  // read tags
  // A tag follows each read from its address register to the captured word.
  always_ff @(posedge server_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      tag_sequence[0] <= 2'd0;
      tag_sequence[1] <= 2'd0;
      tag_sequence[2] <= 2'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], |grant};
      tag_sequence[0] <= {grant[3] | grant[2], grant[3] | grant[1]};
      tag_sequence[1] <= tag_sequence[0];
      tag_sequence[2] <= tag_sequence[1];
    end
  end

  always_comb begin
    arrive = 4'd0;
    arrive[tag_sequence[2]] = tag_valid[2];
  end

endmodule
