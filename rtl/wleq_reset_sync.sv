// Reset synchronizer

module wleq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic hold_first;
  logic hold_second;
  logic sync_first;
  logic sync_second;

  // Hold the reset while the clock is stopped
  // These two are set at once by the pin, so a reset that comes and goes while the divided clock is
  // stopped still reaches the domain when its clock starts again.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      hold_first <= 1'b1;
      hold_second <= 1'b1;
    end
    else begin
      hold_first <= 1'b0;
      hold_second <= hold_first;
    end
  end

  // Synchronize assertion and release
  // The synchronous resets of the domain come only from this pair of plain flops, so both edges of a
  // reset reach them on a clock edge and are timed like any other path.
  always_ff @(posedge clk) begin
    sync_first <= hold_second;
    sync_second <= sync_first;
  end

  assign reset = sync_second;

endmodule
