// AXI side of the command crossing to the core.
// A command is offered to the core as a request level held until one of the two acknowledge levels rises
// (accepted or refused), then dropped; the next request waits until both acknowledges are low again. The core's
// readiness, its acknowledges and our own reset are all seen through synchronisers, because each of them can fall
// at any time when the other domain's reset is asserted.
module acq_command_request (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  output logic done,
  output logic error,
  output logic settled,
  output logic core_ready,

  output logic request,
  input  logic core_armed,
  input  logic core_accepted,
  input  logic core_refused
);

  typedef enum logic [1:0] {
    IDLE,
    LINK,
    REQUEST,
    DRAIN
  } state_t;

  state_t state;
  logic [2:0] settle_count;
  logic [1:0] drain_count;
  logic failed;
  logic accepted;
  logic refused;

  acq_bit_sync u_armed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_armed),
    .q(core_ready)
  );

  acq_bit_sync u_accepted_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_accepted),
    .q(accepted)
  );

  acq_bit_sync u_refused_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_refused),
    .q(refused)
  );

  // After our own reset the synchronisers show zeros, not the core's levels, so nothing is started until they
  // have refilled and the core has had time to drop an acknowledge left over from before the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = (settle_count == 3'd7);

  // request sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      failed <= 1'b0;
      drain_count <= 2'd0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start && !core_ready) begin
            done <= 1'b1;
            error <= 1'b1;
          end else if (start) begin
            state <= LINK;
          end
        end

        LINK: begin
          if (!core_ready) begin
            done <= 1'b1;
            error <= 1'b1;
            state <= IDLE;
          end else if (!accepted && !refused) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            request <= 1'b0;
            failed <= 1'b1;
            drain_count <= 2'd0;
            state <= DRAIN;
          end else if (accepted || refused) begin
            request <= 1'b0;
            failed <= refused;
            drain_count <= 2'd0;
            state <= DRAIN;
          end
        end

        // A core reset that struck while the request was up reaches core_ready up to three cycles after the
        // request fell, so we watch it that long before answering.
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            done <= 1'b1;
            error <= failed || !core_ready;
            state <= IDLE;
          end else if (!core_ready) begin
            failed <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
