// The byte pipeline keeps a 64-bit byte count for every stream in two SRAMs and takes
// one op a cycle. An op reads its stream's count at E3, adds the frame length or clears
// the count at E6 and writes it back through port B at E7, so a later op of the same
// stream takes the count from one of the four results still waiting to be written. The
// stream compares for that choice are made a cycle ahead, which leaves a one-hot select,
// the 64-bit add and the result register in the same-stream loop.
module hopak_byte_pipeline
  import hopak_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        op_valid,
  input  byte_op_t    op,
  output logic        result_valid,
  output logic [63:0] result_bytes
);

  // Write edge minus read edge. It must follow any transport stage added before E6.
  localparam int FORWARD_DEPTH = 4;

  logic                                     lookup_valid;
  byte_op_t                                 lookup_op;
  logic                                     capture_valid;
  byte_op_t                                 capture_op;
  logic [63:0]                              capture_bytes;
  logic                                     transport_valid;
  byte_op_t                                 transport_op;
  logic [63:0]                              transport_bytes;
  logic                                     select_read;
  logic [FORWARD_DEPTH-1:0]                 select_pending;
  logic [STREAM_BITS-1:0]                   count_stream;
  logic [63:0]                              count_bytes;
  logic                                     count_write;
  logic [FORWARD_DEPTH-2:0]                 pending_valid;
  logic [FORWARD_DEPTH-2:0][STREAM_BITS-1:0] pending_stream;
  logic [FORWARD_DEPTH-1:0][63:0]           pending_bytes;
  logic                                     high_write;

  // pipeline valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      capture_valid <= 1'b0;
      transport_valid <= 1'b0;
      pending_valid <= '0;
    end else begin
      lookup_valid <= op_valid;
      capture_valid <= lookup_valid;
      transport_valid <= capture_valid;
      pending_valid <= {pending_valid[FORWARD_DEPTH-3:0], transport_valid};
    end
  end

  // byte count macros
  logic [31:0] read_low;
  logic [31:0] read_high;

  hopak_sram u_ram_bytes_low (
    .clk           (clk),
    .read_enable   (op_valid),
    .read_address  (op.stream),
    .read_data     (read_low),
    .write_enable  (count_write),
    .write_address (count_stream),
    .write_data    (count_bytes[31:0])
  );

  hopak_sram u_ram_bytes_high (
    .clk           (clk),
    .read_enable   (op_valid),
    .read_address  (op.stream),
    .read_data     (read_high),
    .write_enable  (high_write),
    .write_address (count_stream),
    .write_data    (count_bytes[63:32])
  );

  // E3 lookup
  logic lookup_clk;

  hopak_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (op_valid),
    .scan_enable (scan_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_op <= op;
  end

  // E4 capture at the macros
  logic capture_clk;

  hopak_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_op <= lookup_op;
    capture_bytes <= {read_high, read_low};
  end

  // stream compares, newest result first
  logic [FORWARD_DEPTH-1:0] match;
  logic [FORWARD_DEPTH-1:0] next_select_pending;

  assign match[0] = transport_valid && transport_op.stream == capture_op.stream;

  for (genvar age = 1; age < FORWARD_DEPTH; age++) begin : g_match
    assign match[age] = pending_valid[age-1] && pending_stream[age-1] == capture_op.stream;
  end

  assign next_select_pending[0] = match[0];

  for (genvar age = 1; age < FORWARD_DEPTH; age++) begin : g_select
    assign next_select_pending[age] = match[age] && !(|match[age-1:0]);
  end

  // E5 transport and forwarding select
  logic transport_clk;

  hopak_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .scan_enable (scan_enable),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_op <= capture_op;
    transport_bytes <= capture_bytes;
    select_read <= !(|match);
    select_pending <= next_select_pending;
  end

  // stored count
  logic [63:0] stored_bytes;

  always_comb begin
    stored_bytes = {64{select_read}} & transport_bytes;
    for (int age = 0; age < FORWARD_DEPTH; age++) begin
      stored_bytes = stored_bytes | ({64{select_pending[age]}} & pending_bytes[age]);
    end
  end

  // new count
  logic [63:0] next_bytes;

  always_comb begin
    case (transport_op.kind)
      OP_RECORD: next_bytes = stored_bytes + 64'(transport_op.length);
      OP_READ:   next_bytes = stored_bytes;
      default:   next_bytes = '0;
    endcase
  end

  // E6 result register, written through port B at E7
  logic count_clk;

  hopak_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (transport_valid),
    .scan_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_bytes <= next_bytes;
    count_stream <= transport_op.stream;
  end

  // Reads leave the count unchanged and skip the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write <= 1'b0;
    end else begin
      count_write <= transport_valid && transport_op.kind != OP_READ;
    end
  end

  // The high word changes only when the low word carries or the op zeroes the count. A length
  // is under 2^16, so the low word carried exactly when its bit 31 went from 1 to 0. The register
  // holds 1 when the old bit 31 was 0 and the op is a record or a read, and has no reset, since
  // count_write is low after a reset.
  logic high_kept;

  always_ff @(posedge clk) begin
    high_kept <= !(stored_bytes[31] || transport_op.kind[2] || transport_op.kind[1]);
  end

  assign high_write = count_write && !(count_bytes[31] || high_kept);

  assign pending_bytes[0] = count_bytes;
  assign pending_stream[0] = count_stream;

  // delayed copies of the result
  for (genvar age = 1; age < FORWARD_DEPTH; age++) begin : g_pending
    logic        pending_clk;
    logic [63:0] delayed_bytes;

    hopak_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_valid[age-1]),
      .scan_enable (scan_enable),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      delayed_bytes <= pending_bytes[age-1];
    end

    assign pending_bytes[age] = delayed_bytes;

    if (age < FORWARD_DEPTH - 1) begin : g_stream
      logic [STREAM_BITS-1:0] delayed_stream;

      always_ff @(posedge pending_clk) begin
        delayed_stream <= pending_stream[age-1];
      end

      assign pending_stream[age] = delayed_stream;
    end
  end

  // host result, the count before the op
  logic host_op;
  logic result_clk;

  assign host_op = transport_valid && transport_op.kind inside {OP_READ, OP_CLEAR, OP_READ_CLEAR};

  hopak_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (host_op),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_bytes <= stored_bytes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= host_op;
    end
  end

endmodule
