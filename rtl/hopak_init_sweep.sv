// Initialization sweep over every stream after a core reset
module hopak_init_sweep
  import hopak_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   sweep_valid,
  output logic [STREAM_BITS-1:0] sweep_stream,
  output logic                   tracking
);

  // The count runs up to STREAMS, and its top bit is the tracking flag.
  logic [STREAM_BITS:0] sweep_count;

  // The count stays on clk and stops by adding zero, because this module has no scan
  // enable to give a clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_count + (STREAM_BITS + 1)'(sweep_valid);
    end
  end

  assign tracking = sweep_count[STREAM_BITS];
  assign sweep_valid = !tracking;
  assign sweep_stream = sweep_count[STREAM_BITS-1:0];

endmodule
