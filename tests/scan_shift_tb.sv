`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef FTE_TOP
  localparam int CHAINS = 14;
`else
  localparam int CHAINS = 3;
`endif
  localparam int PATTERN = 64;
  localparam int MARGIN = 64;
  localparam int LIMIT = 16384;

  // alternating bits, a walking one, a walking zero, then a fixed word, first bit shifted first
  localparam bit [PATTERN-1:0] PATTERN_BITS = {16'b0101_0011_1100_1010, 16'b1111_1101_1111_1111,
                                               16'b0000_0000_0001_0000, 16'b0101_0101_0101_0101};

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5.0 scan_clk = ~scan_clk;

`ifdef FTE_TOP
  // functional clocks stopped; the top's muxes take scan_clk in test mode
  fte_top dut (
    .pclk0       (1'b0),
    .pclk1       (1'b0),
    .pclk2       (1'b0),
    .pclk3       (1'b0),
    .core_clk    (1'b0),
    .reg_clk     (1'b0),
    .scan_clk    (scan_clk),
    .rst_pclk0_n (1'b1),
    .rst_pclk1_n (1'b1),
    .rst_pclk2_n (1'b1),
    .rst_pclk3_n (1'b1),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // the partition has no scan clock pin, so scan_clk drives every clock pin as the top's muxes do
  fte_port dut (
    .pclk        (scan_clk),
    .core_clk    (scan_clk),
    .reg_clk     (scan_clk),
    .rst_pclk_n  (1'b1),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  int length [CHAINS];
  int parity [CHAINS];
  bit checked [CHAINS];
  bit history [CHAINS][LIMIT];

  function automatic bit expected(int chain, int cycle);
    return PATTERN_BITS[cycle - length[chain]] ^ parity[chain][0];
  endfunction

  initial begin
    int cycles;
    int failures;

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = $value$plusargs($sformatf("length%0d=%%d", k), length[k]) != 0;
      if (checked[k] && $value$plusargs($sformatf("parity%0d=%%d", k), parity[k]) == 0) begin
        $display("chain %0d: no parity given", k);
        $finish;
      end
      if (checked[k] && length[k] + PATTERN > cycles) begin
        cycles = length[k] + PATTERN;
      end
    end
    cycles = cycles + MARGIN;
    if (cycles > LIMIT) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's limit", cycles);
      $finish;
    end

    // scan_in changes and scan_out is sampled at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        history[k][cycle] = scan_out[k];
        scan_in[k] = (cycle < PATTERN) ? PATTERN_BITS[cycle] : 1'b0;
      end
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int first;
      if (!checked[k]) continue;
      mismatches = 0;
      first = -1;
      for (int cycle = length[k]; cycle < length[k] + PATTERN; cycle++) begin
        if (history[k][cycle] != expected(k, cycle)) begin
          mismatches++;
          if (first < 0) begin
            first = cycle - length[k];
          end
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d flops, parity %0d, pattern out intact", k, length[k], parity[k]);
        continue;
      end
      failures++;
      $display("chain %0d: %0d of %0d pattern bits wrong after %0d flops, first at bit %0d",
               k, mismatches, PATTERN, length[k], first);

      // where the pattern did come out, if anywhere
      for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
        bit flip;
        bit found;
        flip = history[k][delay] ^ PATTERN_BITS[0];
        found = 1'b1;
        for (int i = 1; i < PATTERN; i++) begin
          if ((history[k][delay + i] ^ PATTERN_BITS[i]) != flip) begin
            found = 1'b0;
          end
        end
        if (found) begin
          $display("chain %0d: the pattern comes out after %0d cycles, parity %0d", k, delay, flip);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
