// Unknown eq_ bit while eq_valid is low

`timescale 1ns / 1ps

module wleq_eq_x_top;

  wleq_cluster_tb tb();

  localparam int X_BIT = 5;
  localparam int X_CYCLES = 4;

  longint first;

  // Force one bit of the bench's eq_lower to X while the core is still in reset
  // The force goes on at a rising edge, half a cycle away from the bench's checks on the falling edge. The
  // other bits are forced to 0, the value that eq_lower must have while eq_valid is low.
  initial begin
    wait (tb.checking);
    repeat (2) @(posedge tb.clk);
    first = tb.cycle;
    force tb.eq_lower = {{(47 - X_BIT){1'b0}}, 1'bx, {X_BIT{1'b0}}};
    repeat (X_CYCLES) begin
      @(negedge tb.clk);
      if (tb.eq_valid !== 1'b0)
        $display("eq_x_top: eq_valid is %b in cycle %0d, so the forced bit was missed", tb.eq_valid, tb.cycle);
    end
    @(posedge tb.clk);
    release tb.eq_lower;
    $display("eq_x_top: eq_lower[%0d] forced to x in cycles %0d to %0d", X_BIT, first, tb.cycle - 1);
  end

endmodule
