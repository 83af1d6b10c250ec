// Signature search of one receive port. Each beat is searched together with the last
// nine bytes of the previous beat of its frame, so a signature that straddles two beats
// is found in the beat that holds its last byte. The lowest complete signature starting
// in the first 128 bytes becomes the frame's record, and the last beat gives a frame end
// with the byte count. Frames that start while tracking is off are ignored up to tlast.
module hopak_signature_search
  import hopak_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic              tracking,
  input  logic [127:0]      beat_data,
  input  logic [15:0]       beat_keep,
  input  logic              beat_last,
  input  logic              beat_error,
  input  logic              beat_valid,
  output logic              record_valid,
  output signature_record_t record,
  output logic              frame_end_valid,
  output frame_end_t        frame_end,
  output logic              errored_signature
);

  localparam int LANES = 16;
  localparam int CARRIED_BYTES = SIGNATURE_BYTES - 1;
  localparam int WINDOW_BYTES = CARRIED_BYTES + LANES;
  localparam int RECORD_BYTES = SIGNATURE_BYTES - 4;
  localparam logic [3:0] BEAT_INDEX_LIMIT = 4'((SEARCH_LIMIT_BYTES - 1 + CARRIED_BYTES) / LANES + 1);

  // frame bookkeeping, registered
  logic [3:0] beat_index;
  logic       frame_tracked;
  logic       signature_found;

  // previous beat and byte count
  logic [CARRIED_BYTES-1:0][7:0] carried_data;
  logic [CARRIED_BYTES-1:0]      carried_keep;
  logic [15:0]                   frame_length;

  // frame state of this beat
  logic first_beat;
  logic beat_tracked;
  logic search_open;

  assign first_beat = beat_index == 4'd0;
  assign beat_tracked = first_beat ? tracking : frame_tracked;
  assign search_open = beat_valid & beat_tracked & ~signature_found;

  // search window, oldest byte first
  logic [WINDOW_BYTES-1:0][7:0] window_data;
  logic [WINDOW_BYTES-1:0]      window_keep;

  assign window_data = {beat_data, carried_data};
  assign window_keep = {beat_keep, carried_keep};

  // candidates at the sixteen start positions
  logic [LANES-1:0]       start_allowed;
  logic [LANES-1:0]       candidate;
  logic [LANES-1:0][47:0] position_record;

  for (genvar j = 0; j < LANES; j++) begin : g_position
    // Position j of beat n starts at frame offset 16n - 9 + j, so the positions that
    // begin in the carried bytes are closed on a frame's first beat.
    localparam logic [3:0] LAST_BEAT = 4'((SEARCH_LIMIT_BYTES - 1 + CARRIED_BYTES - j) / LANES);

    logic magic_match;
    logic keep_complete;

    if (j < CARRIED_BYTES) begin : g_straddling
      assign start_allowed[j] = ~first_beat & (beat_index <= LAST_BEAT);
    end else begin : g_inside
      assign start_allowed[j] = beat_index <= LAST_BEAT;
    end

    assign magic_match = {window_data[j], window_data[j+1], window_data[j+2], window_data[j+3]} == SIGNATURE_MAGIC;
    assign keep_complete = &window_keep[j +: SIGNATURE_BYTES];
    assign candidate[j] = magic_match & keep_complete & start_allowed[j];

    for (genvar b = 0; b < RECORD_BYTES; b++) begin : g_byte
      assign position_record[j][47-8*b -: 8] = window_data[j+4+b];
    end
  end

  // lowest candidate
  logic [LANES-1:0] first_candidate;
  logic             lower_candidate;

  always_comb begin
    lower_candidate = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      first_candidate[j] = candidate[j] & ~lower_candidate;
      lower_candidate = lower_candidate | candidate[j];
    end
  end

  // record extraction
  logic [47:0] found_record;

  always_comb begin
    found_record = '0;
    for (int j = 0; j < LANES; j++) begin
      found_record = found_record | ({48{first_candidate[j]}} & position_record[j]);
    end
  end

  // signature taken
  logic new_signature;

  assign new_signature = search_open & (|candidate);

  // frame end conditions
  logic frame_has_signature;
  logic stream_known;
  logic frame_closing;

  assign frame_has_signature = signature_found | new_signature;
  assign stream_known = new_signature ? ~|found_record[47:32+STREAM_BITS] : ~|record.stream[15:STREAM_BITS];
  assign frame_closing = beat_valid & beat_last;

  // byte count of the frame
  logic [4:0]  keep_count;
  logic [16:0] length_sum;
  logic [15:0] next_length;

  always_comb begin
    keep_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      keep_count = keep_count + 5'(beat_keep[lane]);
    end
  end

  assign length_sum = (first_beat ? 17'd0 : {1'b0, frame_length}) + {12'd0, keep_count};
  assign next_length = length_sum[16] ? 16'hFFFF : length_sum[15:0];

  // per-beat bank
  logic beat_clk;

  // The gate also opens while reset is asserted, so the bank takes its reset on a clock edge
  // even when the reset was already low at power-up and never showed a falling edge.
  hopak_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid | !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
      frame_tracked <= 1'b0;
      signature_found <= 1'b0;
    end else begin
      if (beat_last) begin
        beat_index <= 4'd0;
      end else if (beat_index != BEAT_INDEX_LIMIT) begin
        beat_index <= beat_index + 4'd1;
      end
      frame_tracked <= beat_tracked;
      signature_found <= frame_has_signature & ~beat_last;
    end
  end

  always_ff @(posedge beat_clk) begin
    carried_data <= beat_data[127 -: 8*CARRIED_BYTES];
    carried_keep <= beat_keep[15 -: CARRIED_BYTES];
    frame_length <= next_length;
  end

  // record bank
  logic record_clk;

  hopak_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (new_signature),
    .scan_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= found_record;
  end

  // output valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      frame_end_valid <= 1'b0;
      errored_signature <= 1'b0;
    end else begin
      record_valid <= new_signature;
      frame_end_valid <= frame_closing & frame_has_signature & stream_known & ~beat_error;
      errored_signature <= frame_closing & frame_has_signature & beat_error;
    end
  end

  // The record and length registers hold the frame's values for exactly the cycle
  // in which frame_end_valid is high, so the frame end needs no register of its own.
  assign frame_end.stream = record.stream[STREAM_BITS-1:0];
  assign frame_end.length = frame_length;

endmodule
