// Four-state check of the control outputs after reset from an unknown start
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 9.71;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 1024;
  localparam int SETTLE_CYCLES = 64;
  localparam int AXI_TIMEOUT = 32;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // axi_clk toggles on every clk rising edge, in the same time step
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin : clocks
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // resets unknown until the reset generator drives them
  logic rst_n = 1'bx;
  logic axi_rst_n = 1'bx;

  // idle inputs
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [127:0] mac0_tdata = '0;
  logic [15:0]  mac0_tkeep = '0;
  logic         mac0_tlast = 1'b0;
  logic         mac0_tuser = 1'b0;
  logic         mac0_tvalid = 1'b0;
  logic [127:0] mac1_tdata = '0;
  logic [15:0]  mac1_tkeep = '0;
  logic         mac1_tlast = 1'b0;
  logic         mac1_tuser = 1'b0;
  logic         mac1_tvalid = 1'b0;
  logic [127:0] mac2_tdata = '0;
  logic [15:0]  mac2_tkeep = '0;
  logic         mac2_tlast = 1'b0;
  logic         mac2_tuser = 1'b0;
  logic         mac2_tvalid = 1'b0;
  logic [127:0] mac3_tdata = '0;
  logic [15:0]  mac3_tkeep = '0;
  logic         mac3_tlast = 1'b0;
  logic         mac3_tuser = 1'b0;
  logic         mac3_tvalid = 1'b0;
  logic [255:0] tx_in_data = '0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;

  wire  [7:0]   scan_out;
  wire  [255:0] tx_out_data;
  wire  [47:0]  verdict_data;
  wire          verdict_valid;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;

  hopak_sqt dut (.*);

  // control outputs, strobed midway through every core cycle once both resets are released
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_outputs = 0;
  int failures = 0;

  task automatic note_unknown(string name, string value);
    unknown_outputs++;
    if (unknown_outputs <= 10) begin
      $display("cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(verdict_valid)) note_unknown("verdict_valid", $sformatf("%b", verdict_valid));
      if ($isunknown(s_axi_awready)) note_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready)) note_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) note_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) note_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) note_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) note_unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) note_unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
    end
  end

  // AXI4-Lite master
  // Requests change midway through the high phase of axi_clk, and a handshake is taken
  // at the next rising edge when both sides were high at that midpoint.
  task automatic axi_middle();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_middle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_middle();
      waited++;
    end
    axi_middle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_middle();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_middle();
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $error("read of 0x%03h got no response in %0d axi_clk cycles", address, AXI_TIMEOUT);
      failures++;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_middle();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT) begin
      axi_middle();
      waited++;
    end
    axi_middle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_middle();
      waited++;
    end
    response = s_axi_bresp;
    axi_middle();
    s_axi_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $error("write of 0x%03h got no response in %0d axi_clk cycles", address, AXI_TIMEOUT);
      failures++;
    end
  endtask

  initial begin : stimulus
    logic [31:0] status;
    logic [1:0] response;

    // reset both domains with the clocks running
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    // sweep, then idle a while
    repeat (SWEEP_CYCLES + SETTLE_CYCLES) @(negedge clk);

    axi_read(ADDRESS_STATUS, status, response);
    $display("cycle %0d: STATUS reads 0x%08h, response %b", cycle, status, response);
    if ($isunknown(status) || status[0] !== 1'b1) begin
      $error("STATUS is 0x%08h after the sweep, not TRACKING with every bit known", status);
      failures++;
    end
    if (response !== RESPONSE_OKAY) begin
      $error("STATUS read answered %b", response);
      failures++;
    end

    // A write to the read-only ID register is refused with SLVERR and changes nothing.
    axi_write(ADDRESS_ID, 32'hFFFF_FFFF, response);
    $display("cycle %0d: write to ID answered %b", cycle, response);
    if (response !== RESPONSE_SLVERR) begin
      $error("write to ID answered %b, not SLVERR", response);
      failures++;
    end

    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b0;

    if (unknown_outputs != 0) begin
      $error("%0d unknown control outputs after reset", unknown_outputs);
      failures++;
    end
    $display("%0d core cycles checked after reset", cycle);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
