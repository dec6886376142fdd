// Reset synchronizer

module wleq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end
    else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign reset = second_stage;

endmodule
