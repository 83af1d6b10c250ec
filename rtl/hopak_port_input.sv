// MAC receive port register, placed next to the port's pins
module hopak_port_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tuser,
  input  logic         in_tvalid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic         beat_error,
  output logic         beat_valid
);

  // beat bank
  logic beat_clk;

  hopak_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_tvalid),
    .scan_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_tdata;
    beat_keep <= in_tkeep;
    beat_last <= in_tlast;
    beat_error <= in_tuser;
  end

  // beat valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_tvalid;
    end
  end

endmodule
