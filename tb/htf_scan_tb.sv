`timescale 1ns/1ps

module htf_scan_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam real PERIOD_NS = 10.0;

  // chain lengths and the inversion that each chain applies from scan_in to scan_out
  `include "scan_chain_table.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + WINDOW;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // both clocks shift together, as in the shift mode's constraints
  htf_sector dut (
    .clk(clk),
    .rst_n(1'b1),
    .stub0_data(64'd0),
    .stub0_valid(1'b0),
    .stub1_data(64'd0),
    .stub1_valid(1'b0),
    .stub2_data(64'd0),
    .stub2_valid(1'b0),
    .stub3_data(64'd0),
    .stub3_valid(1'b0),
    .stub_sync(1'b0),
    .trk_data(),
    .trk_valid(),
    .axi_clk(clk),
    .axi_rst_n(1'b1),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // one 32-bit xorshift stream a chain, so that no two chains carry the same bits
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  // bits that disagree with scan_in delayed by a given number of edges
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int cycle = delay - 1; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay + 1] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // inputs change and outputs are sampled at the falling edge, half a period from the shifting edge
  initial begin
    int failed;
    int wrong;
    int found;
    bit found_inverted;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
      end
      if (cycle < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[chain][cycle] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain]);
      if (wrong == 0) begin
        $display("chain %2d: %4d flops, scan_out %s, %0d bits compared: pass", chain, CHAIN_LENGTH[chain],
          polarity(CHAIN_INVERTED[chain]), CYCLES - CHAIN_LENGTH[chain] + 1);
        continue;
      end
      failed++;

      // a chain that shifts at another length or polarity is named with it
      found = 0;
      found_inverted = 1'b0;
      for (int delay = 1; delay <= CYCLES - WINDOW / 2 && found == 0; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (found == 0 && mismatches(chain, delay, 1'(inverted)) == 0) begin
            found = delay;
            found_inverted = 1'(inverted);
          end
        end
      end
      if (found > 0) begin
        $display("chain %2d: %0d of %0d bits wrong for %0d flops with scan_out %s; it follows scan_in after %0d edges, %s: FAIL",
          chain, wrong, CYCLES - CHAIN_LENGTH[chain] + 1, CHAIN_LENGTH[chain],
          polarity(CHAIN_INVERTED[chain]), found, polarity(found_inverted));
      end else begin
        $display("chain %2d: %0d of %0d bits wrong for %0d flops with scan_out %s; it follows scan_in at no length: FAIL",
          chain, wrong, CYCLES - CHAIN_LENGTH[chain] + 1, CHAIN_LENGTH[chain], polarity(CHAIN_INVERTED[chain]));
      end
    end

    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD_NS * (CYCLES + 10));
    $fatal(1, "SCAN SHIFT FAIL: the shift did not end in time");
  end

endmodule
