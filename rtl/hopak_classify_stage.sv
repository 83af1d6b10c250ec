// Classifies one op a cycle against the state of its stream and registers the
// new state. The state comes from the macros or from one of the four updates
// still on their way to them, by a select that was worked out a cycle ahead.
module hopak_classify_stage
  import hopak_pkg::*;
#(
  parameter int WINDOW_BITS = 64,
  localparam int FILL_BITS = $clog2(WINDOW_BITS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  // op one cycle behind, for the stream compares
  input  logic [STREAM_BITS-1:0] next_stream,

  // op being classified
  input  logic                   op_tracked,
  input  op_kind_t               op_kind,
  input  logic [STREAM_BITS-1:0] op_stream,
  input  logic [31:0]            op_sequence,
  output verdict_class_t         op_class,

  // state as read from the macros
  input  logic [31:0]            read_expected,
  input  logic                   read_seen,
  input  logic [FILL_BITS-1:0]   read_fill,
  input  logic [WINDOW_BITS-1:0] read_window,

  // select of the op being classified, for the counter stage
  output logic [4:0]             forward_select,

  // update of the op one cycle older
  output logic                   update_valid,
  output logic [STREAM_BITS-1:0] update_stream,
  output logic                   update_clear,
  output logic [31:0]            update_expected,
  output logic                   update_seen,
  output logic [FILL_BITS-1:0]   update_fill,
  output logic [WINDOW_BITS-1:0] update_window,
  output logic [WINDOW_BITS-1:0] leaving_bits,
  output logic [30:0]            gap_count,

  // the same update a cycle later
  output logic                   prior_valid,
  output logic [STREAM_BITS-1:0] prior_stream,
  output logic                   prior_clear,
  output logic [31:0]            prior_expected,
  output logic                   prior_seen,
  output logic [FILL_BITS-1:0]   prior_fill,
  output logic [WINDOW_BITS-1:0] prior_window
);

  localparam int SHIFT_BITS = $clog2(WINDOW_BITS);
  localparam logic [WINDOW_BITS-1:0] ALL_ONES = '1;

  typedef struct packed {
    logic [31:0]            expected;
    logic                   seen;
    logic [FILL_BITS-1:0]   fill;
    logic [WINDOW_BITS-1:0] window;
  } stream_state_t;

  localparam int STATE_BITS = $bits(stream_state_t);

  // Entry 0 is the update register, entries 1 to 3 its older copies. Only the
  // state of entry 3 is kept, because its stream was compared a cycle earlier.
  stream_state_t          history_state [4];
  logic [2:0]             history_valid;
  logic [STREAM_BITS-1:0] history_stream [3];
  logic                   history_clear [3];

  logic op_clears;

  assign op_clears = op_kind inside {OP_CLEAR, OP_READ_CLEAR, OP_SWEEP};

  // stream compares, newest source first
  logic [3:0] source_match;
  logic [3:0] source_clear;
  logic [4:0] select_next;

  assign source_match[0] = op_tracked && op_stream == next_stream;
  assign source_match[1] = history_valid[0] && history_stream[0] == next_stream;
  assign source_match[2] = history_valid[1] && history_stream[1] == next_stream;
  assign source_match[3] = history_valid[2] && history_stream[2] == next_stream;
  assign source_clear = {history_clear[2], history_clear[1], history_clear[0], op_clears};

  // A clear keeps the old state in its register, so a match on it selects
  // nothing and the AND-OR below gives the zero state.
  always_comb begin
    select_next = 5'b00001;
    for (int j = 3; j >= 0; j--) begin
      if (source_match[j]) begin
        select_next = source_clear[j] ? 5'b00000 : 5'(2 << j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_select <= '0;
    end else begin
      forward_select <= select_next;
    end
  end

  // forwarding select
  stream_state_t read_state;
  stream_state_t current;

  assign read_state = {read_expected, read_seen, read_fill, read_window};

  assign current = ({STATE_BITS{forward_select[0]}} & read_state)
                 | ({STATE_BITS{forward_select[1]}} & history_state[0])
                 | ({STATE_BITS{forward_select[2]}} & history_state[1])
                 | ({STATE_BITS{forward_select[3]}} & history_state[2])
                 | ({STATE_BITS{forward_select[4]}} & history_state[3]);

  // serial-number compare
  logic [31:0] distance;
  logic [31:0] behind_offset;
  logic        ahead;
  logic        near_ahead;
  logic        short_ahead;
  logic        in_window;

  assign distance = op_sequence - current.expected;
  assign ahead = !distance[31];
  assign near_ahead = distance[31:SHIFT_BITS] == '0;
  assign short_ahead = distance < WINDOW_BITS;
  assign behind_offset = ~distance;
  assign in_window = behind_offset < WINDOW_BITS;

  // window moved by distance + 1
  logic [WINDOW_BITS-1:0] shifted_window;
  logic [WINDOW_BITS-1:0] leaving_mask;

  assign shifted_window = near_ahead ? (current.window << 1) << distance[SHIFT_BITS-1:0] : '0;
  assign leaving_mask = near_ahead ? ~((ALL_ONES >> 1) >> distance[SHIFT_BITS-1:0]) : ALL_ONES;

  // bit of a record behind E
  logic [WINDOW_BITS-1:0] behind_bit;
  logic                   duplicate;

  assign behind_bit = in_window ? WINDOW_BITS'(1) << behind_offset[SHIFT_BITS-1:0] : '0;
  assign duplicate = |(current.window & behind_bit);

  // fill count
  logic [FILL_BITS:0]   fill_sum;
  logic [FILL_BITS-1:0] ahead_fill;

  assign fill_sum = current.fill + distance[FILL_BITS-1:0] + 1'b1;
  assign ahead_fill = (!short_ahead || fill_sum > (FILL_BITS + 1)'(WINDOW_BITS)) ? FILL_BITS'(WINDOW_BITS) : fill_sum[FILL_BITS-1:0];

  // class
  always_comb begin
    if (!current.seen) begin
      op_class = CLASS_FIRST;
    end else if (ahead) begin
      op_class = CLASS_IN_ORDER;
    end else if (in_window && duplicate) begin
      op_class = CLASS_DUPLICATE;
    end else if (in_window) begin
      op_class = CLASS_REORDERED;
    end else begin
      op_class = CLASS_LATE;
    end
  end

  // new state
  logic [31:0]   sequence_next;
  stream_state_t state_next;

  assign sequence_next = op_sequence + 32'd1;

  always_comb begin
    state_next = current;
    if (op_kind == OP_RECORD) begin
      if (!current.seen) begin
        state_next.expected = sequence_next;
        state_next.seen = 1'b1;
        state_next.fill = FILL_BITS'(1);
        state_next.window = WINDOW_BITS'(1);
      end else if (ahead) begin
        state_next.expected = sequence_next;
        state_next.fill = ahead_fill;
        state_next.window = shifted_window | WINDOW_BITS'(1);
      end else begin
        state_next.window = current.window | behind_bit;
      end
    end
  end

  // loss terms, counted a cycle later
  logic                   counts_loss;
  logic [WINDOW_BITS-1:0] fill_mask;
  logic [WINDOW_BITS-1:0] leaving_next;
  logic [30:0]            gap_next;

  assign counts_loss = op_kind == OP_RECORD && current.seen && ahead;
  assign fill_mask = ~(ALL_ONES << current.fill);
  assign leaving_next = counts_loss ? ~current.window & fill_mask & leaving_mask : '0;

  // An ahead distance is below 2^31, so the gap needs 31 bits.
  assign gap_next = (counts_loss && !short_ahead) ? distance[30:0] - 31'(WINDOW_BITS - 1) : '0;

  // loss terms register
  logic loss_clk;

  hopak_clock_gate u_loss_gate (
    .clk         (clk),
    .enable      (op_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (loss_clk)
  );

  always_ff @(posedge loss_clk) begin
    leaving_bits <= leaving_next;
    gap_count <= gap_next;
  end

  // update register and older copies
  logic [3:0] history_load;

  assign history_load = {history_valid, op_tracked};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= history_load[2:0];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_history
    logic          history_clk;
    stream_state_t state;

    hopak_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (history_load[j]),
      .scan_enable (scan_enable),
      .gated_clk   (history_clk)
    );

    if (j == 0) begin : g_update
      logic [STREAM_BITS-1:0] stream;
      logic                   clear;

      always_ff @(posedge history_clk) begin
        state <= state_next;
        stream <= op_stream;
        clear <= op_clears;
      end

      assign history_stream[j] = stream;
      assign history_clear[j] = clear;
    end else if (j < 3) begin : g_copy
      logic [STREAM_BITS-1:0] stream;
      logic                   clear;

      always_ff @(posedge history_clk) begin
        state <= history_state[j-1];
        stream <= history_stream[j-1];
        clear <= history_clear[j-1];
      end

      assign history_stream[j] = stream;
      assign history_clear[j] = clear;
    end else begin : g_last
      always_ff @(posedge history_clk) begin
        state <= history_state[j-1];
      end
    end

    assign history_state[j] = state;
  end

  // outputs
  assign update_valid = history_valid[0];
  assign update_stream = history_stream[0];
  assign update_clear = history_clear[0];
  assign update_expected = history_state[0].expected;
  assign update_seen = history_state[0].seen;
  assign update_fill = history_state[0].fill;
  assign update_window = history_state[0].window;

  assign prior_valid = history_valid[1];
  assign prior_stream = history_stream[1];
  assign prior_clear = history_clear[1];
  assign prior_expected = history_state[1].expected;
  assign prior_seen = history_state[1].seen;
  assign prior_fill = history_state[1].fill;
  assign prior_window = history_state[1].window;

endmodule
