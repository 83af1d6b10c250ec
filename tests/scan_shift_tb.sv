// Scan shift through every chain of the scan-inserted netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int COMPARE_WINDOW = 128;

  // clocks, in phase at 25 MHz
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // shift mode with both resets released
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs held still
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

  // Maximal-length 32-bit Galois LFSR, one seed a chain
  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0000 : state >> 1;
  endfunction

  int length [CHAINS];
  int scan_flops;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin : shift
    logic [31:0] state [CHAINS];
    int longest;
    int total;
    int stitched;
    int failures;

    // chain lengths as the stitch reported them
    failures = 0;
    longest = 0;
    stitched = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $error("chain %0d: no length from the stitch", chain);
        length[chain] = 0;
        failures++;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      stitched += length[chain];
      state[chain] = 32'h1 + 32'(chain) * 32'h9E37_79B9;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("number of scan flops in the netlist not given");
      failures++;
    end else if (stitched != scan_flops) begin
      $error("the stitch reports %0d chained flops, the netlist holds %0d scan flops", stitched, scan_flops);
      failures++;
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // The pattern runs for twice the longest chain and a little more, so every flop of
    // every chain has passed pattern bits to scan_out by the end.
    total = 2 * longest + COMPARE_WINDOW;
    $display("shifting %0d cycles at %.0f ns", total, PERIOD_NS);

    // scan_in changes and scan_out is strobed at the falling edge, midway between shift edges
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = advance(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    // compare
    // A bit that enters at one edge leaves after the chain's own count of edges, the first
    // being its own. The lockup latch opens while clk is low, so it adds half a cycle and
    // no edge, and the chain that holds it shifts in its flop count too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      int first_error;
      int measured;

      mismatches = 0;
      unknown = 0;
      first_error = -1;
      for (int cycle = length[chain] - 1; cycle < total; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain] + 1];
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== expected) begin
          mismatches++;
        end
        if (first_error < 0 && seen[chain][cycle] !== expected) begin
          first_error = cycle;
        end
      end

      // delay at which the output's tail follows the input, for the report
      measured = 0;
      for (int delay = 1; delay <= total - COMPARE_WINDOW && measured == 0; delay++) begin
        bit aligned;
        aligned = 1'b1;
        for (int cycle = total - COMPARE_WINDOW; cycle < total; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - delay + 1]) begin
            aligned = 1'b0;
          end
        end
        if (aligned) begin
          measured = delay;
        end
      end

      if (mismatches == 0 && unknown == 0) begin
        $display("chain %0d: %0d flops, pattern out after %0d cycles", chain, length[chain], measured);
      end else begin
        string delay_text;
        delay_text = "at no delay";
        if (measured > 0) begin
          delay_text = $sformatf("after %0d cycles", measured);
        end
        failures++;
        $error("chain %0d: stitch reports %0d flops, pattern out %s; %0d mismatches and %0d unknown bits from cycle %0d",
               chain, length[chain], delay_text, mismatches, unknown, first_error);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
