// The classify pipeline keeps each stream's sequence state and counters in
// SRAM, classifies every record against them and runs the host's reads and
// clears on the same words. An op reads the SEQ, FLAGS and window macros, is
// classified in one cycle and writes the new state back four edges after the
// read, and the counters follow one stage later. Updates still on their way
// to the macros are forwarded to every later op of their stream, so each op
// sees the state that the op before it left.
module hopak_classify_pipeline
  import hopak_pkg::*;
#(
  parameter int WINDOW_BITS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             op_valid,
  input  classify_op_t     op,

  output logic             verdict_valid,
  output logic [47:0]      verdict_data,
  output logic             unknown_stream,

  output logic             result_valid,
  output logic [31:0]      result_expected,
  output logic [31:0]      result_flags,
  output logic [95:0]      result_window,
  output stream_counters_t result_counters
);

  localparam int WINDOW_WORDS = WINDOW_BITS / 32;
  localparam int FILL_BITS = $clog2(WINDOW_BITS + 1);

  logic op_known;

  assign op_known = op.stream[15:STREAM_BITS] == '0;

  // op stages
  logic           stage3_valid;
  logic           stage3_tracked;
  classify_op_t   stage3_op;
  logic           stage4_valid;
  logic           stage4_tracked;
  classify_op_t   stage4_op;
  logic           stage5_valid;
  logic           stage5_tracked;
  classify_op_t   stage5_op;
  logic           stage6_valid;
  op_kind_t       stage6_kind;
  verdict_class_t stage6_class;
  logic [1:0]     stage6_port;
  logic [15:0]    stage6_stream;
  logic [26:0]    stage6_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_tracked <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_tracked <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_tracked <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage3_valid <= op_valid;
      stage3_tracked <= op_valid && op_known;
      stage4_valid <= stage3_valid;
      stage4_tracked <= stage3_tracked;
      stage5_valid <= stage4_valid;
      stage5_tracked <= stage4_tracked;
      stage6_valid <= stage5_valid;
    end
  end

  logic stage6_record;

  assign stage6_record = stage6_valid && stage6_kind == OP_RECORD;

  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  hopak_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (op_valid),
    .scan_enable (scan_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_op <= op;
  end

  hopak_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .scan_enable (scan_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_op <= stage3_op;
  end

  hopak_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .scan_enable (scan_enable),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_op <= stage4_op;
  end

  // state macros, read straight from the op register
  logic                   state_read_enable;
  logic [STREAM_BITS-1:0] state_read_address;
  logic [31:0]            seq_read_data;
  logic [31:0]            flags_read_data;
  logic [WINDOW_BITS-1:0] window_read_data;
  logic [31:0]            seq_write_data;
  logic [31:0]            flags_write_data;
  logic [WINDOW_BITS-1:0] window_write_data;

  logic                   update_valid;
  logic [STREAM_BITS-1:0] update_stream;
  logic                   update_clear;
  logic [31:0]            update_expected;
  logic                   update_seen;
  logic [FILL_BITS-1:0]   update_fill;
  logic [WINDOW_BITS-1:0] update_window;

  assign state_read_enable = op_valid && op_known;
  assign state_read_address = op.stream[STREAM_BITS-1:0];

  // A clear keeps the old state in the update register for the host result,
  // so the zero is applied here on its way to the macros.
  assign seq_write_data = update_clear ? '0 : update_expected;
  assign flags_write_data = update_clear ? '0 : {16'd0, 8'(update_fill), 7'd0, update_seen};
  assign window_write_data = update_clear ? '0 : update_window;

  // A state word is written when a record moves it or a clear zeroes it. The class register
  // lines up with the update register.
  logic state_moves;
  logic window_moves;
  logic state_write;
  logic window_write;

  assign state_moves = stage6_record && stage6_class inside {CLASS_FIRST, CLASS_IN_ORDER};
  assign window_moves = stage6_record && stage6_class inside {CLASS_FIRST, CLASS_IN_ORDER, CLASS_REORDERED};
  assign state_write = update_valid && (update_clear || state_moves);
  assign window_write = update_valid && (update_clear || window_moves);

  hopak_sram u_ram_seq (
    .clk           (clk),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (seq_read_data),
    .write_enable  (state_write),
    .write_address (update_stream),
    .write_data    (seq_write_data)
  );

  hopak_sram u_ram_flags (
    .clk           (clk),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (flags_read_data),
    .write_enable  (state_write),
    .write_address (update_stream),
    .write_data    (flags_write_data)
  );

  // state capture, one bank at each macro
  logic [31:0]          seq_capture;
  logic [FILL_BITS:0]   flags_capture;
  logic                 seq_capture_clk;
  logic                 flags_capture_clk;

  hopak_clock_gate u_seq_capture_gate (
    .clk         (clk),
    .enable      (stage3_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (seq_capture_clk)
  );

  always_ff @(posedge seq_capture_clk) begin
    seq_capture <= seq_read_data;
  end

  hopak_clock_gate u_flags_capture_gate (
    .clk         (clk),
    .enable      (stage3_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (flags_capture_clk)
  );

  always_ff @(posedge flags_capture_clk) begin
    flags_capture <= {flags_read_data[8 +: FILL_BITS], flags_read_data[0]};
  end

  // The other FLAGS bits are always written as zero.
  logic [30-FILL_BITS:0] unused_flags_bits;

  assign unused_flags_bits = {flags_read_data[31:8+FILL_BITS], flags_read_data[7:1]};

  logic [WINDOW_BITS-1:0] window_captured;

  for (genvar i = 0; i < WINDOW_WORDS; i++) begin : g_window
    logic [31:0] window_capture;
    logic        window_capture_clk;

    hopak_sram u_ram_window (
      .clk           (clk),
      .read_enable   (state_read_enable),
      .read_address  (state_read_address),
      .read_data     (window_read_data[32*i +: 32]),
      .write_enable  (window_write),
      .write_address (update_stream),
      .write_data    (window_write_data[32*i +: 32])
    );

    hopak_clock_gate u_window_capture_gate (
      .clk         (clk),
      .enable      (stage3_tracked),
      .scan_enable (scan_enable),
      .gated_clk   (window_capture_clk)
    );

    always_ff @(posedge window_capture_clk) begin
      window_capture <= window_read_data[32*i +: 32];
    end

    assign window_captured[32*i +: 32] = window_capture;
  end

  // state transport to the classify logic
  logic [31:0]            seq_transport;
  logic [FILL_BITS:0]     flags_transport;
  logic [WINDOW_BITS-1:0] window_transport;
  logic                   transport_clk;

  hopak_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (stage4_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    seq_transport <= seq_capture;
    flags_transport <= flags_capture;
    window_transport <= window_captured;
  end

  // classify
  verdict_class_t         classify_class;
  logic [4:0]             classify_select;
  logic [WINDOW_BITS-1:0] leaving_bits;
  logic [30:0]            gap_count;
  logic                   prior_valid;
  logic [STREAM_BITS-1:0] prior_stream;
  logic                   prior_clear;
  logic [31:0]            prior_expected;
  logic                   prior_seen;
  logic [FILL_BITS-1:0]   prior_fill;
  logic [WINDOW_BITS-1:0] prior_window;

  hopak_classify_stage #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_classify_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .next_stream     (stage4_op.stream[STREAM_BITS-1:0]),
    .op_tracked      (stage5_tracked),
    .op_kind         (stage5_op.kind),
    .op_stream       (stage5_op.stream[STREAM_BITS-1:0]),
    .op_sequence     (stage5_op.sequence_number),
    .op_class        (classify_class),
    .read_expected   (seq_transport),
    .read_seen       (flags_transport[0]),
    .read_fill       (flags_transport[FILL_BITS:1]),
    .read_window     (window_transport),
    .forward_select  (classify_select),
    .update_valid    (update_valid),
    .update_stream   (update_stream),
    .update_clear    (update_clear),
    .update_expected (update_expected),
    .update_seen     (update_seen),
    .update_fill     (update_fill),
    .update_window   (update_window),
    .leaving_bits    (leaving_bits),
    .gap_count       (gap_count),
    .prior_valid     (prior_valid),
    .prior_stream    (prior_stream),
    .prior_clear     (prior_clear),
    .prior_expected  (prior_expected),
    .prior_seen      (prior_seen),
    .prior_fill      (prior_fill),
    .prior_window    (prior_window)
  );

  hopak_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .scan_enable (scan_enable),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_kind <= stage5_op.kind;
    stage6_class <= stage5_tracked ? classify_class : CLASS_UNKNOWN;
    stage6_port <= stage5_op.port;
    stage6_stream <= stage5_op.stream;
    stage6_sequence <= stage5_op.sequence_number[26:0];
  end

  // counter macros, read a stage after the state macros
  logic                   counter_read_enable;
  logic [STREAM_BITS-1:0] counter_read_address;
  stream_counters_t       counter_read_data;
  stream_counters_t       counters;
  stream_counters_t       counter_write_data;

  assign counter_read_enable = stage3_tracked;
  assign counter_read_address = stage3_op.stream[STREAM_BITS-1:0];
  assign counter_write_data = prior_clear ? '0 : counters;

  // A counter word is written when its counter moves or a clear zeroes it. The verdict register
  // holds the class of the op whose counters are written, one stage after stage6_class. The loss
  // word is written on every in-order record, whether or not anything was lost.
  logic [2:0] counted_class;
  logic       counter_clear;
  logic       in_order_write;
  logic       loss_write;
  logic       duplicate_write;
  logic       reordered_write;
  logic       late_write;

  assign counted_class = verdict_data[47:45];
  assign counter_clear = prior_valid && prior_clear;
  assign in_order_write = counter_clear || prior_valid && verdict_valid && counted_class inside {CLASS_FIRST, CLASS_IN_ORDER};
  assign loss_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_IN_ORDER;
  assign duplicate_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_DUPLICATE;
  assign reordered_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_REORDERED;
  assign late_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_LATE;

  hopak_sram u_ram_in_order (
    .clk           (clk),
    .read_enable   (counter_read_enable),
    .read_address  (counter_read_address),
    .read_data     (counter_read_data.in_order),
    .write_enable  (in_order_write),
    .write_address (prior_stream),
    .write_data    (counter_write_data.in_order)
  );

  hopak_sram u_ram_loss (
    .clk           (clk),
    .read_enable   (counter_read_enable),
    .read_address  (counter_read_address),
    .read_data     (counter_read_data.loss),
    .write_enable  (loss_write),
    .write_address (prior_stream),
    .write_data    (counter_write_data.loss)
  );

  hopak_sram u_ram_duplicate (
    .clk           (clk),
    .read_enable   (counter_read_enable),
    .read_address  (counter_read_address),
    .read_data     (counter_read_data.duplicate),
    .write_enable  (duplicate_write),
    .write_address (prior_stream),
    .write_data    (counter_write_data.duplicate)
  );

  hopak_sram u_ram_reordered (
    .clk           (clk),
    .read_enable   (counter_read_enable),
    .read_address  (counter_read_address),
    .read_data     (counter_read_data.reordered),
    .write_enable  (reordered_write),
    .write_address (prior_stream),
    .write_data    (counter_write_data.reordered)
  );

  hopak_sram u_ram_late (
    .clk           (clk),
    .read_enable   (counter_read_enable),
    .read_address  (counter_read_address),
    .read_data     (counter_read_data.late),
    .write_enable  (late_write),
    .write_address (prior_stream),
    .write_data    (counter_write_data.late)
  );

  // counter capture, one bank at each macro
  logic [31:0] in_order_capture;
  logic [31:0] loss_capture;
  logic [31:0] duplicate_capture;
  logic [31:0] reordered_capture;
  logic [31:0] late_capture;
  logic        in_order_capture_clk;
  logic        loss_capture_clk;
  logic        duplicate_capture_clk;
  logic        reordered_capture_clk;
  logic        late_capture_clk;

  hopak_clock_gate u_in_order_capture_gate (
    .clk         (clk),
    .enable      (stage4_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (in_order_capture_clk)
  );

  always_ff @(posedge in_order_capture_clk) begin
    in_order_capture <= counter_read_data.in_order;
  end

  hopak_clock_gate u_loss_capture_gate (
    .clk         (clk),
    .enable      (stage4_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (loss_capture_clk)
  );

  always_ff @(posedge loss_capture_clk) begin
    loss_capture <= counter_read_data.loss;
  end

  hopak_clock_gate u_duplicate_capture_gate (
    .clk         (clk),
    .enable      (stage4_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (duplicate_capture_clk)
  );

  always_ff @(posedge duplicate_capture_clk) begin
    duplicate_capture <= counter_read_data.duplicate;
  end

  hopak_clock_gate u_reordered_capture_gate (
    .clk         (clk),
    .enable      (stage4_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (reordered_capture_clk)
  );

  always_ff @(posedge reordered_capture_clk) begin
    reordered_capture <= counter_read_data.reordered;
  end

  hopak_clock_gate u_late_capture_gate (
    .clk         (clk),
    .enable      (stage4_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (late_capture_clk)
  );

  always_ff @(posedge late_capture_clk) begin
    late_capture <= counter_read_data.late;
  end

  // counter transport
  stream_counters_t counter_transport;
  logic             counter_transport_clk;

  hopak_clock_gate u_counter_transport_gate (
    .clk         (clk),
    .enable      (stage5_tracked),
    .scan_enable (scan_enable),
    .gated_clk   (counter_transport_clk)
  );

  always_ff @(posedge counter_transport_clk) begin
    counter_transport <= {in_order_capture, loss_capture, duplicate_capture, reordered_capture, late_capture};
  end

  // counters
  hopak_counter_stage #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_counter_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .classify_select (classify_select),
    .op_tracked      (update_valid),
    .op_kind         (stage6_kind),
    .op_class        (stage6_class),
    .leaving_bits    (leaving_bits),
    .gap_count       (gap_count),
    .read_counters   (counter_transport),
    .counters        (counters)
  );

  // verdict and host result
  logic verdict_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      unknown_stream <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      verdict_valid <= stage6_record;
      unknown_stream <= stage6_record && stage6_class == CLASS_UNKNOWN;
      result_valid <= stage6_valid && stage6_kind inside {OP_READ, OP_CLEAR, OP_READ_CLEAR};
    end
  end

  hopak_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (stage6_record),
    .scan_enable (scan_enable),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_data <= {stage6_class, stage6_port, stage6_stream, stage6_sequence};
  end

  // The update of a host op has moved one copy down when its counters are
  // registered, so the state comes from there.
  assign result_expected = prior_expected;
  assign result_flags = {16'd0, 8'(prior_fill), 7'd0, prior_seen};
  assign result_window = 96'(prior_window);
  assign result_counters = counters;

endmodule
