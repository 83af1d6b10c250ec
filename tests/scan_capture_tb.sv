// Scan load, one capture edge and unload of the fault grader's first patterns
`timescale 1ns / 1ps

module scan_capture_tb;

  localparam real PERIOD_NS = 40.0;

  // clocks, in phase at 25 MHz
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // scan mode with both resets released, as the grader holds them
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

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

  // counts by kind: a known bit that differs, a bit left unknown here where the grader knows it,
  // and a bit known here where the grader has none
  int mismatches = 0;
  int unknown_here = 0;
  int unknown_there = 0;
  int compared = 0;

  function automatic void compare_bit(string what, logic seen, logic expected);
    if (expected === 1'bx) begin
      if (!$isunknown(seen)) unknown_there++;
    end else if ($isunknown(seen)) begin
      unknown_here++;
      if (unknown_here <= 5) $display("unknown: %s, expected %b", what, expected);
    end else begin
      compared++;
      if (seen !== expected) begin
        mismatches++;
        if (mismatches <= 10) $error("mismatch: %s is %b, expected %b", what, seen, expected);
      end
    end
  endfunction

  function automatic void compare_output(string name, int pattern, logic [255:0] seen, logic [255:0] expected, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      compare_bit($sformatf("pattern %0d output %s[%0d]", pattern, name, bit_index), seen[bit_index], expected[bit_index]);
    end
  endfunction

  function automatic logic text_bit(byte character);
    return character == "1" ? 1'b1 : character == "0" ? 1'b0 : 1'bx;
  endfunction

  `include "scan_patterns.svh"

  initial begin : run
    set_patterns();
    @(negedge clk);
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin

      // unload the last pattern while the next one loads, strobing before each shift edge
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int start;
          start = LONGEST - chain_length[chain];
          if (pattern > 0 && cycle < chain_length[chain]) begin
            compare_bit($sformatf("pattern %0d chain %0d strobe %0d", pattern - 1, chain, cycle), scan_out[chain],
                        text_bit(unload_bits[pattern - 1][chain][cycle]));
          end
          if (pattern < PATTERNS && cycle >= start) begin
            scan_in[chain] = text_bit(load_bits[pattern][chain][cycle - start]);
          end
        end
        @(negedge clk);
      end
      if (pattern == PATTERNS) break;

      // capture: inputs and outputs settle in the low phase, one edge captures
      apply_inputs(pattern);
      scan_en = 1'b0;
      #(PERIOD_NS / 4.0);
      check_outputs(pattern);
      @(negedge clk);
      scan_en = 1'b1;
    end

    $display("%0d patterns: %0d bits compared, %0d mismatches, %0d unknown here, %0d known only here",
             PATTERNS, compared, mismatches, unknown_here, unknown_there);
    if (mismatches == 0 && unknown_here == 0 && compared > 0) begin
      $display("SCAN CAPTURE PASS");
    end else begin
      $display("SCAN CAPTURE FAIL");
    end
    $finish;
  end

endmodule
