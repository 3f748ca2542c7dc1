// Writers of the two capture rings and the snapshot control.
// Each band packs four samples into a word, oldest in the low byte, and writes it on port A at the next ring
// address. Rings change state only at a block end, the last raw sample of an L1C word (40 raw samples), where
// the L5 ring has just completed a word too. A capture restarts both rings at address 0 at the next block end,
// unless they hold no complete word yet (after a reset or a restart), and then freezes them at the first block end
// at which the L1C ring holds 1024 words.
module acq_ring_writer (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic l5_valid,
  input  logic [7:0] l5_sample,
  input  logic l1c_valid,
  input  logic [7:0] l1c_sample,
  input  logic capture_start,
  output logic snapshot_valid,
  output logic capture_busy,
  output logic [31:0] snapshot_end,
  output logic [9:0] l1c_oldest,
  output logic [9:0] l5_oldest,
  output logic l1c_write,
  output logic [9:0] l1c_write_address,
  output logic [31:0] l1c_write_data,
  output logic l5_write,
  output logic [9:0] l5_write_address,
  output logic [31:0] l5_write_data
);

  logic [1:0] l5_slot;
  logic [1:0] l1c_slot;
  logic [31:0] l5_word;
  logic [31:0] l1c_word;
  logic l5_word_done;
  logic block_end;
  logic frozen;
  logic [10:0] fill;
  logic [31:0] block_position;
  logic [31:0] block_position_next;
  logic freeze;
  logic restart;
  logic restart_pending;
  logic rings_empty;

  // packers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l5_slot <= 2'd0;
      l1c_slot <= 2'd0;
      l5_word_done <= 1'b0;
      block_end <= 1'b0;
    end else if (flush) begin
      l5_slot <= 2'd0;
      l1c_slot <= 2'd0;
      l5_word_done <= 1'b0;
      block_end <= 1'b0;
    end else begin
      l5_word_done <= l5_valid & (l5_slot == 2'd3);
      block_end <= l1c_valid & (l1c_slot == 2'd3);
      if (l5_valid) begin
        l5_slot <= l5_slot + 2'd1;
      end
      if (l1c_valid) begin
        l1c_slot <= l1c_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l5_valid) begin
      l5_word <= {l5_sample, l5_word[31:8]};
    end
    if (l1c_valid) begin
      l1c_word <= {l1c_sample, l1c_word[31:8]};
    end
  end

  // snapshot control
  // A capture marks a restart unless the rings are already at word 0 with no word completed; frozen rings always
  // hold words. A flush while a restart is pending starts the rings at once, because it also restarts the sample
  // grid. A capture in the cycle of a restart finds the rings empty.
  assign rings_empty = ~frozen & (fill == 11'd0);
  assign freeze = block_end & ~frozen & capture_busy & ~restart_pending & (fill >= 11'd1023);
  assign restart = restart_pending & (block_end | flush);
  assign block_position_next = block_position + 32'd40;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (capture_start) begin
      restart_pending <= ~rings_empty & ~restart;
    end else if (restart) begin
      restart_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      capture_busy <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_end <= 32'd0;
    end else begin
      if (freeze) begin
        frozen <= 1'b1;
        snapshot_end <= block_position_next;
      end else if (restart) begin
        frozen <= 1'b0;
      end
      if (capture_start) begin
        capture_busy <= 1'b1;
        snapshot_valid <= 1'b0;
      end else if (freeze) begin
        capture_busy <= 1'b0;
        snapshot_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_position <= 32'd0;
    end else if (flush) begin
      block_position <= 32'd0;
    end else if (block_end) begin
      block_position <= block_position_next;
    end
  end

  // ring addresses and fill
  // While frozen the next write addresses are the oldest words of the snapshot, so a flush keeps them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1c_oldest <= 10'd0;
      l5_oldest <= 10'd0;
      fill <= 11'd0;
    end else if (restart | (flush & ~frozen)) begin
      l1c_oldest <= 10'd0;
      l5_oldest <= 10'd0;
      fill <= 11'd0;
    end else if (!frozen) begin
      if (l5_word_done) begin
        l5_oldest <= l5_oldest + 10'd1;
      end
      if (block_end) begin
        l1c_oldest <= l1c_oldest + 10'd1;
        if (!fill[10]) begin
          fill <= fill + 11'd1;
        end
      end
    end
  end

  // port A registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l5_write <= 1'b0;
      l1c_write <= 1'b0;
    end else if (flush) begin
      l5_write <= 1'b0;
      l1c_write <= 1'b0;
    end else begin
      l5_write <= l5_word_done & ~frozen;
      l1c_write <= block_end & ~frozen;
    end
  end

  always_ff @(posedge clk) begin
    if (l5_word_done & ~frozen) begin
      l5_write_address <= l5_oldest;
      l5_write_data <= l5_word;
    end
    if (block_end & ~frozen) begin
      l1c_write_address <= l1c_oldest;
      l1c_write_data <= l1c_word;
    end
  end

endmodule
