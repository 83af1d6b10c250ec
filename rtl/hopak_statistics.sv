// Per-port drop and error counters and the unknown stream counter
module hopak_statistics
  import hopak_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   clear,
  input  logic [PORTS-1:0]       record_dropped,
  input  logic [PORTS-1:0]       frame_end_dropped,
  input  logic [PORTS-1:0]       errored_signature,
  input  logic                   unknown_stream,
  output logic [PORTS-1:0][31:0] record_drop_count,
  output logic [PORTS-1:0][31:0] frame_end_drop_count,
  output logic [PORTS-1:0][31:0] errored_frame_count,
  output logic [31:0]            unknown_stream_count
);

  localparam int COUNTERS = 3 * PORTS + 1;

  // events, in the order of the outputs
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] count;

  assign count_event = {unknown_stream, errored_signature, frame_end_dropped, record_dropped};

  // one gated counter per event
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    hopak_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[index] | clear | !rst_n),
      .scan_enable (scan_enable),
      .gated_clk   (counter_clk)
    );

    // An event in the cycle of a clear is not counted. The gate also opens during reset,
    // so the counter clears even when the reset was low from power-up.
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[index] = value;
  end

  // outputs
  assign record_drop_count    = count[PORTS-1:0];
  assign frame_end_drop_count = count[2*PORTS-1:PORTS];
  assign errored_frame_count  = count[3*PORTS-1:2*PORTS];
  assign unknown_stream_count = count[3*PORTS];

endmodule
