// Four-way energy add: input registers, then two levels of adders with a register after each
module acq_combiner (
  input  logic clk,
  input  logic [31:0] energy_l1c_data,
  input  logic [31:0] energy_l1c_pilot,
  input  logic [31:0] energy_l5_i,
  input  logic [31:0] energy_l5_q,
  output logic [33:0] total
);

  logic [31:0] l1c_data;
  logic [31:0] l1c_pilot;
  logic [31:0] l5_i;
  logic [31:0] l5_q;
  logic [32:0] l1c_sum;
  logic [32:0] l5_sum;

  always_ff @(posedge clk) begin
    l1c_data <= energy_l1c_data;
    l1c_pilot <= energy_l1c_pilot;
    l5_i <= energy_l5_i;
    l5_q <= energy_l5_q;

    l1c_sum <= 33'(l1c_data) + 33'(l1c_pilot);
    l5_sum <= 33'(l5_i) + 33'(l5_q);

    total <= 34'(l1c_sum) + 34'(l5_sum);
  end

endmodule
