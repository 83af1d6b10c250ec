// Clock gate wrapper
module hopak_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  // The test enable opens the gate during scan shift.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
