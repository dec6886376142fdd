// Power memory sweep

`timescale 1ns / 1ps

module wleq_power_sweep_check (
  input logic        clk,
  input logic        reset,
  input logic [15:0] cfg_nominal_power,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data
);

  localparam int ENTRIES = 128;
  localparam int SHOWN_ERRORS = 10;

  int reset_cycles = 0;
  int entry = -1;
  int sweeps = 0;
  int cut = 0;
  int first_cycle_writes = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      // Allow a write in the first reset cycle only. The registers still hold their state from before
      // the reset then, so a pair in the last stage can finish its update.
      if (reset_cycles > 0 && write_enable !== 1'b0) begin
        errors++;
        if (errors <= SHOWN_ERRORS)
          $error("%m: power entry %0d written in reset cycle %0d (write_enable %b)",
                 write_address, reset_cycles + 1, write_enable);
      end
      if (reset_cycles == 0 && write_enable === 1'b1) first_cycle_writes++;
      if (entry > 0 && entry < ENTRIES) cut++;
      reset_cycles++;
      entry = 0;
    end
    else if (entry >= 0) begin
      // Expect entry n with the nominal power in cycle n after the release
      if (reset !== 1'b0) begin
        errors++;
        if (errors <= SHOWN_ERRORS) $error("%m: reset is %b after the first reset", reset);
      end
      else if (entry < ENTRIES) begin
        if (write_enable !== 1'b1 || write_address !== 7'(entry) || write_data !== {48'd0, cfg_nominal_power}) begin
          errors++;
          if (errors <= SHOWN_ERRORS)
            $error("%m: sweep cycle %0d wrote entry %0d with %h (write_enable %b), not entry %0d with %h",
                   entry, write_address, write_data, write_enable, entry, cfg_nominal_power);
        end
        entry++;
        if (entry == ENTRIES) sweeps++;
      end
      reset_cycles = 0;
    end
  end

  final begin
    if (errors > SHOWN_ERRORS) $error("%m: %0d more sweep errors not shown", errors - SHOWN_ERRORS);
    $display("sweep_check: %m sweeps %0d cut %0d first_cycle_writes %0d", sweeps, cut, first_cycle_writes);
  end

endmodule

bind wleq_power wleq_power_sweep_check u_sweep_check (
  .clk               (clk),
  .reset             (reset),
  .cfg_nominal_power (cfg_nominal_power),
  .write_enable      (write_enable),
  .write_address     (write_address),
  .write_data        (write_data)
);
