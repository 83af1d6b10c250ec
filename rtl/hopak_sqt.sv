// HOPAK-SQT: per-stream receive sequence tracker. Four MAC ports are searched
// for the test signature, the records are merged into one classify pipeline
// that keeps per-stream state and counters in SRAM, and each classified frame
// leaves as a verdict record. The host reads and clears streams over AXI4-Lite.
module hopak_sqt
  import hopak_pkg::*;
#(
  parameter int WINDOW_BITS = 64
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // MAC receive port 0
  input  logic [127:0] mac0_tdata,
  input  logic [15:0]  mac0_tkeep,
  input  logic         mac0_tlast,
  input  logic         mac0_tuser,
  input  logic         mac0_tvalid,

  // MAC receive port 1
  input  logic [127:0] mac1_tdata,
  input  logic [15:0]  mac1_tkeep,
  input  logic         mac1_tlast,
  input  logic         mac1_tuser,
  input  logic         mac1_tvalid,

  // MAC receive port 2
  input  logic [127:0] mac2_tdata,
  input  logic [15:0]  mac2_tkeep,
  input  logic         mac2_tlast,
  input  logic         mac2_tuser,
  input  logic         mac2_tvalid,

  // MAC receive port 3
  input  logic [127:0] mac3_tdata,
  input  logic [15:0]  mac3_tkeep,
  input  logic         mac3_tlast,
  input  logic         mac3_tuser,
  input  logic         mac3_tvalid,

  // transmit pass-through
  input  logic [255:0] tx_in_data,
  output logic [255:0] tx_out_data,

  // verdict record
  output logic [47:0]  verdict_data,
  output logic         verdict_valid,

  // AXI4-Lite slave
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched in the layout, so the outputs stay low until then.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic host_rst_n;

  hopak_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_rst_n)
  );

  hopak_reset_sync u_host_reset (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (host_rst_n)
  );

  // port buses as arrays
  logic [PORTS-1:0][127:0] mac_tdata;
  logic [PORTS-1:0][15:0]  mac_tkeep;
  logic [PORTS-1:0]        mac_tlast;
  logic [PORTS-1:0]        mac_tuser;
  logic [PORTS-1:0]        mac_tvalid;

  assign mac_tdata  = {mac3_tdata, mac2_tdata, mac1_tdata, mac0_tdata};
  assign mac_tkeep  = {mac3_tkeep, mac2_tkeep, mac1_tkeep, mac0_tkeep};
  assign mac_tlast  = {mac3_tlast, mac2_tlast, mac1_tlast, mac0_tlast};
  assign mac_tuser  = {mac3_tuser, mac2_tuser, mac1_tuser, mac0_tuser};
  assign mac_tvalid = {mac3_tvalid, mac2_tvalid, mac1_tvalid, mac0_tvalid};

  // initialization sweep after a core reset
  logic                   sweep_valid;
  logic [STREAM_BITS-1:0] sweep_stream;
  logic                   tracking;

  hopak_init_sweep u_init_sweep (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sweep_valid  (sweep_valid),
    .sweep_stream (sweep_stream),
    .tracking     (tracking)
  );

  // per-port front end
  logic [PORTS-1:0]                    record_valid;
  signature_record_t [PORTS-1:0]       record;
  logic [PORTS-1:0]                    frame_end_valid;
  frame_end_t [PORTS-1:0]              frame_end;
  logic [PORTS-1:0]                    errored_signature;
  logic [PORTS-1:0]                    record_head_valid;
  logic [PORTS-1:0]                    record_holding;
  signature_record_t [PORTS-1:0]       record_head;
  logic [PORTS-1:0]                    record_pop;
  logic [PORTS-1:0]                    record_dropped;
  logic [PORTS-1:0]                    frame_end_head_valid;
  logic [PORTS-1:0]                    frame_end_holding;
  frame_end_t [PORTS-1:0]              frame_end_head;
  logic [PORTS-1:0]                    frame_end_pop;
  logic [PORTS-1:0]                    frame_end_dropped;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [127:0] beat_data;
    logic [15:0]  beat_keep;
    logic         beat_last;
    logic         beat_error;
    logic         beat_valid;

    hopak_port_input u_port_input (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_enable (scan_en),
      .in_tdata    (mac_tdata[port]),
      .in_tkeep    (mac_tkeep[port]),
      .in_tlast    (mac_tlast[port]),
      .in_tuser    (mac_tuser[port]),
      .in_tvalid   (mac_tvalid[port]),
      .beat_data   (beat_data),
      .beat_keep   (beat_keep),
      .beat_last   (beat_last),
      .beat_error  (beat_error),
      .beat_valid  (beat_valid)
    );

    hopak_signature_search u_search (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_enable       (scan_en),
      .tracking          (tracking),
      .beat_data         (beat_data),
      .beat_keep         (beat_keep),
      .beat_last         (beat_last),
      .beat_error        (beat_error),
      .beat_valid        (beat_valid),
      .record_valid      (record_valid[port]),
      .record            (record[port]),
      .frame_end_valid   (frame_end_valid[port]),
      .frame_end         (frame_end[port]),
      .errored_signature (errored_signature[port])
    );

    hopak_record_fifo #(
      .WIDTH ($bits(signature_record_t))
    ) u_record_fifo (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_enable (scan_en),
      .push_valid  (record_valid[port]),
      .push_data   (record[port]),
      .pop         (record_pop[port]),
      .head_valid  (record_head_valid[port]),
      .head_data   (record_head[port]),
      .holding     (record_holding[port]),
      .dropped     (record_dropped[port])
    );

    hopak_record_fifo #(
      .WIDTH ($bits(frame_end_t))
    ) u_frame_end_fifo (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_enable (scan_en),
      .push_valid  (frame_end_valid[port]),
      .push_data   (frame_end[port]),
      .pop         (frame_end_pop[port]),
      .head_valid  (frame_end_head_valid[port]),
      .head_data   (frame_end_head[port]),
      .holding     (frame_end_holding[port]),
      .dropped     (frame_end_dropped[port])
    );
  end

  // host command request into both pipelines
  logic                   pipelines_idle;
  logic                   request_valid;
  op_kind_t               request_kind;
  logic [STREAM_BITS-1:0] request_stream;

  assign pipelines_idle = !(|record_holding) && !(|frame_end_holding);

  // classify path
  logic         classify_op_valid;
  classify_op_t classify_op;

  hopak_merge_arbiter u_merge_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_en),
    .head_valid      (record_head_valid),
    .head            (record_head),
    .pop             (record_pop),
    .sweep_valid     (sweep_valid),
    .sweep_stream    (sweep_stream),
    .request_valid   (request_valid),
    .request_kind    (request_kind),
    .request_stream  (request_stream),
    .op_valid        (classify_op_valid),
    .op              (classify_op)
  );

  logic             classify_result_valid;
  logic [31:0]      result_expected;
  logic [31:0]      result_flags;
  logic [95:0]      result_window;
  stream_counters_t result_counters;
  logic             unknown_stream;

  hopak_classify_pipeline #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_classify (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_en),
    .op_valid        (classify_op_valid),
    .op              (classify_op),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .unknown_stream  (unknown_stream),
    .result_valid    (classify_result_valid),
    .result_expected (result_expected),
    .result_flags    (result_flags),
    .result_window   (result_window),
    .result_counters (result_counters)
  );

  // byte path
  logic     byte_op_valid;
  byte_op_t byte_op;

  hopak_byte_arbiter u_byte_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_en),
    .head_valid      (frame_end_head_valid),
    .head            (frame_end_head),
    .pop             (frame_end_pop),
    .sweep_valid     (sweep_valid),
    .sweep_stream    (sweep_stream),
    .request_valid   (request_valid),
    .request_kind    (request_kind),
    .request_stream  (request_stream),
    .op_valid        (byte_op_valid),
    .op              (byte_op)
  );

  logic        byte_result_valid;
  logic [63:0] result_bytes;

  hopak_byte_pipeline u_bytes (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_en),
    .op_valid     (byte_op_valid),
    .op           (byte_op),
    .result_valid (byte_result_valid),
    .result_bytes (result_bytes)
  );

  // port statistics
  logic                         clear_statistics;
  logic [PORTS-1:0][31:0]       record_drop_count;
  logic [PORTS-1:0][31:0]       frame_end_drop_count;
  logic [PORTS-1:0][31:0]       errored_frame_count;
  logic [31:0]                  unknown_stream_count;

  hopak_statistics u_statistics (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_en),
    .clear                (clear_statistics),
    .record_dropped       (record_dropped),
    .frame_end_dropped    (frame_end_dropped),
    .errored_signature    (errored_signature),
    .unknown_stream       (unknown_stream),
    .record_drop_count    (record_drop_count),
    .frame_end_drop_count (frame_end_drop_count),
    .errored_frame_count  (errored_frame_count),
    .unknown_stream_count (unknown_stream_count)
  );

  // command handshake between the AXI4-Lite and core clocks
  logic                   command_request;
  command_kind_t          command_kind;
  logic [STREAM_BITS-1:0] command_stream;
  logic                   command_acknowledge;
  logic [31:0]            held_expected;
  logic [31:0]            held_flags;
  logic [95:0]            held_window;
  stream_counters_t       held_counters;
  logic [63:0]            held_bytes;

  hopak_command_engine u_command (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_enable             (scan_en),
    .tracking                (tracking),
    .command_request         (command_request),
    .command_kind            (command_kind),
    .command_stream          (command_stream),
    .command_acknowledge     (command_acknowledge),
    .pipelines_idle          (pipelines_idle),
    .request_valid           (request_valid),
    .request_kind            (request_kind),
    .request_stream          (request_stream),
    .classify_result_valid   (classify_result_valid),
    .result_expected         (result_expected),
    .result_flags            (result_flags),
    .result_window           (result_window),
    .result_counters         (result_counters),
    .byte_result_valid       (byte_result_valid),
    .result_bytes            (result_bytes),
    .clear_statistics        (clear_statistics),
    .held_expected           (held_expected),
    .held_flags              (held_flags),
    .held_window             (held_window),
    .held_counters           (held_counters),
    .held_bytes              (held_bytes)
  );

  // AXI4-Lite slave on axi_clk
  hopak_host_interface #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_host (
    .axi_clk              (axi_clk),
    .rst_n                (host_rst_n),
    .scan_enable          (scan_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .tracking             (tracking),
    .command_request      (command_request),
    .command_kind         (command_kind),
    .command_stream       (command_stream),
    .command_acknowledge  (command_acknowledge),
    .held_expected        (held_expected),
    .held_flags           (held_flags),
    .held_window          (held_window),
    .held_counters        (held_counters),
    .held_bytes           (held_bytes),
    .record_drop_count    (record_drop_count),
    .frame_end_drop_count (frame_end_drop_count),
    .errored_frame_count  (errored_frame_count),
    .unknown_stream_count (unknown_stream_count)
  );

  // transmit bus, two stages, no reset
  hopak_pass_through u_pass_through (
    .clk         (clk),
    .tx_in_data  (tx_in_data),
    .tx_out_data (tx_out_data)
  );

endmodule
