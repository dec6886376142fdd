// Update request spacing testbench

`timescale 1ns/1ps

module update_req_tb;

  localparam int SPACING = 32;
  localparam int WRITTEN_SPACING = 40;
  localparam int WRITE_REQUEST = 2;
  localparam int REQUESTS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int BEAT_DELAY = 6;
  localparam int GRANT_DELAY = 3;
  localparam int TIMEOUT_CYCLES = 1000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        cfg_adapt_enable = 1'b0;
  logic [15:0] cfg_update_spacing = 16'(SPACING);
  logic        capture_ready = 1'b0;
  logic        err_done = 1'b0;
  logic        upd_grant = 1'b0;
  logic        beat_last = 1'b0;

  logic        read_valid;
  logic [6:0]  read_pair;
  logic        read_odd;
  logic [6:0]  read_address_a;
  logic [6:0]  read_address_b;
  logic        release_capture;
  logic        upd_req_valid;
  logic [6:0]  upd_req_pair;
  logic        stat_capture_done;

  wleq_update_req dut (
    .clk                (clk),
    .reset              (reset),
    .cfg_adapt_enable   (cfg_adapt_enable),
    .cfg_update_spacing (cfg_update_spacing),
    .capture_ready      (capture_ready),
    .err_done           (err_done),
    .upd_grant          (upd_grant),
    .beat_last          (beat_last),
    .read_valid         (read_valid),
    .read_pair          (read_pair),
    .read_odd           (read_odd),
    .read_address_a     (read_address_a),
    .read_address_b     (read_address_b),
    .release_capture    (release_capture),
    .upd_req_valid      (upd_req_valid),
    .upd_req_pair       (upd_req_pair),
    .stat_capture_done  (stat_capture_done)
  );

  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int requests = 0;
  int grant_cycle = -1;
  int beat_cycle = -1;
  int next_grant_cycle = -1;

  // Drive and sample at the falling edge, so that a value set in a cycle
  // holds over the whole of it for the unit's rising edge
  initial begin
    $display("update_req_tb: UPDATE_SPACING %0d, written to %0d in the cycle of request %0d",
             SPACING, WRITTEN_SPACING, WRITE_REQUEST);

    // Hold reset long enough to arm the unit's checks
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    cfg_adapt_enable = 1'b1;
    capture_ready = 1'b1;
    err_done = 1'b1;

    // Answer reads with beats and requests with grants
    while (requests < REQUESTS && cycle < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycle++;
      beat_last = cycle == beat_cycle;
      upd_grant = cycle == next_grant_cycle;
      if (upd_grant) begin
        grant_cycle = cycle;
      end
      if (read_valid) begin
        beat_cycle = cycle + BEAT_DELAY;
      end
      if (upd_req_valid) begin
        requests++;
        next_grant_cycle = cycle + GRANT_DELAY;
        check_request();
        if (requests == WRITE_REQUEST) begin
          cfg_update_spacing = 16'(WRITTEN_SPACING);
          $display("update_req_tb: cycle %0d, UPDATE_SPACING written to %0d", cycle, WRITTEN_SPACING);
        end
      end
    end

    // Let the last grant go out
    repeat (GRANT_DELAY + 2) begin
      @(negedge clk);
      cycle++;
      beat_last = 1'b0;
      upd_grant = cycle == next_grant_cycle;
    end

    if (requests != REQUESTS) begin
      errors++;
      $error("%0d of %0d requests in %0d cycles", requests, REQUESTS, cycle);
    end
    if (errors == 0) begin
      $display("update_req_tb: PASS, %0d requests", requests);
    end
    else begin
      $display("update_req_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Check each request's distance from the previous grant
  task automatic check_request();
    int distance;
    int expected;

    if (requests == 1) begin
      $display("update_req_tb: cycle %0d, request %0d for pair %0d", cycle, requests, upd_req_pair);
      return;
    end
    distance = cycle - grant_cycle;
    expected = requests <= WRITE_REQUEST ? SPACING : WRITTEN_SPACING;
    $display("update_req_tb: cycle %0d, request %0d for pair %0d, %0d cycles after the grant",
             cycle, requests, upd_req_pair, distance);
    if (distance != expected) begin
      errors++;
      $error("request %0d came %0d cycles after the grant, %0d expected", requests, distance, expected);
    end
  endtask

endmodule
