// Positions of butterfly j at span 2^span, mapped onto the two work banks (bank = parity of the position)
module acq_bank_address (
  input  logic [3:0] span,
  input  logic [8:0] butterfly,
  output logic [8:0] bank0_address,
  output logic [8:0] bank1_address
);

  logic [8:0] position_a;
  logic [8:0] position_b;
  logic swap;

  // words of a (zero inserted at bit span) and b = a + 2^span
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      if (i < int'(span)) begin
        position_a[i] = butterfly[i];
      end else if (i == int'(span)) begin
        position_a[i] = 1'b0;
      end else begin
        position_a[i] = butterfly[i-1];
      end
    end
    for (int i = 0; i < 9; i++) begin
      position_b[i] = position_a[i] | (i == int'(span));
    end
  end

  // inserting a zero keeps the parity, so a sits in bank parity(j) and b in the other
  assign swap = ^butterfly;
  assign bank0_address = swap ? position_b : position_a;
  assign bank1_address = swap ? position_a : position_b;

endmodule
