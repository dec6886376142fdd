// Equalizer lane

module wleq_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   lane_id,
  input  logic         grant_valid,
  input  logic         grant_kind,
  input  logic [4:0]   grant_slot,
  input  logic         pair_valid,
  input  logic [6:0]   pair_index,
  input  logic         pair_block_start,
  input  logic [3:0]   pair_block_tag,
  input  logic [47:0]  pair_lower,
  input  logic [47:0]  pair_upper,
  input  logic         grad_valid,
  input  logic [1:0]   grad_lane,
  input  logic [4:0]   grad_slot,
  input  logic [1:0]   grad_row,
  input  logic [127:0] grad_data,
  output logic         result_valid,
  output logic [6:0]   result_pair,
  output logic         result_block_start,
  output logic [3:0]   result_block_tag,
  output logic [47:0]  result_lower,
  output logic [47:0]  result_upper,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  import wleq_pkg::*;

  logic         lane_reset;
  logic         op_valid;
  logic         op_kind;
  logic [4:0]   op_slot;
  logic         pair_valid_q;
  logic [6:0]   pair_index_q;
  logic         pair_block_start_q;
  logic [3:0]   pair_block_tag_q;
  logic [47:0]  pair_lower_q;
  logic [47:0]  pair_upper_q;
  logic         grad_valid_q;
  logic [1:0]   grad_lane_q;
  logic [4:0]   grad_slot_q;
  logic [1:0]   grad_row_q;
  logic [127:0] grad_data_q;
  logic         init_write_valid;
  logic [5:0]   init_write_address;
  logic         read_enable;
  logic [5:0]   read_address;
  logic         filter_load;
  logic [4:0]   filter_slot;
  logic         update_word0;
  logic         update_word1;
  logic [5:0]   update_address;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [63:0]  write_data [4];
  logic [63:0]  read_data [4];

  assign scan_out = '0;

  // Register reset
  always_ff @(posedge clk) begin
    lane_reset <= reset;
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      op_valid <= 1'b0;
    end
    else begin
      op_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_kind <= grant_kind;
    op_slot <= grant_slot;
  end

  // Register pair and gradient inputs
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      pair_valid_q <= 1'b0;
      grad_valid_q <= 1'b0;
    end
    else begin
      pair_valid_q <= pair_valid;
      grad_valid_q <= grad_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_index_q <= pair_index;
    pair_block_start_q <= pair_block_start;
    pair_block_tag_q <= pair_block_tag;
    pair_lower_q <= pair_lower;
    pair_upper_q <= pair_upper;
    grad_lane_q <= grad_lane;
    grad_slot_q <= grad_slot;
    grad_row_q <= grad_row;
    grad_data_q <= grad_data;
  end

  // Sequence operations
  wleq_lane_ctrl u_ctrl (
    .clk                (clk),
    .reset              (lane_reset),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_slot            (op_slot),
    .init_active        (),
    .init_write_valid   (init_write_valid),
    .init_write_address (init_write_address),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .filter_load        (filter_load),
    .filter_slot        (filter_slot),
    .update_word0       (update_word0),
    .update_word1       (update_word1),
    .update_address     (update_address)
  );

  // Hold taps in four banks
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    wleq_ram_64x64 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (lane_reset),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[b])
    );
  end

  // Stage and apply gradients
  wleq_tap_update u_tap_update (
    .clk                (clk),
    .reset              (lane_reset),
    .scan_en            (scan_en),
    .lane_id            (lane_id),
    .grad_valid         (grad_valid_q),
    .grad_lane          (grad_lane_q),
    .grad_slot          (grad_slot_q),
    .grad_row           (grad_row_q),
    .grad_data          (grad_data_q),
    .grant_update       (op_valid && op_kind == GRANT_UPDATE),
    .grant_slot         (op_slot),
    .update_word0       (update_word0),
    .update_word1       (update_word1),
    .update_address     (update_address),
    .init_write_valid   (init_write_valid),
    .init_write_address (init_write_address),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  // Filter pairs
  wleq_filter u_filter (
    .clk                (clk),
    .reset              (lane_reset),
    .scan_en            (scan_en),
    .load               (filter_load),
    .pair_index         (pair_index_q),
    .pair_block_start   (pair_block_start_q),
    .pair_block_tag     (pair_block_tag_q),
    .pair_lower         (pair_lower_q),
    .pair_upper         (pair_upper_q),
    .read_data          (read_data),
    .result_valid       (result_valid),
    .result_pair        (result_pair),
    .result_block_start (result_block_start),
    .result_block_tag   (result_block_tag),
    .result_lower       (result_lower),
    .result_upper       (result_upper)
  );

  // Arm the checks once a reset has lasted 6 cycles
  // A simulation may start from any register state, and the reset synchronizer and the registers behind
  // it can then show up to 5 cycles of reset before the real one arrives. A reset pin held low for the
  // shortest time allowed still gives 6 cycles here.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (lane_reset !== 1'b1) begin
      reset_cycles <= 3'd0;
    end
    else if (reset_cycles != 3'd6) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (lane_reset === 1'b1 && reset_cycles == 3'd5) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the lane
  filter_pair_present: assert property (
    @(posedge clk) disable iff (lane_reset !== 1'b0 || !checks_armed)
    !filter_load || (pair_valid_q && pair_index_q == {filter_slot, lane_id})
  ) else $error("filter of slot %0d without its pair on the bus", $sampled(filter_slot));

  bank_read_during_write: assert property (
    @(posedge clk) disable iff (lane_reset !== 1'b0 || !checks_armed)
    !(read_enable && write_enable) || read_address != write_address
  ) else $error("bank address %0d read in the cycle it is written", $sampled(read_address));

endmodule
