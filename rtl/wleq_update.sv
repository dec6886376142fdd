// Update partition

module wleq_update (
  input  logic         clk,
  input  logic         reset,

  input  logic         pair_valid,
  input  logic [6:0]   pair_index,
  input  logic         pair_block_start,
  input  logic [3:0]   pair_block_tag,
  input  logic [47:0]  pair_lower,
  input  logic [47:0]  pair_upper,

  input  logic         err_a_valid,
  input  logic [47:0]  err_a_data,
  input  logic         err_b_valid,
  input  logic [47:0]  err_b_data,
  input  logic         err_block_start,
  input  logic [3:0]   err_block_tag,

  output logic         grad_valid,
  output logic [1:0]   grad_lane,
  output logic [4:0]   grad_slot,
  output logic [1:0]   grad_row,
  output logic [127:0] grad_data,

  output logic         upd_req_valid,
  output logic [6:0]   upd_req_pair,
  input  logic         upd_grant,

  input  logic         cfg_adapt_enable,
  input  logic [4:0]   cfg_mu_shift,
  input  logic [3:0]   cfg_power_shift,
  input  logic [15:0]  cfg_nominal_power,
  input  logic [15:0]  cfg_update_spacing,

  output logic         stat_err_dropped,
  output logic         stat_capture_timeout,
  output logic         stat_capture_done,

  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  logic        reset_q;

  logic        pair_valid_q;
  logic [6:0]  pair_index_q;
  logic        pair_block_start_q;
  logic [3:0]  pair_block_tag_q;
  logic [47:0] pair_lower_q;
  logic [47:0] pair_upper_q;

  logic        err_a_valid_q;
  logic [47:0] err_a_data_q;
  logic        err_b_valid_q;
  logic [47:0] err_b_data_q;
  logic        err_block_start_q;
  logic [3:0]  err_block_tag_q;

  logic        upd_grant_q;

  logic        adapt_enable_q;
  logic [4:0]  mu_shift_q;
  logic [3:0]  power_shift_q;
  logic [15:0] nominal_power_q;
  logic [15:0] update_spacing_q;

  logic        power_ready;
  logic        power_valid;
  logic [6:0]  power_index;
  logic [15:0] power_value;

  logic        capture_open;
  logic [3:0]  capture_tag;
  logic        capture_changed;
  logic        capture_ready;

  logic        err_busy;
  logic        err_done;

  logic        read_valid;
  logic [6:0]  read_pair;
  logic        read_odd;
  logic [6:0]  read_address_a;
  logic [6:0]  read_address_b;
  logic        release_capture;
  logic        beat_last;

  logic [63:0] capture_lower_data;
  logic [63:0] capture_upper_data;
  logic [63:0] err_a_read_data;
  logic [63:0] err_b_read_data;

  logic        load_valid;
  logic [6:0]  load_pair;
  logic        load_odd;

  // Register reset
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Register pair bus controls
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pair_valid_q <= 1'b0;
      pair_block_start_q <= 1'b0;
    end
    else begin
      pair_valid_q <= pair_valid;
      pair_block_start_q <= pair_block_start;
    end
  end

  // Register pair bus data
  always_ff @(posedge clk) begin
    pair_index_q <= pair_index;
    pair_block_tag_q <= pair_block_tag;
    pair_lower_q <= pair_lower;
    pair_upper_q <= pair_upper;
  end

  // Register error stream controls
  always_ff @(posedge clk) begin
    if (reset_q) begin
      err_a_valid_q <= 1'b0;
      err_b_valid_q <= 1'b0;
      err_block_start_q <= 1'b0;
    end
    else begin
      err_a_valid_q <= err_a_valid;
      err_b_valid_q <= err_b_valid;
      err_block_start_q <= err_block_start;
    end
  end

  // Register error stream data
  always_ff @(posedge clk) begin
    err_a_data_q <= err_a_data;
    err_b_data_q <= err_b_data;
    err_block_tag_q <= err_block_tag;
  end

  // Register grant
  always_ff @(posedge clk) begin
    if (reset_q) begin
      upd_grant_q <= 1'b0;
    end
    else begin
      upd_grant_q <= upd_grant;
    end
  end

  // Register configuration
  always_ff @(posedge clk) begin
    adapt_enable_q <= cfg_adapt_enable;
    mu_shift_q <= cfg_mu_shift;
    power_shift_q <= cfg_power_shift;
    nominal_power_q <= cfg_nominal_power;
    update_spacing_q <= cfg_update_spacing;
  end

  // Track pair power
  wleq_power u_power (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .cfg_power_shift   (power_shift_q),
    .cfg_nominal_power (nominal_power_q),
    .pair_valid        (pair_valid_q),
    .pair_index        (pair_index_q),
    .pair_lower        (pair_lower_q),
    .pair_upper        (pair_upper_q),
    .power_ready       (power_ready),
    .power_valid       (power_valid),
    .power_index       (power_index),
    .power_value       (power_value)
  );

  // Capture one input block
  wleq_capture u_capture (
    .clk                  (clk),
    .reset                (reset_q),
    .scan_en              (scan_en),
    .cfg_adapt_enable     (adapt_enable_q),
    .pair_valid           (pair_valid_q),
    .pair_index           (pair_index_q),
    .pair_block_start     (pair_block_start_q),
    .pair_block_tag       (pair_block_tag_q),
    .pair_lower           (pair_lower_q),
    .pair_upper           (pair_upper_q),
    .power_valid          (power_valid),
    .power_index          (power_index),
    .power_value          (power_value),
    .err_busy             (err_busy),
    .err_done             (err_done),
    .release_capture      (release_capture),
    .read_enable          (read_valid),
    .read_address         (read_pair),
    .read_lower_data      (capture_lower_data),
    .read_upper_data      (capture_upper_data),
    .capture_open         (capture_open),
    .capture_tag          (capture_tag),
    .capture_changed      (capture_changed),
    .capture_ready        (capture_ready),
    .stat_capture_timeout (stat_capture_timeout)
  );

  // Pair error blocks
  wleq_err_park u_err_park (
    .clk              (clk),
    .reset            (reset_q),
    .scan_en          (scan_en),
    .err_a_valid      (err_a_valid_q),
    .err_a_data       (err_a_data_q),
    .err_b_valid      (err_b_valid_q),
    .err_b_data       (err_b_data_q),
    .err_block_start  (err_block_start_q),
    .err_block_tag    (err_block_tag_q),
    .capture_open     (capture_open),
    .capture_tag      (capture_tag),
    .capture_changed  (capture_changed),
    .read_enable      (read_valid),
    .read_address_a   (read_address_a),
    .read_address_b   (read_address_b),
    .read_data_a      (err_a_read_data),
    .read_data_b      (err_b_read_data),
    .err_busy         (err_busy),
    .err_done         (err_done),
    .stat_err_dropped (stat_err_dropped)
  );

  // Sequence update requests
  wleq_update_req u_update_req (
    .clk                (clk),
    .reset              (reset_q),
    .cfg_adapt_enable   (adapt_enable_q),
    .cfg_update_spacing (update_spacing_q),
    .capture_ready      (capture_ready),
    .err_done           (err_done),
    .upd_grant          (upd_grant_q),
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

  // Align read data
  always_ff @(posedge clk) begin
    if (reset_q) begin
      load_valid <= 1'b0;
    end
    else begin
      load_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_pair <= read_pair;
    load_odd <= read_odd;
  end

  // Compute gradient rows
  wleq_gradient u_gradient (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .cfg_mu_shift (mu_shift_q),
    .load_valid   (load_valid),
    .load_pair    (load_pair),
    .load_odd     (load_odd),
    .lower_data   (capture_lower_data),
    .upper_data   (capture_upper_data),
    .err_a_data   (err_a_read_data),
    .err_b_data   (err_b_read_data),
    .grad_valid   (grad_valid),
    .grad_lane    (grad_lane),
    .grad_slot    (grad_slot),
    .grad_row     (grad_row),
    .grad_data    (grad_data),
    .beat_last    (beat_last)
  );

  // Tie scan outputs
  assign scan_out = 3'b000;

  // Arm the checks once a reset has lasted 6 cycles
  // A simulation may start from any register state, and the reset synchronizer and the registers behind
  // it can then show up to 5 cycles of reset before the real one arrives. A reset pin held low for the
  // shortest time allowed still gives 6 cycles here.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_q !== 1'b1) begin
      reset_cycles <= 3'd0;
    end
    else if (reset_cycles != 3'd6) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_q === 1'b1 && reset_cycles == 3'd5) begin
      checks_armed <= 1'b1;
    end
  end

  // Check sweep ends before traffic
  sweep_before_pairs: assert property (
    @(posedge clk) disable iff (reset_q !== 1'b0 || !checks_armed)
    !(pair_valid_q) || (power_ready)
  ) else $error("pair %0d arrived before the power sweep ended", pair_index_q);

endmodule
