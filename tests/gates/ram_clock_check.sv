// Register file port clocks

`timescale 1ns / 1ps

module wleq_ram_clock_check #(
  parameter bit GATED = 1'b1
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic read_enable,
  input logic write_enable,
  input logic read_clk,
  input logic write_clk
);

  localparam int SHOWN_ERRORS = 10;

  bit armed = 1'b0;
  bit checking = 1'b0;
  logic read_expected;
  logic write_expected;
  int read_edges = 0;
  int write_edges = 0;
  int errors = 0;

  int read_enabled = 0;
  int read_idle = 0;
  int write_enabled = 0;
  int write_idle = 0;
  int unchecked = 0;

  // Count port clock edges
  always @(posedge read_clk) read_edges++;
  always @(posedge write_clk) write_edges++;

  // Take the enables that the gates latch at this edge
  // Checks start one cycle into the first reset, because the enables come from registers that are
  // unknown until a reset edge has reached them.
  always @(posedge clk) begin
    checking = armed && scan_en === 1'b0;
    if (armed && !checking) unchecked++;
    read_expected = GATED ? read_enable : 1'b1;
    write_expected = GATED ? write_enable : 1'b1;
    if (reset === 1'b1) armed = 1'b1;
  end

  // Compare each port's edges in the cycle with its enable
  // Only the first errors of an instance are printed, and the rest are counted, because a gate held on
  // fails in most cycles of a run.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(read_expected) || read_edges != int'(read_expected)) begin
        errors++;
        if (errors <= SHOWN_ERRORS)
          $error("%m: read_clk rose %0d times in a cycle with read_enable %b", read_edges, read_expected);
      end
      if ($isunknown(write_expected) || write_edges != int'(write_expected)) begin
        errors++;
        if (errors <= SHOWN_ERRORS)
          $error("%m: write_clk rose %0d times in a cycle with write_enable %b", write_edges, write_expected);
      end

      if (read_expected === 1'b1) read_enabled++;
      else read_idle++;
      if (write_expected === 1'b1) write_enabled++;
      else write_idle++;
    end
    read_edges = 0;
    write_edges = 0;
  end

  final begin
    if (errors > SHOWN_ERRORS) $error("%m: %0d more clock errors not shown", errors - SHOWN_ERRORS);
    $display("clock_check: %m gated %0d read %0d enabled %0d idle write %0d enabled %0d idle unchecked %0d",
             GATED, read_enabled, read_idle, write_enabled, write_idle, unchecked);
  end

endmodule

// Check every register file, the ungated ones against their free clock
bind wleq_ram_64x64 wleq_ram_clock_check u_clock_check (
  .clk          (clk),
  .reset        (reset),
  .scan_en      (scan_en),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .read_clk     (read_clk),
  .write_clk    (write_clk)
);

bind wleq_ram_128x64 wleq_ram_clock_check #(
  .GATED (CLOCK_GATING)
) u_clock_check (
  .clk          (clk),
  .reset        (reset),
  .scan_en      (scan_en),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .read_clk     (read_clk),
  .write_clk    (write_clk)
);
