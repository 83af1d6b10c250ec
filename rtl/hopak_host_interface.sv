// AXI4-Lite slave with the register map and the AXI side of the command handshake.
// A write is taken once its address and data are both valid. Reads return a
// registered copy of the addressed register, and core registers are read directly
// because axi_clk is clk divided by two and edge-aligned with it. An accepted COMMAND
// sets BUSY and is raised to the core as a level request once the acknowledge is
// low, and the acknowledge loads the RESULT registers and clears BUSY.
module hopak_host_interface
  import hopak_pkg::*;
#(
  parameter int WINDOW_BITS = 64
) (
  input  logic                   axi_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                   rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                   scan_enable,

  // AXI4-Lite slave, whose byte strobes and low address bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // core state, read without synchronizer
  input  logic                   tracking,

  // command handshake
  output logic                   command_request,
  output command_kind_t          command_kind,
  output logic [STREAM_BITS-1:0] command_stream,
  input  logic                   command_acknowledge,
  input  logic [31:0]            held_expected,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            held_flags,
  input  logic [95:0]            held_window,
  // verilator lint_on UNUSEDSIGNAL
  input  stream_counters_t       held_counters,
  input  logic [63:0]            held_bytes,

  // statistics
  input  logic [PORTS-1:0][31:0] record_drop_count,
  input  logic [PORTS-1:0][31:0] frame_end_drop_count,
  input  logic [PORTS-1:0][31:0] errored_frame_count,
  input  logic [31:0]            unknown_stream_count
);

  // register map
  localparam logic [11:0] ADDRESS_ID                = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS            = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND           = 12'h008;
  localparam logic [11:0] ADDRESS_RESULT_EXPECTED   = 12'h010;
  localparam logic [11:0] ADDRESS_RESULT_FLAGS      = 12'h014;
  localparam logic [11:0] ADDRESS_RESULT_WINDOW0    = 12'h018;
  localparam logic [11:0] ADDRESS_RESULT_WINDOW1    = 12'h01C;
  localparam logic [11:0] ADDRESS_RESULT_WINDOW2    = 12'h020;
  localparam logic [11:0] ADDRESS_RESULT_IN_ORDER   = 12'h024;
  localparam logic [11:0] ADDRESS_RESULT_LOSS       = 12'h028;
  localparam logic [11:0] ADDRESS_RESULT_DUPLICATE  = 12'h02C;
  localparam logic [11:0] ADDRESS_RESULT_REORDERED  = 12'h030;
  localparam logic [11:0] ADDRESS_RESULT_LATE       = 12'h034;
  localparam logic [11:0] ADDRESS_RESULT_BYTES_LOW  = 12'h038;
  localparam logic [11:0] ADDRESS_RESULT_BYTES_HIGH = 12'h03C;
  localparam logic [11:0] ADDRESS_PORT_STATISTICS   = 12'h040;
  localparam logic [11:0] ADDRESS_UNKNOWN_STREAMS   = 12'h080;

  localparam logic [7:0] WINDOW_FIELD = 8'(WINDOW_BITS);

  // ID revision field
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    hopak_constant_bit #(
      .VALUE (REVISION[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  logic busy;

  // write channel
  logic [11:0] write_offset;
  logic        write_ready;
  logic        write_response_valid;
  logic        write_error;
  logic        command_accept;

  assign write_offset = {s_axi_awaddr[11:2], 2'b00};
  assign command_accept = write_ready && (write_offset == ADDRESS_COMMAND) && !busy;

  // Ready is raised for one cycle after both valids are seen. Raising it earlier
  // would complete the address or data handshake alone.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response_valid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_response_valid && s_axi_awvalid && s_axi_wvalid;

      if (write_ready) begin
        write_response_valid <= 1'b1;
        write_error <= !command_accept;
      end else if (s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = write_response_valid;
  assign s_axi_bresp = {write_error, 1'b0};

  // command register
  logic command_clk;

  hopak_clock_gate u_command_gate (
    .clk         (axi_clk),
    .enable      (command_accept || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  // Like the request, the command takes its reset on a clock edge, and its gate opens
  // during reset for that. The core never sees a kind or stream that an AXI reset
  // changed between two edges.
  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_kind <= COMMAND_READ;
      command_stream <= '0;
    end else begin
      command_kind <= command_kind_t'(s_axi_wdata[1:0]);
      command_stream <= s_axi_wdata[25:16];
    end
  end

  // busy until acknowledged
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (command_accept) begin
      busy <= 1'b1;
    end else if (command_request && command_acknowledge) begin
      busy <= 1'b0;
    end
  end

  // The request takes its reset on a clock edge. An asynchronous clear could change
  // it between edges, and the core samples it directly.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      command_request <= 1'b0;
    end else if (command_request) begin
      command_request <= !command_acknowledge;
    end else begin
      command_request <= busy && !command_acknowledge;
    end
  end

  // result registers
  logic                   result_load;
  logic                   result_clk;
  logic [31:0]            result_expected;
  logic                   result_seen;
  logic [7:0]             result_fill;
  logic [WINDOW_BITS-1:0] result_window;
  stream_counters_t       result_counters;
  logic [63:0]            result_bytes;

  assign result_load = command_request && command_acknowledge
                       && ((command_kind == COMMAND_READ) || (command_kind == COMMAND_READ_CLEAR));

  // The gate also opens while reset is asserted, so the bank takes its reset on a clock edge
  // even when the reset was already low at power-up and never showed a falling edge.
  hopak_clock_gate u_result_gate (
    .clk         (axi_clk),
    .enable      (result_load || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_expected <= '0;
      result_seen <= 1'b0;
      result_fill <= '0;
      result_window <= '0;
      result_counters <= '0;
      result_bytes <= '0;
    end else begin
      result_expected <= held_expected;
      result_seen <= held_flags[0];
      result_fill <= held_flags[15:8];
      result_window <= held_window[WINDOW_BITS-1:0];
      result_counters <= held_counters;
      result_bytes <= held_bytes;
    end
  end

  logic [95:0] window_word;

  assign window_word = 96'(result_window);

  // read address decode
  logic [11:0] read_offset;
  logic [1:0]  read_port;
  logic [31:0] read_word;
  logic        read_unmapped;

  assign read_offset = {s_axi_araddr[11:2], 2'b00};
  assign read_port = read_offset[5:4];

  always_comb begin
    read_word = '0;
    read_unmapped = 1'b0;

    if (read_offset[11:6] == ADDRESS_PORT_STATISTICS[11:6]) begin
      case (read_offset[3:2])
        2'd0:    read_word = record_drop_count[read_port];
        2'd1:    read_word = frame_end_drop_count[read_port];
        2'd2:    read_word = errored_frame_count[read_port];
        default: read_unmapped = 1'b1;
      endcase
    end else begin
      case (read_offset)
        ADDRESS_ID:                read_word = {16'h5351, revision, WINDOW_FIELD};
        ADDRESS_STATUS:            read_word = {30'b0, busy, tracking};
        ADDRESS_COMMAND:           read_word = {6'b0, command_stream, 14'b0, command_kind};
        ADDRESS_RESULT_EXPECTED:   read_word = result_expected;
        ADDRESS_RESULT_FLAGS:      read_word = {16'b0, result_fill, 7'b0, result_seen};
        ADDRESS_RESULT_WINDOW0:    read_word = window_word[31:0];
        ADDRESS_RESULT_WINDOW1:    read_word = window_word[63:32];
        ADDRESS_RESULT_WINDOW2:    read_word = window_word[95:64];
        ADDRESS_RESULT_IN_ORDER:   read_word = result_counters.in_order;
        ADDRESS_RESULT_LOSS:       read_word = result_counters.loss;
        ADDRESS_RESULT_DUPLICATE:  read_word = result_counters.duplicate;
        ADDRESS_RESULT_REORDERED:  read_word = result_counters.reordered;
        ADDRESS_RESULT_LATE:       read_word = result_counters.late;
        ADDRESS_RESULT_BYTES_LOW:  read_word = result_bytes[31:0];
        ADDRESS_RESULT_BYTES_HIGH: read_word = result_bytes[63:32];
        ADDRESS_UNKNOWN_STREAMS:   read_word = unknown_stream_count;
        default:                   read_unmapped = 1'b1;
      endcase
    end
  end

  // read channel
  logic read_ready;
  logic read_accept;
  logic read_response_valid;
  logic read_error;

  assign read_accept = s_axi_arvalid && read_ready;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_response_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if (read_accept) begin
        read_response_valid <= 1'b1;
        read_error <= read_unmapped;
      end else if (s_axi_rready) begin
        read_response_valid <= 1'b0;
      end

      read_ready <= !read_accept && !(read_response_valid && !s_axi_rready);
    end
  end

  // read data
  logic        read_data_clk;
  logic [31:0] read_data;

  hopak_clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (read_accept),
    .scan_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_word;
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = read_response_valid;
  assign s_axi_rresp = {read_error, 1'b0};
  assign s_axi_rdata = read_data;

endmodule
