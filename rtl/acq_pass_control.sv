// Pass sequencing: cycle count from pass_start, unit strobes, block position and pass_done.
// Cycle numbers count from the cycle in which pass_start is at the partition pins. The same
// strobes fire in every mode, so the four partitions keep one schedule.
module acq_pass_control (
  input  logic clk,
  input  logic rst_n,
  input  logic pass_start,
  input  logic block_first,
  input  logic pass_complete,
  output logic replica_go,
  output logic nco_load,
  output logic [2:0] block_pass,
  output logic pass_done
);

  // the replica's first chip is decided in cycle 23, after Legendre pair 0 is in the FIFO (cycle 20)
  localparam logic [9:0] REPLICA_CYCLE = 10'd22;
  // NCO phases load after the L5 step multiply (cycles 2 to 30)
  localparam logic [9:0] NCO_LOAD_CYCLE = 10'd40;
  localparam logic [9:0] IDLE_COUNT = 10'h3FF;

  logic [9:0] pass_cycle;

  // pass cycle count, holds at IDLE_COUNT between strobes of two passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= IDLE_COUNT;
    end else if (pass_start) begin
      pass_cycle <= 10'd2;
    end else if (pass_cycle != IDLE_COUNT) begin
      pass_cycle <= pass_cycle + 10'd1;
    end
  end

  // unit strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_go <= 1'b0;
      nco_load <= 1'b0;
    end else begin
      replica_go <= !pass_start && (pass_cycle == REPLICA_CYCLE - 10'd1);
      nco_load <= !pass_start && (pass_cycle == NCO_LOAD_CYCLE - 10'd1);
    end
  end

  // pass index within the coherent block, held at 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pass <= '0;
    end else if (pass_start) begin
      if (block_first) begin
        block_pass <= '0;
      end else if (block_pass != 3'd7) begin
        block_pass <= block_pass + 3'd1;
      end
    end
  end

  // pass_done port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= pass_complete;
    end
  end

endmodule
