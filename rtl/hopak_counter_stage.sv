// Counter stage: forwarding select, loss count and counter adds
module hopak_counter_stage
  import hopak_pkg::*;
#(
  parameter int WINDOW_BITS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  // select that the classify stage used for this op
  input  logic [4:0]             classify_select,

  // op being counted
  input  logic                   op_tracked,
  input  op_kind_t               op_kind,
  input  verdict_class_t         op_class,
  input  logic [WINDOW_BITS-1:0] leaving_bits,
  input  logic [30:0]            gap_count,

  // counters as read from the macros
  input  stream_counters_t       read_counters,

  // counters after the op one cycle older
  output stream_counters_t       counters
);

  localparam int COUNTER_BITS = $bits(stream_counters_t);
  localparam int LEAVING_COUNT_BITS = $clog2(WINDOW_BITS + 1);

  // Entry 0 is the result register, entries 1 to 3 its older copies.
  stream_counters_t history_counters [4];
  logic [2:0]       history_valid;

  // The sources are the same ops as in the classify stage one cycle
  // earlier, so its registered select is simply delayed.
  logic [4:0] forward_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_select <= '0;
    end else begin
      forward_select <= classify_select;
    end
  end

  // forwarding select
  stream_counters_t current;

  assign current = ({COUNTER_BITS{forward_select[0]}} & read_counters)
                 | ({COUNTER_BITS{forward_select[1]}} & history_counters[0])
                 | ({COUNTER_BITS{forward_select[2]}} & history_counters[1])
                 | ({COUNTER_BITS{forward_select[3]}} & history_counters[2])
                 | ({COUNTER_BITS{forward_select[4]}} & history_counters[3]);

  // lost sequences
  logic [LEAVING_COUNT_BITS-1:0] leaving_count;

  always_comb begin
    leaving_count = '0;
    for (int i = 0; i < WINDOW_BITS; i++) begin
      leaving_count += LEAVING_COUNT_BITS'(leaving_bits[i]);
    end
  end

  // counter adds
  logic             is_record;
  stream_counters_t counters_next;

  assign is_record = op_kind == OP_RECORD;

  // The loss terms are zero for every op that cannot lose, so the loss add
  // needs no condition.
  always_comb begin
    counters_next = current;
    counters_next.loss = current.loss + 32'(gap_count) + 32'(leaving_count);
    if (is_record) begin
      case (op_class)
        CLASS_IN_ORDER,
        CLASS_FIRST:     counters_next.in_order = current.in_order + 32'd1;
        CLASS_DUPLICATE: counters_next.duplicate = current.duplicate + 32'd1;
        CLASS_REORDERED: counters_next.reordered = current.reordered + 32'd1;
        CLASS_LATE:      counters_next.late = current.late + 32'd1;
        default:         ;
      endcase
    end
  end

  // result register and older copies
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
    logic             history_clk;
    stream_counters_t counters_held;

    hopak_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (history_load[j]),
      .scan_enable (scan_enable),
      .gated_clk   (history_clk)
    );

    if (j == 0) begin : g_result
      always_ff @(posedge history_clk) begin
        counters_held <= counters_next;
      end
    end else begin : g_copy
      always_ff @(posedge history_clk) begin
        counters_held <= history_counters[j-1];
      end
    end

    assign history_counters[j] = counters_held;
  end

  assign counters = history_counters[0];

endmodule
