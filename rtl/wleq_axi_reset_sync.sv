// AXI reset synchronizer

module wleq_axi_reset_sync (
  input  logic clk,
  input  logic axi_clk,
  input  logic axi_clk_high,
  input  logic reset_n_in,
  output logic reset
);

  logic hold_first;
  logic hold_second;
  logic sync_first;
  logic sync_second;

  // Hold the reset until the AXI clock has run
  // The AXI clock stops while both resets are asserted. These two are set at once by the pin and
  // released only by AXI clock edges, so the AXI registers see the reset once their clock starts again.
  always_ff @(posedge axi_clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      hold_first <= 1'b1;
      hold_second <= 1'b1;
    end
    else begin
      hold_first <= 1'b0;
      hold_second <= hold_first;
    end
  end

  // Synchronize assertion and release on the core clock
  // The core clock runs while the AXI clock is stopped, so the configuration defaults reach the core
  // within two core cycles of the pin, and both edges of the reset are launched by a timed clock edge.
  // The pair moves only at the core edge in the middle of an AXI cycle, where axi_clk_high is seen, so
  // the AXI registers never sample it on the core edge that launches it. The divider holds axi_clk and
  // axi_clk_high high while it is stopped, so the pair then moves on every core edge.
  always_ff @(posedge clk) begin
    if (axi_clk_high) begin
      sync_first <= hold_second;
      sync_second <= sync_first;
    end
  end

  assign reset = sync_second;

endmodule
