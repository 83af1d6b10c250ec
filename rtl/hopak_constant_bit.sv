// Constant bit wrapper: one tie-high and one tie-low cell, the output joined to one of them
module hopak_constant_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells stay in the layout, so that a revision can move the output to the other
  // one in metal alone.
  (* keep *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
