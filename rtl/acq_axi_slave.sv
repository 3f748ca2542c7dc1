// AXI4-Lite slave of the register file.
// It carries one transaction at a time. While idle it holds arready high, so a read presented together with a
// write is taken first, and a write is taken only once both its address and its data are valid. Accesses wait
// in idle until the register file reports its link to the core settled after a reset.
module acq_axi_slave (
  input  logic clk,
  input  logic rst_n,

  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  input  logic settled,
  output logic [11:0] address,
  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  output logic read_request,
  input  logic [31:0] read_data,
  input  logic read_error,
  output logic write_request,
  input  logic write_done,
  input  logic write_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_RESPONSE,
    WRITE_ACCEPT,
    WRITE_ISSUE,
    WRITE_WAIT,
    WRITE_RESPONSE
  } state_t;

  state_t state;

  assign read_request = (state == READ);
  assign write_request = (state == WRITE_ISSUE);

  // protocol state and handshake outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      address <= 12'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_arvalid && axi_arready) begin
            address <= axi_araddr;
            axi_arready <= 1'b0;
            state <= READ;
          end else if (axi_arvalid) begin
            axi_arready <= settled;
          end else if (axi_awvalid && axi_wvalid && settled) begin
            axi_arready <= 1'b0;
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else begin
            axi_arready <= settled;
          end
        end

        READ: begin
          axi_rdata <= read_data;
          axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
          axi_rvalid <= 1'b1;
          state <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            axi_arready <= 1'b1;
            state <= IDLE;
          end
        end

        // both valids are held by the master, so the handshake completes here
        WRITE_ACCEPT: begin
          address <= axi_awaddr;
          write_data <= axi_wdata;
          write_strobe <= axi_wstrb;
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          state <= WRITE_ISSUE;
        end

        WRITE_ISSUE: begin
          state <= WRITE_WAIT;
        end

        WRITE_WAIT: begin
          if (write_done) begin
            axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            axi_arready <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
