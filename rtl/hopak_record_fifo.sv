// Four-entry FIFO with a bypass when empty
module hopak_record_fifo #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             holding,
  output logic             dropped
);

  localparam int ENTRIES = 4;

  // Pointers carry one wrap bit above the entry index to tell full from empty.
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       empty;
  logic       full;

  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[1:0] == read_pointer[1:0]) & (write_pointer[2] != read_pointer[2]);

  // head, straight from the push while empty
  logic [ENTRIES-1:0][WIDTH-1:0] entry;

  assign head_valid = push_valid | ~empty;
  assign head_data = empty ? push_data : entry[read_pointer[1:0]];
  assign holding = ~empty;

  // store and release
  logic store;
  logic release_head;

  assign store = push_valid & (empty ? ~pop : (~full | pop));
  assign release_head = pop & ~empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      dropped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(store);
      read_pointer <= read_pointer + 3'(release_head);

      // The drop pulse is registered, a cycle after the arrival, to keep the
      // arbiter's pop out of the statistics counter's enable path.
      dropped <= push_valid & full & ~pop;
    end
  end

  // storage, one gated bank per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    hopak_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store & (write_pointer[1:0] == 2'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

endmodule
