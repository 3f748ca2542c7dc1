// Dwell and pass scheduler.
// Dwell commands wait in a one-deep queue with the parameters they were accepted with, and a dwell starts once no
// dwell runs and a snapshot is valid, with any capture ordered ahead of it already done. Passes run back to back,
// each starting two cycles after the four partitions report it done. The readout of a finished block goes out with
// the next pass start, or in a window with no pass after the last dwell. A dwell's final block is read out only
// once the previous readout plane has drained, and every cycle spent waiting for that is counted.
module acq_scheduler (
  input  logic clk,
  input  logic rst_n,

  input  logic capture_command,
  input  logic dwell_command,
  input  logic [2:0] dwell_passes,
  input  logic [2:0] dwell_block,
  input  logic [4:0] dwell_shift,
  input  logic [8:0] dwell_j0,
  input  logic [3:0] dwell_r,
  input  logic lockstep_clear,
  output logic dwell_queue_full,

  output logic capture_start,
  input  logic snapshot_valid,
  input  logic capture_busy,

  output logic pass_start,
  output logic pass_dwell_first,
  output logic pass_block_first,
  output logic [2:0] pass_index,
  input  logic [3:0] pass_done,

  output logic readout_start,
  output logic [8:0] readout_j0,
  output logic [3:0] readout_r,
  output logic [4:0] readout_shift,
  output logic readout_first_block,
  output logic readout_last_block,
  output logic [7:0] readout_dwell_sequence,
  output logic [2:0] readout_block_index,
  input  logic readout_busy,
  input  logic readout_done,
  input  logic plane_drained,

  output logic dwell_busy,
  output logic readout_active,
  output logic capture_pending,
  output logic lockstep_error,
  output logic [31:0] hold_cycles,
  output logic [31:0] dwell_count
);

  // partition completions
  logic [3:0] done_in;
  logic [3:0] done_seen;
  logic pass_running;
  logic pass_complete;
  logic slot_free;
  logic lockstep_fault;

  // running dwell
  logic remaining;
  logic [2:0] active_passes;
  logic [2:0] active_block;
  logic [4:0] active_shift;
  logic [8:0] active_j0;
  logic [3:0] active_r;
  logic [7:0] active_sequence;
  logic [7:0] next_sequence;
  logic [2:0] block_index;
  logic [2:0] block_pass;
  logic pass_ends_block;

  // queued dwell
  logic queue_valid;
  logic [2:0] queue_passes;
  logic [2:0] queue_block;
  logic [4:0] queue_shift;
  logic [8:0] queue_j0;
  logic [3:0] queue_r;
  logic queue_ready;

  // captures, ahead of and behind the queued dwell
  logic capture_first;
  logic capture_last;
  logic capture_issued;
  logic capture_issue;
  logic queue_stays;

  // readout of the block ending with the latest pass
  logic descriptor_first;
  logic descriptor_last;
  logic [2:0] descriptor_block_index;
  logic [7:0] descriptor_sequence;
  logic [4:0] descriptor_shift;
  logic [8:0] descriptor_j0;
  logic [3:0] descriptor_r;
  logic readout_pending;
  logic readout_outstanding;
  logic final_outstanding;
  logic [1:0] quiet_count;
  logic results_idle;
  logic readout_due;
  logic readout_ready;
  logic issue_readout;
  logic hold;

  // next pass
  logic may_start;
  logic start_same;
  logic start_new;
  logic start_pass;
  logic [2:0] next_index;
  logic next_block_first;
  logic [2:0] next_block_index;
  logic [2:0] next_block_pass;
  logic [2:0] passes_now;
  logic [2:0] block_now;
  logic next_last;
  logic next_ends_block;

  // completions arrive from across the die and are registered first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_in <= 4'd0;
    end else begin
      done_in <= pass_done;
    end
  end

  assign pass_complete = pass_running && (&(done_seen | done_in));
  assign slot_free = !pass_running || pass_complete;
  assign lockstep_fault = (done_in != 4'd0) && (!pass_running || done_in != 4'hF);

  // Results must have taken a readout start, and must show the new plane after a readout's end, before we look at
  // its busy and drained levels again, so both are ignored for three cycles after either event.
  assign results_idle = !readout_outstanding && !readout_busy && !readout_start && !readout_done
                        && (quiet_count == 2'd0);
  assign readout_due = readout_pending || (pass_complete && pass_ends_block);
  assign readout_ready = results_idle && (!descriptor_last || plane_drained);
  assign queue_ready = queue_valid && !capture_first && snapshot_valid && !capture_busy && !capture_issued;

  // start decision
  assign may_start = slot_free && (!readout_due || readout_ready);
  assign start_same = may_start && remaining;
  assign start_new = may_start && !remaining && queue_ready;
  assign start_pass = start_same || start_new;
  assign issue_readout = slot_free && readout_due && readout_ready;
  assign hold = slot_free && readout_due && !readout_ready;

  assign passes_now = start_new ? queue_passes : active_passes;
  assign block_now = start_new ? queue_block : active_block;
  assign next_index = start_new ? 3'd0 : pass_index + 3'd1;
  assign next_block_first = start_new || pass_ends_block;
  assign next_block_index = start_new ? 3'd0 : (pass_ends_block ? block_index + 3'd1 : block_index);
  assign next_block_pass = next_block_first ? 3'd0 : block_pass + 3'd1;
  assign next_last = (next_index == passes_now - 3'd1);
  assign next_ends_block = next_last || (next_block_pass == block_now - 3'd1);

  // pass sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_dwell_first <= 1'b0;
      pass_block_first <= 1'b0;
      pass_index <= 3'd0;
      pass_running <= 1'b0;
      done_seen <= 4'd0;
      remaining <= 1'b0;
      block_index <= 3'd0;
      block_pass <= 3'd0;
      pass_ends_block <= 1'b0;
    end else begin
      pass_start <= start_pass;
      if (start_pass) begin
        pass_dwell_first <= start_new;
        pass_block_first <= next_block_first;
        pass_index <= next_index;
        block_index <= next_block_index;
        block_pass <= next_block_pass;
        pass_ends_block <= next_ends_block;
        remaining <= !next_last;
        pass_running <= 1'b1;
        done_seen <= 4'd0;
      end else if (pass_complete) begin
        pass_running <= 1'b0;
        done_seen <= 4'd0;
      end else if (pass_running) begin
        done_seen <= done_seen | done_in;
      end
    end
  end

  // running dwell parameters and sequence number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_passes <= 3'd0;
      active_block <= 3'd0;
      active_shift <= 5'd0;
      active_j0 <= 9'd0;
      active_r <= 4'd0;
      active_sequence <= 8'd0;
      next_sequence <= 8'd0;
    end else if (start_new) begin
      active_passes <= queue_passes;
      active_block <= queue_block;
      active_shift <= queue_shift;
      active_j0 <= queue_j0;
      active_r <= queue_r;
      active_sequence <= next_sequence;
      next_sequence <= next_sequence + 8'd1;
    end
  end

  // dwell queue, parameters as accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_passes <= 3'd0;
      queue_block <= 3'd0;
      queue_shift <= 5'd0;
      queue_j0 <= 9'd0;
      queue_r <= 4'd0;
    end else if (dwell_command) begin
      queue_valid <= 1'b1;
      queue_passes <= dwell_passes;
      queue_block <= dwell_block;
      queue_shift <= dwell_shift;
      queue_j0 <= dwell_j0;
      queue_r <= dwell_r;
    end else if (start_new) begin
      queue_valid <= 1'b0;
    end
  end

  assign dwell_queue_full = queue_valid;

  // A capture that arrives while a dwell is queued belongs behind that dwell when the dwell has a snapshot to
  // use (the current one, or one already on its way), so it is kept apart and moves up when the queued dwell
  // starts. Otherwise the queued dwell waits for exactly this capture, which then goes ahead of it. A capture is
  // carried out only when no pass of a running dwell is left; one that finds a capture running restarts it.
  assign queue_stays = queue_valid && !start_new
                       && (capture_first || capture_issued || capture_busy || snapshot_valid);
  assign capture_issue = capture_first && !pass_running && !remaining && !capture_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_issued <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      capture_start <= capture_issue;
      if (start_new) begin
        capture_first <= capture_last || (capture_command && !queue_stays);
        capture_last <= 1'b0;
      end else begin
        capture_first <= (capture_first && !capture_issue) || (capture_command && !queue_stays);
        capture_last <= capture_last || (capture_command && queue_stays);
      end
      // the old snapshot counts until the sample path shows that it took the capture
      if (capture_issue) begin
        capture_issued <= 1'b1;
      end else if (capture_busy || !snapshot_valid) begin
        capture_issued <= 1'b0;
      end
    end
  end

  // readout descriptor, loaded at each pass start for the block that pass may end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_first <= 1'b0;
      descriptor_last <= 1'b0;
      descriptor_block_index <= 3'd0;
      descriptor_sequence <= 8'd0;
      descriptor_shift <= 5'd0;
      descriptor_j0 <= 9'd0;
      descriptor_r <= 4'd0;
    end else if (start_pass) begin
      descriptor_first <= (next_block_index == 3'd0);
      descriptor_last <= next_last;
      descriptor_block_index <= next_block_index;
      descriptor_sequence <= start_new ? next_sequence : active_sequence;
      descriptor_shift <= start_new ? queue_shift : active_shift;
      descriptor_j0 <= start_new ? queue_j0 : active_j0;
      descriptor_r <= start_new ? queue_r : active_r;
    end
  end

  // readout start, in the cycle of the pass start that carries it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_start <= 1'b0;
      readout_j0 <= 9'd0;
      readout_r <= 4'd0;
      readout_shift <= 5'd0;
      readout_first_block <= 1'b0;
      readout_last_block <= 1'b0;
      readout_dwell_sequence <= 8'd0;
      readout_block_index <= 3'd0;
    end else begin
      readout_start <= issue_readout;
      if (issue_readout) begin
        readout_j0 <= descriptor_j0;
        readout_r <= descriptor_r;
        readout_shift <= descriptor_shift;
        readout_first_block <= descriptor_first;
        readout_last_block <= descriptor_last;
        readout_dwell_sequence <= descriptor_sequence;
        readout_block_index <= descriptor_block_index;
      end
    end
  end

  // readout bookkeeping and completed dwells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      readout_outstanding <= 1'b0;
      final_outstanding <= 1'b0;
      quiet_count <= 2'd0;
      dwell_count <= 32'd0;
    end else begin
      readout_pending <= readout_due && !issue_readout;
      if (issue_readout) begin
        readout_outstanding <= 1'b1;
        final_outstanding <= descriptor_last;
      end else if (readout_done) begin
        readout_outstanding <= 1'b0;
        final_outstanding <= 1'b0;
      end
      if (readout_start || readout_done) begin
        quiet_count <= 2'd3;
      end else if (quiet_count != 2'd0) begin
        quiet_count <= quiet_count - 2'd1;
      end
      if (readout_done && final_outstanding) begin
        dwell_count <= dwell_count + 32'd1;
      end
    end
  end

  // lockstep check and held cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lockstep_error <= 1'b0;
      hold_cycles <= 32'd0;
    end else begin
      if (lockstep_fault) begin
        lockstep_error <= 1'b1;
      end else if (lockstep_clear) begin
        lockstep_error <= 1'b0;
      end
      if (hold && hold_cycles != 32'hFFFF_FFFF) begin
        hold_cycles <= hold_cycles + 32'd1;
      end
    end
  end

  // status
  assign dwell_busy = pass_running || remaining;
  assign readout_active = readout_pending || readout_outstanding || readout_busy;
  assign capture_pending = capture_first || capture_last || capture_issued;

endmodule
