// 16-bit single-port SRAM, 1024 words, behind the kit macro RM_IHPSG13_1P_1024x16_c2_bm_bist
module acq_sram_1p_1024x16 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [9:0] address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  // delay select at 1 as the datasheet asks, BIST port idle, all bits written
  RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0)
  );

endmodule
