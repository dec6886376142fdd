// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAIN_COUNT, CHAIN_LENGTH and LONGEST of the level under test
  `include "scan_chains.svh"

  localparam int PATTERN_CYCLES = 256;
  localparam int CYCLES = LONGEST + PATTERN_CYCLES;

  logic                   clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;
  logic [CHAIN_COUNT-1:0] history [1:CYCLES];

  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    int failed;
    logic expected;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan_shift: %0d chains, longest %0d, %0d cycles", CHAIN_COUNT, LONGEST, CYCLES);

    // Drive a random bit into every chain each cycle and compare the bit that
    // left each chain with the one that entered it CHAIN_LENGTH cycles before.
    // Every SDFH flop stores the complement of its scan input, so a chain of
    // odd length inverts.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = CHAIN_COUNT'($urandom());
      history[cycle] = scan_in;
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle < CHAIN_LENGTH[chain]) continue;
        expected = history[cycle - CHAIN_LENGTH[chain] + 1][chain] ^ CHAIN_LENGTH[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) mismatches[chain]++;
          else unknowns[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle;
        end
      end
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift: chain %0d length %0d checked %0d mismatches %0d unknown %0d first_error %0d",
               chain, CHAIN_LENGTH[chain], checked[chain], mismatches[chain], unknowns[chain], first_error[chain]);
      if (mismatches[chain] + unknowns[chain] > 0 || checked[chain] < PATTERN_CYCLES) failed++;
    end
    if (failed > 0) $error("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
