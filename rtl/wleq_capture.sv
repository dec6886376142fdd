// Input block capture

module wleq_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_adapt_enable,

  input  logic        pair_valid,
  input  logic [6:0]  pair_index,
  input  logic        pair_block_start,
  input  logic [3:0]  pair_block_tag,
  input  logic [47:0] pair_lower,
  input  logic [47:0] pair_upper,

  input  logic        power_valid,
  input  logic [6:0]  power_index,
  input  logic [15:0] power_value,

  input  logic        err_busy,
  input  logic        err_done,
  input  logic        release_capture,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_lower_data,
  output logic [63:0] read_upper_data,

  output logic        capture_open,
  output logic [3:0]  capture_tag,
  output logic        capture_changed,
  output logic        capture_ready,
  output logic        stat_capture_timeout
);

  localparam int DELAY = 6;
  localparam int TIMEOUT_BLOCKS = 16;
  localparam int SETTLE_BLOCKS = 16;

  logic        filling;
  logic        full;
  logic [6:0]  stored_count;
  logic [4:0]  block_count;
  logic [3:0]  settle_count;
  logic        settled;

  logic        block_start;
  logic        tag_match;
  logic        armed;
  logic        abandon;
  logic        timed_out;
  logic        start;
  logic        store;

  logic [DELAY:1] store_delay;
  logic [DELAY:1] stage_enable;
  logic [6:0]  index_delay [0:DELAY];
  logic [47:0] lower_delay [0:DELAY];
  logic [47:0] upper_1;
  logic [DELAY:1] stage_clk;

  logic        write_pending;

  // Decode pair events
  assign block_start = pair_valid && pair_block_start;

  assign tag_match = pair_block_tag == capture_tag;

  assign armed = (!filling && !full) || release_capture;

  assign abandon = filling && block_start;

  assign timed_out = full && block_start && !err_done && !err_busy && block_count >= 5'(TIMEOUT_BLOCKS - 1);

  // Count the block starts after a core reset
  // Error blocks of outputs from before the reset may still return with any tag. The source must start
  // each error block before the 16th output block after its own, so none is left once the 16th block
  // start after the reset has reached this input, and no capture opens before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 4'd0;
    end
    else if (block_start && !settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = settle_count == 4'(SETTLE_BLOCKS - 1);

  // A block start that abandons a capture starts the next one in the same cycle when adaptation is on.
  // A time-out falls on the block that carries the old capture's tag again, so the next capture waits
  // for the block after it, and a late error block of the old capture is refused.
  assign start = block_start && cfg_adapt_enable && settled && (armed || abandon);

  assign store = start || (pair_valid && filling && !pair_block_start && tag_match);

  // Step capture state
  always_ff @(posedge clk) begin
    if (reset) begin
      filling <= 1'b0;
      full <= 1'b0;
      stored_count <= 7'd0;
      block_count <= 5'd0;
      capture_tag <= 4'd0;
    end
    else if (start) begin
      filling <= 1'b1;
      full <= 1'b0;
      stored_count <= 7'd1;
      block_count <= 5'd0;
      capture_tag <= pair_block_tag;
    end
    else if (abandon || timed_out || release_capture) begin
      filling <= 1'b0;
      full <= 1'b0;
    end
    else begin
      if (store) begin
        stored_count <= stored_count + 7'd1;
      end

      if (store && stored_count == 7'd127) begin
        filling <= 1'b0;
        full <= 1'b1;
      end

      if (full && block_start && block_count != 5'(TIMEOUT_BLOCKS)) begin
        block_count <= block_count + 5'd1;
      end
    end
  end

  assign capture_open = filling || full;

  // Flag capture changes
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_changed <= 1'b0;
      stat_capture_timeout <= 1'b0;
    end
    else begin
      capture_changed <= start || abandon || timed_out || release_capture;
      stat_capture_timeout <= timed_out;
    end
  end

  // Delay stores to the power result
  always_ff @(posedge clk) begin
    if (reset) begin
      store_delay <= '0;
    end
    else begin
      store_delay <= {store_delay[DELAY-1:1], store};
    end
  end

  assign stage_enable = {store_delay[DELAY-1:1], store};

  assign index_delay[0] = pair_index;

  assign lower_delay[0] = pair_lower;

  for (genvar k = 1; k <= DELAY; k++) begin : gen_stage
    logic [6:0]  index_q;
    logic [47:0] lower_q;

    wleq_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      index_q <= index_delay[k-1];
      lower_q <= lower_delay[k-1];
    end

    assign index_delay[k] = index_q;

    assign lower_delay[k] = lower_q;
  end

  always_ff @(posedge stage_clk[1]) begin
    upper_1 <= pair_upper;
  end

  // Store upper bins
  wleq_ram_128x64 u_ram_upper (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_upper_data),
    .write_enable  (store_delay[1]),
    .write_address (index_delay[1]),
    .write_data    ({16'd0, upper_1})
  );

  // Store lower bins with power
  wleq_ram_128x64 u_ram_lower (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_lower_data),
    .write_enable  (store_delay[DELAY]),
    .write_address (index_delay[DELAY]),
    .write_data    ({power_value, lower_delay[DELAY]})
  );

  // Hold gradients until writes land
  assign write_pending = |store_delay;

  assign capture_ready = full && !write_pending;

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

  // Check power alignment
  power_aligned: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(store_delay[DELAY]) || (power_valid && power_index == index_delay[DELAY])
  ) else $error("capture of pair %0d misses its power", index_delay[DELAY]);

  // Check reads of a full capture
  read_when_full: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(read_enable) || (full && !write_pending)
  ) else $error("capture read at pair %0d before it is complete", read_address);

endmodule
