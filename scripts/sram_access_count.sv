// Study harness: counts the accesses of the eleven SRAM macros in one testbench run
`timescale 1ns / 1ps

module sram_access_count;
  import hopak_pkg::*;

  hopak_sqt_tb tb ();

  // macro order: state words, counter words, byte words
  localparam int MACROS = 11;
  localparam int FLAGS_MACRO = 1;
  localparam int GROUP_STATE_LAST = 3;
  localparam int IN_ORDER_MACRO = 4;
  localparam int LOSS_MACRO = 5;
  localparam int DUPLICATE_MACRO = 6;
  localparam int REORDERED_MACRO = 7;
  localparam int GROUP_COUNTER_LAST = 8;
  localparam int BYTES_HIGH_MACRO = 10;
  localparam string MACRO_NAMES [MACROS] = '{"SEQ", "FLAGS", "WIN0", "WIN1", "INORDER", "LOSS", "DUP",
                                              "REORDER", "LATE", "BYTES_LO", "BYTES_HI"};

  // sources of a write: the record classes, then the op kinds
  typedef enum int {
    SOURCE_FIRST,
    SOURCE_IN_ORDER,
    SOURCE_IN_ORDER_LOSS,
    SOURCE_DUPLICATE,
    SOURCE_REORDERED,
    SOURCE_LATE,
    SOURCE_FRAME_END,
    SOURCE_READ,
    SOURCE_CLEAR,
    SOURCE_READ_CLEAR,
    SOURCE_SWEEP,
    SOURCES
  } source_t;

  localparam string SOURCE_NAMES [SOURCES] = '{"first", "in_order", "in_order_loss", "duplicate", "reordered",
                                                "late", "frame_end", "read", "clear", "read_clear", "sweep"};

  // reasons why no stage uses a read
  typedef enum int {
    UNUSED_SWEEP,
    UNUSED_CLEAR,
    UNUSED_FORWARDED,
    UNUSED_UNCHANGED,
    UNUSED_FIRST,
    UNUSED_REASONS
  } unused_t;

  localparam string UNUSED_NAMES [UNUSED_REASONS] = '{"sweep", "clear", "forwarded", "unchanged", "first"};

  // macro pins, as the wrappers drive them
  logic [MACROS-1:0] read_enable;
  logic [MACROS-1:0] write_enable;
  logic [9:0]        read_address [MACROS];
  logic [9:0]        write_address [MACROS];
  logic [31:0]       write_data [MACROS];
  logic [31:0]       stored_word [MACROS];

`define SRAM_PINS(INDEX, WRAPPER) \
  assign read_enable[INDEX] = WRAPPER.read_enable; \
  assign write_enable[INDEX] = WRAPPER.write_enable; \
  assign read_address[INDEX] = WRAPPER.read_address; \
  assign write_address[INDEX] = WRAPPER.write_address; \
  assign write_data[INDEX] = WRAPPER.write_data; \
  assign stored_word[INDEX] = WRAPPER.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[WRAPPER.write_address];

  `SRAM_PINS(0, tb.dut.u_classify.u_ram_seq)
  `SRAM_PINS(1, tb.dut.u_classify.u_ram_flags)
  `SRAM_PINS(2, tb.dut.u_classify.g_window[0].u_ram_window)
  `SRAM_PINS(3, tb.dut.u_classify.g_window[1].u_ram_window)
  `SRAM_PINS(4, tb.dut.u_classify.u_ram_in_order)
  `SRAM_PINS(5, tb.dut.u_classify.u_ram_loss)
  `SRAM_PINS(6, tb.dut.u_classify.u_ram_duplicate)
  `SRAM_PINS(7, tb.dut.u_classify.u_ram_reordered)
  `SRAM_PINS(8, tb.dut.u_classify.u_ram_late)
  `SRAM_PINS(9, tb.dut.u_bytes.u_ram_bytes_low)
  `SRAM_PINS(10, tb.dut.u_bytes.u_ram_bytes_high)

`undef SRAM_PINS

  // classify stage, where the state words are used
  logic       state_op_valid;
  op_kind_t   state_op_kind;
  logic       state_read_selected;
  logic       state_read_seen;

  assign state_op_valid = tb.dut.u_classify.stage5_tracked;
  assign state_op_kind = tb.dut.u_classify.stage5_op.kind;
  assign state_read_selected = tb.dut.u_classify.u_classify_stage.forward_select[0];
  assign state_read_seen = tb.dut.u_classify.flags_transport[0];

  // update register, the op whose state words are being written
  logic           update_valid;
  op_kind_t       update_kind;
  verdict_class_t update_class;
  logic           update_loss;

  assign update_valid = tb.dut.u_classify.update_valid;
  assign update_kind = tb.dut.u_classify.stage6_kind;
  assign update_class = tb.dut.u_classify.stage6_class;
  assign update_loss = |tb.dut.u_classify.leaving_bits || |tb.dut.u_classify.gap_count;

  // The counter stage works on the op in the update register, so the counters are used there.
  logic counter_read_selected;

  assign counter_read_selected = tb.dut.u_classify.u_counter_stage.forward_select[0];

  // byte pipeline transport stage, where the byte count is used
  logic        byte_op_valid;
  op_kind_t    byte_op_kind;
  logic        byte_read_selected;
  logic [31:0] byte_stored_high;
  logic [31:0] byte_next_high;

  assign byte_op_valid = tb.dut.u_bytes.transport_valid;
  assign byte_op_kind = tb.dut.u_bytes.transport_op.kind;
  assign byte_read_selected = tb.dut.u_bytes.select_read;
  assign byte_stored_high = tb.dut.u_bytes.stored_bytes[63:32];
  assign byte_next_high = tb.dut.u_bytes.next_bytes[63:32];

  // ops entering the classify pipeline, counted at independent points
  logic       verdict_known;
  logic       verdict_unknown;
  logic       stream_command;
  logic       sweep_op;

  assign verdict_known = tb.dut.verdict_valid && tb.dut.verdict_data[47:45] != 3'(CLASS_UNKNOWN);
  assign verdict_unknown = tb.dut.verdict_valid && tb.dut.verdict_data[47:45] == 3'(CLASS_UNKNOWN);
  assign stream_command = tb.dut.u_command.take_stream_command;
  assign sweep_op = tb.dut.u_init_sweep.sweep_valid && tb.dut.core_rst_n;

  // window
  real from_ns = 0.0;
  real to_ns = 1.0e18;
  real period_ns = 9.71;

  initial begin
    void'($value$plusargs("count_from_ns=%f", from_ns));
    void'($value$plusargs("count_to_ns=%f", to_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // counts
  longint cycles;
  longint reads [MACROS];
  longint writes [MACROS];
  longint same_writes [MACROS];
  longint used_ops [MACROS];
  longint unused_reads [MACROS][UNUSED_REASONS];
  longint source_ops [MACROS][SOURCES];
  longint source_writes [MACROS][SOURCES];
  longint source_same_writes [MACROS][SOURCES];
  longint read_enable_edges [MACROS];
  longint write_enable_edges [MACROS];
  longint read_address_toggles [MACROS][2];
  longint write_address_toggles [MACROS][2];
  longint write_data_toggles [MACROS][2];
  longint known_verdicts;
  longint unknown_verdicts;
  longint stream_commands;
  longint sweep_ops;
  longint carries;

  // last sample, for edges and toggles
  logic [MACROS-1:0] last_read_enable;
  logic [MACROS-1:0] last_write_enable;
  logic [9:0]        last_read_address [MACROS];
  logic [9:0]        last_write_address [MACROS];
  logic [31:0]       last_write_data [MACROS];

  // op at the counter and byte write stages, one cycle behind the stage that chose its source
  logic    counter_write_valid;
  logic    byte_write_valid;
  source_t counter_write_source;
  source_t byte_write_source;

  function automatic source_t source_of(op_kind_t kind, verdict_class_t op_class, logic loss);
    case (kind)
      OP_READ:       return SOURCE_READ;
      OP_CLEAR:      return SOURCE_CLEAR;
      OP_READ_CLEAR: return SOURCE_READ_CLEAR;
      OP_SWEEP:      return SOURCE_SWEEP;
      default: begin
        case (op_class)
          CLASS_FIRST:     return SOURCE_FIRST;
          CLASS_DUPLICATE: return SOURCE_DUPLICATE;
          CLASS_REORDERED: return SOURCE_REORDERED;
          CLASS_LATE:      return SOURCE_LATE;
          default:         return loss ? SOURCE_IN_ORDER_LOSS : SOURCE_IN_ORDER;
        endcase
      end
    endcase
  endfunction

  // counter words that a record leaves as they are
  function automatic logic counter_unchanged(int index, verdict_class_t op_class, logic loss);
    case (index)
      IN_ORDER_MACRO:  return !(op_class inside {CLASS_IN_ORDER, CLASS_FIRST});
      LOSS_MACRO:      return !loss;
      DUPLICATE_MACRO: return op_class != CLASS_DUPLICATE;
      REORDERED_MACRO: return op_class != CLASS_REORDERED;
      default:         return op_class != CLASS_LATE;
    endcase
  endfunction

  // Everything is sampled at the falling edge, where the macro inputs hold what the next rising
  // edge takes and the array still holds the word that a write at that edge replaces.
  always @(negedge tb.bus.clk) begin
    automatic logic counted = $realtime > from_ns && $realtime <= to_ns;
    automatic source_t state_source = source_of(update_kind, update_class, update_loss);

    if (counted) begin
      cycles++;
      known_verdicts += longint'(verdict_known);
      unknown_verdicts += longint'(verdict_unknown);
      stream_commands += longint'(stream_command);
      sweep_ops += longint'(sweep_op);

      // pins
      for (int m = 0; m < MACROS; m++) begin
        automatic source_t source = m <= GROUP_STATE_LAST ? state_source
                                  : m <= GROUP_COUNTER_LAST ? counter_write_source : byte_write_source;
        automatic logic op_valid = m <= GROUP_STATE_LAST ? update_valid
                                 : m <= GROUP_COUNTER_LAST ? counter_write_valid : byte_write_valid;
        automatic logic same = write_enable[m] && write_data[m] == stored_word[m];

        reads[m] += longint'(read_enable[m]);
        writes[m] += longint'(write_enable[m]);
        same_writes[m] += longint'(same);
        source_ops[m][source] += longint'(op_valid);
        if (write_enable[m]) begin
          source_writes[m][source]++;
          source_same_writes[m][source] += longint'(same);
        end
        read_enable_edges[m] += longint'(read_enable[m] != last_read_enable[m]);
        write_enable_edges[m] += longint'(write_enable[m] != last_write_enable[m]);
        read_address_toggles[m][read_enable[m]] += $countones(read_address[m] ^ last_read_address[m]);
        write_address_toggles[m][write_enable[m]] += $countones(write_address[m] ^ last_write_address[m]);
        write_data_toggles[m][write_enable[m]] += $countones(write_data[m] ^ last_write_data[m]);
      end

      // state words at the classify stage
      if (state_op_valid) begin
        for (int m = 0; m <= GROUP_STATE_LAST; m++) begin
          if (state_op_kind == OP_SWEEP) unused_reads[m][UNUSED_SWEEP]++;
          else if (state_op_kind == OP_CLEAR) unused_reads[m][UNUSED_CLEAR]++;
          else if (!state_read_selected) unused_reads[m][UNUSED_FORWARDED]++;
          else if (m != FLAGS_MACRO && state_op_kind == OP_RECORD && !state_read_seen) unused_reads[m][UNUSED_FIRST]++;
          else used_ops[m]++;
        end
      end

      // counter words at the counter stage
      if (update_valid) begin
        for (int m = GROUP_STATE_LAST + 1; m <= GROUP_COUNTER_LAST; m++) begin
          if (update_kind == OP_SWEEP) unused_reads[m][UNUSED_SWEEP]++;
          else if (update_kind == OP_CLEAR) unused_reads[m][UNUSED_CLEAR]++;
          else if (!counter_read_selected) unused_reads[m][UNUSED_FORWARDED]++;
          else if (update_kind == OP_RECORD && counter_unchanged(m, update_class, update_loss)) begin
            unused_reads[m][UNUSED_UNCHANGED]++;
          end
          else used_ops[m]++;
        end
      end

      // byte words at the transport stage
      if (byte_op_valid) begin
        carries += longint'(byte_op_kind == OP_RECORD && byte_next_high != byte_stored_high);
        for (int m = GROUP_COUNTER_LAST + 1; m < MACROS; m++) begin
          if (byte_op_kind == OP_SWEEP) unused_reads[m][UNUSED_SWEEP]++;
          else if (byte_op_kind == OP_CLEAR) unused_reads[m][UNUSED_CLEAR]++;
          else if (!byte_read_selected) unused_reads[m][UNUSED_FORWARDED]++;
          else if (m == BYTES_HIGH_MACRO && byte_op_kind == OP_RECORD && byte_next_high == byte_stored_high) begin
            unused_reads[m][UNUSED_UNCHANGED]++;
          end
          else used_ops[m]++;
        end
      end
    end

    // history
    counter_write_valid <= update_valid;
    byte_write_valid <= byte_op_valid;
    counter_write_source <= state_source;
    byte_write_source <= byte_op_kind == OP_RECORD ? SOURCE_FRAME_END : source_of(byte_op_kind, CLASS_IN_ORDER, 1'b0);
    last_read_enable <= read_enable;
    last_write_enable <= write_enable;
    last_read_address <= read_address;
    last_write_address <= write_address;
    last_write_data <= write_data;
  end

  // report
  final begin
    automatic int failures = 0;

    $display("SRAM WINDOW from_ns %0.3f to_ns %0.3f end_ns %0.3f period_ns %0.3f cycles %0d",
             from_ns, to_ns, $realtime, period_ns, cycles);
    $display("SRAM OPS known_verdicts %0d unknown_verdicts %0d stream_commands %0d sweep_ops %0d carries %0d",
             known_verdicts, unknown_verdicts, stream_commands, sweep_ops, carries);
    for (int m = 0; m < MACROS; m++) begin
      automatic longint unused_total = 0;
      automatic string line;

      for (int reason = 0; reason < UNUSED_REASONS; reason++) unused_total += unused_reads[m][reason];
      line = $sformatf("SRAM MACRO %s reads %0d writes %0d same_writes %0d used %0d", MACRO_NAMES[m], reads[m],
                       writes[m], same_writes[m], used_ops[m]);
      for (int reason = 0; reason < UNUSED_REASONS; reason++) begin
        line = {line, $sformatf(" unused_%s %0d", UNUSED_NAMES[reason], unused_reads[m][reason])};
      end
      line = {line, $sformatf(" read_enable_edges %0d write_enable_edges %0d", read_enable_edges[m],
                              write_enable_edges[m])};
      line = {line, $sformatf(" read_address_toggles %0d %0d write_address_toggles %0d %0d write_data_toggles %0d %0d",
                              read_address_toggles[m][0], read_address_toggles[m][1], write_address_toggles[m][0],
                              write_address_toggles[m][1], write_data_toggles[m][0], write_data_toggles[m][1])};
      $display("%s", line);
      for (int source = 0; source < SOURCES; source++) begin
        if (source_ops[m][source] != 0 || source_writes[m][source] != 0) begin
          $display("SRAM SOURCE %s %s ops %0d writes %0d same_writes %0d", MACRO_NAMES[m], SOURCE_NAMES[source],
                   source_ops[m][source], source_writes[m][source], source_same_writes[m][source]);
        end
      end

      // Each read must reach its stage inside the window, so a window that cuts an op fails here.
      if (used_ops[m] + unused_total != reads[m]) begin
        $display("SRAM COUNT FAIL %s: %0d reads at the pins, %0d ops at the stage", MACRO_NAMES[m], reads[m],
                 used_ops[m] + unused_total);
        failures++;
      end
    end

    if (cycles == 0) begin
      $display("SRAM COUNT FAIL no clock cycle in the window");
      failures++;
    end
    if (reads[0] != known_verdicts + stream_commands + sweep_ops) begin
      $display("SRAM COUNT FAIL SEQ reads %0d, against %0d verdicts + %0d commands + %0d sweep ops", reads[0],
               known_verdicts, stream_commands, sweep_ops);
      failures++;
    end
    if (failures == 0) $display("SRAM COUNT PASS");
  end

endmodule
