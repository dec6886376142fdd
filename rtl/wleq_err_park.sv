// Error block pairing

module wleq_err_park (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        err_a_valid,
  input  logic [47:0] err_a_data,
  input  logic        err_b_valid,
  input  logic [47:0] err_b_data,
  input  logic        err_block_start,
  input  logic [3:0]  err_block_tag,

  input  logic        capture_open,
  input  logic [3:0]  capture_tag,
  input  logic        capture_changed,

  input  logic        read_enable,
  input  logic [6:0]  read_address_a,
  input  logic [6:0]  read_address_b,
  output logic [63:0] read_data_a,
  output logic [63:0] read_data_b,

  output logic        err_busy,
  output logic        err_done,
  output logic        stat_err_dropped
);

  logic        keep;
  logic        done;
  logic [6:0]  count;

  logic        keep_now;
  logic        done_now;
  logic        valid;
  logic        block_start;
  logic        match;
  logic        cut;
  logic        lost;
  logic        refused;

  logic [1:0]  drops_now;
  logic [1:0]  drops_pending;
  logic [2:0]  drops_total;

  logic        write_enable;
  logic [6:0]  write_address;

  // Drop state of a replaced capture
  assign keep_now = keep && !capture_changed;

  assign done_now = done && !capture_changed;

  // Decode error stream
  assign valid = err_a_valid && err_b_valid;

  assign block_start = valid && err_block_start;

  assign match = capture_open && !done_now && err_block_tag == capture_tag;

  // Classify drops
  // Only error blocks that a waiting capture refuses count, and not the blocks that pass while
  // gradients are sent.
  assign cut = block_start && keep_now;

  assign lost = capture_changed && keep;

  assign refused = block_start && capture_open && !done_now && err_block_tag != capture_tag;

  // Step pairing state
  always_ff @(posedge clk) begin
    if (reset) begin
      keep <= 1'b0;
      done <= 1'b0;
      count <= 7'd0;
    end
    else begin
      if (block_start) begin
        keep <= match;
        done <= done_now;
        count <= 7'd1;
      end
      else if (valid && keep_now) begin
        keep <= count != 7'd127;
        done <= count == 7'd127;
        count <= count + 7'd1;
      end
      else begin
        keep <= keep_now;
        done <= done_now;
      end
    end
  end

  assign err_busy = keep;

  assign err_done = done;

  // Spread drops over cycles
  // A cut matching block and a refused start can fall in one cycle, so one drop may wait a cycle.
  assign drops_now = 2'(cut || lost) + 2'(refused);

  assign drops_total = {1'b0, drops_pending} + {1'b0, drops_now};

  always_ff @(posedge clk) begin
    if (reset) begin
      drops_pending <= 2'd0;
      stat_err_dropped <= 1'b0;
    end
    else begin
      drops_pending <= (drops_total == 3'd0) ? 2'd0 : 2'(drops_total - 3'd1);
      stat_err_dropped <= drops_total != 3'd0;
    end
  end

  // Write matching errors
  assign write_enable = block_start ? match : (valid && keep_now);

  assign write_address = block_start ? 7'd0 : count;

  wleq_ram_128x64 u_ram_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_address  (read_address_a),
    .read_data     (read_data_a),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({16'd0, err_a_data})
  );

  wleq_ram_128x64 u_ram_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_address  (read_address_b),
    .read_data     (read_data_b),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({16'd0, err_b_data})
  );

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

  // Check pending drops
  drops_bounded: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    drops_total <= 3'd3
  ) else $error("error drop count overflow");

  // Check reads of a complete block
  read_when_done: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(read_enable) || (done && !write_enable)
  ) else $error("error park read before its block is complete");

endmodule
