// Frame-end arbiter into the byte pipeline
module hopak_byte_arbiter
  import hopak_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  input  logic [PORTS-1:0]              head_valid,
  input  frame_end_t [PORTS-1:0]        head,
  output logic [PORTS-1:0]              pop,
  input  logic                          sweep_valid,
  input  logic [STREAM_BITS-1:0]        sweep_stream,
  input  logic                          request_valid,
  input  op_kind_t                      request_kind,
  input  logic [STREAM_BITS-1:0]        request_stream,
  output logic                          op_valid,
  output byte_op_t                      op
);

  logic [1:0]       last_port;
  logic [1:0]       candidate;
  logic [1:0]       grant_port;
  logic [PORTS-1:0] grant;
  logic             any_head;
  logic             serve_heads;
  logic             load_op;
  byte_op_t         next_op;

  // round-robin choice after the last port served
  always_comb begin
    grant = '0;
    grant_port = '0;
    for (int offset = PORTS; offset >= 1; offset--) begin
      candidate = last_port + 2'(offset);
      if (head_valid[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        grant_port = candidate;
      end
    end
  end

  // A host request is let in only when no FIFO holds an entry from an earlier cycle, and it
  // takes that cycle. Heads that arrive in it wait one cycle, so they stay behind the request.
  assign any_head = |head_valid;
  assign serve_heads = !sweep_valid && !request_valid && any_head;
  assign pop = serve_heads ? grant : '0;
  assign load_op = sweep_valid || any_head || request_valid;

  // next op
  always_comb begin
    next_op = '0;
    if (sweep_valid) begin
      next_op.kind = OP_SWEEP;
      next_op.stream = sweep_stream;
    end else if (request_valid) begin
      next_op.kind = request_kind;
      next_op.stream = request_stream;
    end else begin
      next_op.kind = OP_RECORD;
      next_op.stream = head[grant_port].stream;
      next_op.length = head[grant_port].length;
    end
  end

  // port served last, reset so that port 0 comes first
  logic pointer_clk;

  // The gate also opens while reset is asserted, so the bank takes its reset on a clock edge
  // even when the reset was already low at power-up and never showed a falling edge.
  hopak_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (serve_heads | !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 2'(PORTS - 1);
    end else begin
      last_port <= grant_port;
    end
  end

  // op register
  logic op_clk;

  hopak_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (load_op),
    .scan_enable (scan_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= next_op;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= load_op;
    end
  end

endmodule
