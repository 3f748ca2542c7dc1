// Core side of the command crossing, and the command decoder.
// The AXI request level is synchronised and answered with one of two acknowledge levels, accepted or refused, held
// until the request falls. The payload is read straight from the AXI registers while the request is up. Accepted
// commands leave as one-cycle pulses: capture and dwell to the scheduler, partition writes on the configuration
// bus, Legendre words to the sample path, and status clears.
module acq_command_decoder (
  input  logic clk,
  input  logic rst_n,

  input  logic request,
  input  logic command_control,
  input  logic command_status_clear,
  input  logic command_legendre,
  input  logic command_partition,
  input  logic [31:0] command_data,
  input  logic [1:0] command_partition_index,
  input  logic [2:0] command_register,
  input  logic [9:0] command_leg_address,
  input  logic [3:0] command_passes,
  input  logic [3:0] command_block,
  input  logic [4:0] command_shift,
  input  logic [8:0] command_j0,
  input  logic [3:0] command_r,

  output logic armed,
  output logic accepted,
  output logic refused,

  input  logic dwell_queue_full,
  output logic capture_command,
  output logic dwell_command,
  output logic [2:0] dwell_passes,
  output logic [2:0] dwell_block,
  output logic [4:0] dwell_shift,
  output logic [8:0] dwell_j0,
  output logic [3:0] dwell_r,

  output logic lockstep_clear,
  output logic saturated_clear,
  output logic config_error,
  output logic command_refused,

  output logic [3:0] cfg_write,
  output logic [2:0] cfg_addr,
  output logic [31:0] cfg_data,

  output logic leg_write,
  output logic [9:0] leg_write_address,
  output logic [15:0] leg_write_data
);

  logic request_seen;
  logic [3:0] settle_count;
  logic settled;
  logic execute;
  logic wants_capture;
  logic wants_dwell;
  logic passes_legal;
  logic block_legal;
  logic bad_config;
  logic queue_refusal;
  logic refuse;
  logic clear_config_error;
  logic clear_command_refused;

  acq_bit_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  // After reset the synchroniser shows zeros whatever the request is, so the core arms only once it has been out
  // of reset for 15 cycles and then sees the request low. A request left over from before the reset is never
  // taken. The wait also keeps every partition input quiet well past the partitions' own reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = (settle_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (settled && !request_seen) begin
      armed <= 1'b1;
    end
  end

  // command checks
  assign execute = armed && request_seen && !accepted && !refused;
  assign wants_capture = command_control && command_data[0];
  assign wants_dwell = command_control && command_data[1];
  assign passes_legal = (command_passes != 4'd0) && !command_passes[3];
  assign block_legal = (command_block != 4'd0) && !command_block[3];
  assign bad_config = wants_dwell && !(passes_legal && block_legal);
  assign queue_refusal = wants_dwell && !bad_config && dwell_queue_full;
  assign refuse = bad_config || queue_refusal;

  // acknowledge levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      refused <= 1'b0;
    end else if (execute) begin
      accepted <= !refuse;
      refused <= refuse;
    end else if (!request_seen) begin
      accepted <= 1'b0;
      refused <= 1'b0;
    end
  end

  // scheduler commands; a refused write does nothing, even its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_command <= 1'b0;
      dwell_command <= 1'b0;
      dwell_passes <= 3'd0;
      dwell_block <= 3'd0;
      dwell_shift <= 5'd0;
      dwell_j0 <= 9'd0;
      dwell_r <= 4'd0;
    end else begin
      capture_command <= execute && wants_capture && !refuse;
      dwell_command <= execute && wants_dwell && !refuse;
      if (execute && wants_dwell) begin
        dwell_passes <= command_passes[2:0];
        dwell_block <= command_block[2:0];
        dwell_shift <= command_shift;
        dwell_j0 <= command_j0;
        dwell_r <= command_r;
      end
    end
  end

  // status clears and sticky refusal flags
  assign clear_config_error = execute && command_status_clear && command_data[10];
  assign clear_command_refused = execute && command_status_clear && command_data[11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lockstep_clear <= 1'b0;
      saturated_clear <= 1'b0;
      config_error <= 1'b0;
      command_refused <= 1'b0;
    end else begin
      lockstep_clear <= execute && command_status_clear && command_data[8];
      saturated_clear <= execute && command_status_clear && command_data[9];
      if (execute && bad_config) begin
        config_error <= 1'b1;
      end else if (clear_config_error) begin
        config_error <= 1'b0;
      end
      if (execute && queue_refusal) begin
        command_refused <= 1'b1;
      end else if (clear_command_refused) begin
        command_refused <= 1'b0;
      end
    end
  end

  // configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 4'd0;
      cfg_addr <= 3'd0;
      cfg_data <= 32'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        cfg_write[i] <= execute && command_partition && (command_partition_index == i[1:0]);
      end
      if (execute && command_partition) begin
        cfg_addr <= command_register;
        cfg_data <= command_data;
      end
    end
  end

  // Legendre store writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_write <= 1'b0;
      leg_write_address <= 10'd0;
      leg_write_data <= 16'd0;
    end else begin
      leg_write <= execute && command_legendre;
      if (execute && command_legendre) begin
        leg_write_address <= command_leg_address;
        leg_write_data <= command_data[15:0];
      end
    end
  end

endmodule
