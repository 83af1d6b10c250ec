// Core side of the host command handshake. A request from the AXI side is taken
// once tracking is set, its kind and stream are latched, and a stream command is
// issued to the classify and byte pipelines in one cycle while CLEAR_STATISTICS
// becomes a clear pulse. Read results are held for the AXI side, and the
// acknowledge is raised only if the request stayed high until the command
// finished, so a command cut short by an AXI reset runs to its end without
// answering the next one.
module hopak_command_engine
  import hopak_pkg::*;
(
  input  logic                   clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                   rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                   scan_enable,
  input  logic                   tracking,

  // handshake with the AXI side
  input  logic                   command_request,
  input  command_kind_t          command_kind,
  input  logic [STREAM_BITS-1:0] command_stream,
  output logic                   command_acknowledge,

  // one request into both pipelines
  input  logic                   pipelines_idle,
  output logic                   request_valid,
  output op_kind_t               request_kind,
  output logic [STREAM_BITS-1:0] request_stream,

  // results of both pipelines
  input  logic                   classify_result_valid,
  input  logic [31:0]            result_expected,
  input  logic [31:0]            result_flags,
  input  logic [95:0]            result_window,
  input  stream_counters_t       result_counters,
  input  logic                   byte_result_valid,
  input  logic [63:0]            result_bytes,

  // to the statistics and the AXI side
  output logic                   clear_statistics,
  output logic [31:0]            held_expected,
  output logic [31:0]            held_flags,
  output logic [95:0]            held_window,
  output stream_counters_t       held_counters,
  output logic [63:0]            held_bytes
);

  logic                   running;
  logic                   request_dropped;
  logic                   request_pending;
  logic                   classify_waiting;
  logic                   byte_waiting;
  command_kind_t          operation_kind;
  logic [STREAM_BITS-1:0] operation_stream;

  // take and finish
  logic take;
  logic take_stream_command;
  logic finished;

  assign take = command_request && !command_acknowledge && tracking && !running;
  assign take_stream_command = take && (command_kind != COMMAND_CLEAR_STATISTICS);
  assign finished = running && !classify_waiting && !byte_waiting;

  // command state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      request_dropped <= 1'b0;
      clear_statistics <= 1'b0;
    end else begin
      if (take) begin
        running <= 1'b1;
      end else if (finished) begin
        running <= 1'b0;
      end

      request_dropped <= running && (request_dropped || !command_request);
      clear_statistics <= take && (command_kind == COMMAND_CLEAR_STATISTICS);
    end
  end

  // The op enters both pipelines in the same cycle, and only in a cycle in which no
  // record or frame-end FIFO holds an entry from an earlier cycle. Everything that
  // arrived before that cycle is then through both arbiters, and what arrives in it
  // waits behind the op, so a frame's record and its frame end never fall on
  // opposite sides of a command when both had arrived.
  assign request_valid = request_pending && pipelines_idle;

  // pipeline request and results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      classify_waiting <= 1'b0;
      byte_waiting <= 1'b0;
    end else begin
      if (take_stream_command) begin
        request_pending <= 1'b1;
      end else if (pipelines_idle) begin
        request_pending <= 1'b0;
      end

      if (take_stream_command) begin
        classify_waiting <= 1'b1;
      end else if (classify_result_valid) begin
        classify_waiting <= 1'b0;
      end

      if (take_stream_command) begin
        byte_waiting <= 1'b1;
      end else if (byte_result_valid) begin
        byte_waiting <= 1'b0;
      end
    end
  end

  // The acknowledge takes its reset on a clock edge. An asynchronous clear could
  // change it between edges, and the AXI side samples it directly. The request is
  // checked again in the finishing cycle because request_dropped lags it by one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_acknowledge <= 1'b0;
    end else if (command_acknowledge) begin
      command_acknowledge <= command_request;
    end else begin
      command_acknowledge <= finished && command_request && !request_dropped;
    end
  end

  // latched command
  logic operation_clk;

  // The gate also opens while reset is asserted, so the bank takes its reset on a clock edge
  // even when the reset was already low at power-up and never showed a falling edge.
  hopak_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_kind <= COMMAND_READ;
      operation_stream <= '0;
    end else begin
      operation_kind <= command_kind;
      operation_stream <= command_stream;
    end
  end

  // pipeline operation
  op_kind_t operation_op;

  always_comb begin
    case (operation_kind)
      COMMAND_CLEAR:      operation_op = OP_CLEAR;
      COMMAND_READ_CLEAR: operation_op = OP_READ_CLEAR;
      default:            operation_op = OP_READ;
    endcase
  end

  assign request_kind = operation_op;
  assign request_stream = operation_stream;

  // held results, loaded for READ and READ_CLEAR
  logic operation_reads;
  logic classify_hold;
  logic byte_hold;
  logic classify_hold_clk;
  logic byte_hold_clk;

  assign operation_reads = (operation_kind == COMMAND_READ) || (operation_kind == COMMAND_READ_CLEAR);
  assign classify_hold = classify_result_valid && operation_reads;
  assign byte_hold = byte_result_valid && operation_reads;

  hopak_clock_gate u_classify_hold_gate (
    .clk         (clk),
    .enable      (classify_hold),
    .scan_enable (scan_enable),
    .gated_clk   (classify_hold_clk)
  );

  always_ff @(posedge classify_hold_clk) begin
    held_expected <= result_expected;
    held_flags <= result_flags;
    held_window <= result_window;
    held_counters <= result_counters;
  end

  hopak_clock_gate u_byte_hold_gate (
    .clk         (clk),
    .enable      (byte_hold),
    .scan_enable (scan_enable),
    .gated_clk   (byte_hold_clk)
  );

  always_ff @(posedge byte_hold_clk) begin
    held_bytes <= result_bytes;
  end

endmodule
