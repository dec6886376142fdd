// Reset testbench for netlists

`timescale 1ns/1ps

module reset_tb;

  // CONTROL_COUNT, CONTROL_NAMES and STIMULUS_WIDTH of the level under test
  `include "reset_ports.svh"

  // Both resets low for 4 AXI clock cycles, then released apart
  localparam int RESET_CYCLES = 8;
  localparam int CORE_RELEASE = RESET_CYCLES;
  localparam int AXI_RELEASE = RESET_CYCLES + 3;

  // Four synchronizer stages, the top's copy of the core reset and the partition's input register
  localparam int CHECK_DELAY = 6;
  localparam int CHECK_START = AXI_RELEASE + CHECK_DELAY;
  localparam int CHECK_CYCLES = 1000;

  logic                      clk = 1'b0;
  logic                      core_reset_n = 1'b0;
  logic                      axi_reset_n = 1'b0;
  logic [STIMULUS_WIDTH-1:0] stimulus;
  logic                      valid;
  logic                      block_start;
  wire  [CONTROL_COUNT-1:0]  control;

  int unknown_cycles [CONTROL_COUNT];
  int first_unknown [CONTROL_COUNT];
  int toggles [CONTROL_COUNT];
  logic [CONTROL_COUNT-1:0] last_control;

  // Core clock, 1.06 GHz
  always #0.4715 clk = ~clk;

  reset_dut dut (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n),
    .stimulus     (stimulus),
    .valid        (valid),
    .block_start  (block_start),
    .control      (control)
  );

  // Draw every functional input afresh, with defined values only. Valid
  // inputs share one bit and block starts are rare, so that whole blocks
  // pass and the outputs move.
  task automatic draw();
    for (int bit_index = 0; bit_index < STIMULUS_WIDTH; bit_index += 32) begin
      stimulus[bit_index +: 32] = $urandom();
    end
    valid = $urandom_range(7) != 0;
    block_start = valid && $urandom_range(255) == 0;
  endtask

  initial begin
    int failed;

    for (int index = 0; index < CONTROL_COUNT; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
      toggles[index] = 0;
    end
    stimulus = '0;
    draw();
    $display("reset_sim: %0d control outputs, resets released at cycles %0d and %0d, checked from cycle %0d to %0d",
             CONTROL_COUNT, CORE_RELEASE, AXI_RELEASE, CHECK_START, CHECK_START + CHECK_CYCLES - 1);

    // Check the outputs left by the last edge, then change the inputs
    for (int cycle = 0; cycle < CHECK_START + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= CHECK_START) begin
        for (int index = 0; index < CONTROL_COUNT; index++) begin
          if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
            unknown_cycles[index]++;
            if (first_unknown[index] < 0) first_unknown[index] = cycle;
          end
          else if (cycle > CHECK_START && control[index] !== last_control[index]) begin
            toggles[index]++;
          end
        end
        last_control = control;
      end
      draw();
      if (cycle == CORE_RELEASE - 1) core_reset_n = 1'b1;
      if (cycle == AXI_RELEASE - 1) axi_reset_n = 1'b1;
      if (cycle % 100 == 0) $display("reset_sim: cycle %0d", cycle);
    end

    // Report every control output
    failed = 0;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      $display("reset_sim: output %0s unknown_cycles %0d first_unknown %0d toggles %0d",
               CONTROL_NAMES[index], unknown_cycles[index], first_unknown[index], toggles[index]);
      if (unknown_cycles[index] > 0) failed++;
    end
    if (failed > 0) $error("RESET FAIL: %0d of %0d control outputs unknown", failed, CONTROL_COUNT);
    else $display("RESET PASS");
    $finish;
  end

endmodule
