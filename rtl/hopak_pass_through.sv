// Transmit bus pass-through: two register stages, no reset and no clock gate
module hopak_pass_through (
  input  logic         clk,
  input  logic [255:0] tx_in_data,
  output logic [255:0] tx_out_data
);

  // The west stage sits by the input pins and the east stage by the output pins.
  logic [255:0] west_stage;
  logic [255:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= tx_in_data;
    east_stage <= west_stage;
  end

  assign tx_out_data = east_stage;

endmodule
