// Tap update request sequencing

module wleq_update_req (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_adapt_enable,
  input  logic [15:0] cfg_update_spacing,

  input  logic        capture_ready,
  input  logic        err_done,
  input  logic        upd_grant,
  input  logic        beat_last,

  output logic        read_valid,
  output logic [6:0]  read_pair,
  output logic        read_odd,
  output logic [6:0]  read_address_a,
  output logic [6:0]  read_address_b,
  output logic        release_capture,

  output logic        upd_req_valid,
  output logic [6:0]  upd_req_pair,
  output logic        stat_capture_done
);

  typedef enum logic [1:0] {
    ISSUE,
    COMPUTE,
    STAGED,
    REQUESTED
  } phase_t;

  phase_t      phase;
  logic        running;
  logic [6:0]  pair;

  logic [15:0] spacing_minus_one;
  logic [15:0] elapsed;
  logic        spacing_met;

  logic        issue;
  logic        staged;
  logic        raise;
  logic        last_pair;

  logic        request_open;
  logic        capture_first;
  logic [6:0]  previous_pair;
  logic        gradient_staged;

  // Count cycles since grant
  always_ff @(posedge clk) begin
    spacing_minus_one <= cfg_update_spacing - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      elapsed <= 16'hFFFF;
    end
    else if (upd_grant) begin
      elapsed <= 16'd1;
    end
    else if (elapsed != 16'hFFFF) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  assign spacing_met = elapsed >= spacing_minus_one;

  // Decide next action
  assign issue = running && phase == ISSUE && cfg_adapt_enable;

  assign staged = (phase == COMPUTE && beat_last) || phase == STAGED;

  assign raise = running && staged && spacing_met && cfg_adapt_enable && !upd_grant;

  assign last_pair = pair == 7'd127;

  // Step pair sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      phase <= ISSUE;
      pair <= 7'd0;
    end
    else if (!running) begin
      // Skip the cycle of a release, in which the capture still reads as ready.
      running <= capture_ready && err_done && !release_capture;
      phase <= ISSUE;
      pair <= 7'd0;
    end
    else begin
      case (phase)
        ISSUE: begin
          if (issue) begin
            phase <= COMPUTE;
          end
        end

        COMPUTE: begin
          if (raise) begin
            phase <= REQUESTED;
          end
          else if (beat_last) begin
            phase <= STAGED;
          end
        end

        STAGED: begin
          if (raise) begin
            phase <= REQUESTED;
          end
        end

        REQUESTED: begin
          if (upd_grant) begin
            phase <= ISSUE;
            pair <= pair + 7'd1;
            running <= !last_pair;
          end
        end
      endcase
    end
  end

  // Register read request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= issue;
    end
  end

  // Pick error entries of the pair
  always_ff @(posedge clk) begin
    if (issue) begin
      read_pair <= pair;
      read_odd <= pair[0];
      read_address_a <= pair[0] ? ~{1'b0, pair[6:1]} : {1'b0, pair[6:1]};
      read_address_b <= pair[0] ? {1'b0, pair[6:1]} : ~{1'b0, pair[6:1]};
    end
  end

  // Register request and events
  always_ff @(posedge clk) begin
    if (reset) begin
      upd_req_valid <= 1'b0;
      upd_req_pair <= 7'd0;
      release_capture <= 1'b0;
      stat_capture_done <= 1'b0;
    end
    else begin
      upd_req_valid <= raise;
      upd_req_pair <= raise ? pair : 7'd0;
      release_capture <= running && phase == REQUESTED && upd_grant && last_pair;
      stat_capture_done <= running && phase == REQUESTED && upd_grant && last_pair;
    end
  end

  // Track protocol for checks
  always_ff @(posedge clk) begin
    if (reset) begin
      request_open <= 1'b0;
      capture_first <= 1'b1;
      previous_pair <= 7'd0;
      gradient_staged <= 1'b0;
    end
    else begin
      if (upd_req_valid) begin
        request_open <= 1'b1;
      end
      else if (upd_grant) begin
        request_open <= 1'b0;
      end

      if (stat_capture_done) begin
        capture_first <= 1'b1;
      end
      else if (upd_req_valid) begin
        capture_first <= 1'b0;
      end

      if (upd_req_valid) begin
        previous_pair <= upd_req_pair;
      end

      if (beat_last) begin
        gradient_staged <= 1'b1;
      end
      else if (upd_grant) begin
        gradient_staged <= 1'b0;
      end
    end
  end

  // Arm the checks once a reset has lasted 6 cycles
  // A simulation may start from any register state, and the reset synchronizer and the registers behind
  // it can then show up to 5 cycles of reset before the real one arrives. A reset pin held low for the
  // shortest time allowed still gives 6 cycles here.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset !== 1'b1) begin
      reset_cycles <= 3'd0;
    end
    else if (reset_cycles != 3'd6) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset === 1'b1 && reset_cycles == 3'd5) begin
      checks_armed <= 1'b1;
    end
  end

  // Check one request outstanding
  single_request: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(upd_req_valid) || (!request_open)
  ) else $error("request for pair %0d while another is outstanding", upd_req_pair);

  // Check grant has a request
  grant_expected: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(upd_grant) || (request_open)
  ) else $error("grant without an outstanding request");

  // Check spacing after grant
  // The request was raised on spacing_minus_one, which follows the configuration a cycle behind, so compare
  // with the value of two cycles before the request. A write in the request cycle governs only the next one.
  request_spacing: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(upd_req_valid) || (elapsed >= $past(cfg_update_spacing, 2))
  ) else $error("request %0d cycles after the previous grant, spacing %0d", $sampled(elapsed), $past(cfg_update_spacing, 2));

  // Check ascending pairs
  request_order: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(upd_req_valid) || ((capture_first && upd_req_pair == 7'd0) || (!capture_first && upd_req_pair == previous_pair + 7'd1))
  ) else $error("request for pair %0d out of order", upd_req_pair);

  // Check beats follow grant
  beats_after_grant: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(read_valid) || (!gradient_staged && !request_open)
  ) else $error("gradient for pair %0d started before the previous grant", read_pair);

endmodule
