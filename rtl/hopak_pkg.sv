// Shared types and constants of the sequence tracker
package hopak_pkg;

  // streams
  localparam int STREAMS = 1024;
  localparam int STREAM_BITS = 10;
  localparam int PORTS = 4;

  // test signature, in frame byte order: magic, stream ID, sequence
  localparam logic [31:0] SIGNATURE_MAGIC = 32'hD3A5_6C1E;
  localparam int SIGNATURE_BYTES = 10;
  localparam int SEARCH_LIMIT_BYTES = 128;

  // ID revision field, raised by each change of logic and kept by a new layout of the same
  // logic. A metal-only change sets it by moving the joins of its constant cells.
  localparam logic [7:0] REVISION = 8'd3;

  // verdict classes
  typedef enum logic [2:0] {
    CLASS_IN_ORDER  = 3'd0,
    CLASS_FIRST     = 3'd1,
    CLASS_DUPLICATE = 3'd2,
    CLASS_REORDERED = 3'd3,
    CLASS_LATE      = 3'd4,
    CLASS_UNKNOWN   = 3'd5
  } verdict_class_t;

  // pipeline operations, shared by the classify and byte pipelines
  typedef enum logic [2:0] {
    OP_RECORD     = 3'd0,
    OP_READ       = 3'd1,
    OP_CLEAR      = 3'd2,
    OP_READ_CLEAR = 3'd3,
    OP_SWEEP      = 3'd4
  } op_kind_t;

  // host commands
  typedef enum logic [1:0] {
    COMMAND_READ             = 2'd0,
    COMMAND_CLEAR            = 2'd1,
    COMMAND_READ_CLEAR       = 2'd2,
    COMMAND_CLEAR_STATISTICS = 2'd3
  } command_kind_t;

  // search unit to record FIFO
  typedef struct packed {
    logic [15:0] stream;
    logic [31:0] sequence_number;
  } signature_record_t;

  // search unit to frame-end FIFO: a frame with a known stream, no error
  typedef struct packed {
    logic [STREAM_BITS-1:0] stream;
    logic [15:0] length;
  } frame_end_t;

  // merge arbiter to classify pipeline
  typedef struct packed {
    op_kind_t kind;
    logic [1:0] port;
    logic [15:0] stream;
    logic [31:0] sequence_number;
  } classify_op_t;

  // byte arbiter to byte pipeline
  typedef struct packed {
    op_kind_t kind;
    logic [STREAM_BITS-1:0] stream;
    logic [15:0] length;
  } byte_op_t;

  // per-stream counters, as read by a host command
  typedef struct packed {
    logic [31:0] in_order;
    logic [31:0] loss;
    logic [31:0] duplicate;
    logic [31:0] reordered;
    logic [31:0] late;
  } stream_counters_t;

  // verdict record fields
  localparam int VERDICT_BITS = 48;

endpackage
