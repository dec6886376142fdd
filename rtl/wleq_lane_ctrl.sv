// Lane operation control

module wleq_lane_ctrl (
  input  logic       clk,
  input  logic       reset,
  input  logic       op_valid,
  input  logic       op_kind,
  input  logic [4:0] op_slot,
  output logic       init_active,
  output logic       init_write_valid,
  output logic [5:0] init_write_address,
  output logic       read_enable,
  output logic [5:0] read_address,
  output logic       filter_load,
  output logic [4:0] filter_slot,
  output logic       update_word0,
  output logic       update_word1,
  output logic [5:0] update_address
);

  import wleq_pkg::*;

  logic [6:0] init_count;
  logic       op_valid_3;
  logic       op_valid_4;
  logic       op_valid_5;
  logic       op_valid_6;
  logic       op_valid_7;
  logic       op_kind_3;
  logic       op_kind_4;
  logic       op_kind_5;
  logic       op_kind_6;
  logic       op_kind_7;
  logic [4:0] op_slot_3;
  logic [4:0] op_slot_4;
  logic [4:0] op_slot_5;
  logic [4:0] op_slot_6;
  logic [4:0] op_slot_7;

  // Count initialization writes
  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= '0;
    end
    else if (init_active) begin
      init_count <= init_count + 7'd1;
    end
  end

  assign init_active = !init_count[6];

  assign init_write_valid = init_active && !reset;

  assign init_write_address = init_count[5:0];

  // Delay operations to the bank reads
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid_3 <= 1'b0;
      op_valid_4 <= 1'b0;
      op_valid_5 <= 1'b0;
      op_valid_6 <= 1'b0;
      op_valid_7 <= 1'b0;
    end
    else begin
      op_valid_3 <= op_valid;
      op_valid_4 <= op_valid_3;
      op_valid_5 <= op_valid_4;
      op_valid_6 <= op_valid_5;
      op_valid_7 <= op_valid_6;
    end
  end

  always_ff @(posedge clk) begin
    op_kind_3 <= op_kind;
    op_kind_4 <= op_kind_3;
    op_kind_5 <= op_kind_4;
    op_kind_6 <= op_kind_5;
    op_kind_7 <= op_kind_6;
    op_slot_3 <= op_slot;
    op_slot_4 <= op_slot_3;
    op_slot_5 <= op_slot_4;
    op_slot_6 <= op_slot_5;
    op_slot_7 <= op_slot_6;
  end

  // Address both words of the slot
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end
    else begin
      read_enable <= op_valid_4 || op_valid_5;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid_4) begin
      read_address <= {op_slot_4, 1'b0};
    end
    else if (op_valid_5) begin
      read_address <= {op_slot_5, 1'b1};
    end
  end

  // Start the filter with the pair
  assign filter_load = op_valid_5 && op_kind_5 == GRANT_FILTER;

  assign filter_slot = op_slot_5;

  // Add the staged gradient word by word
  assign update_word0 = op_valid_6 && op_kind_6 == GRANT_UPDATE;

  assign update_word1 = op_valid_7 && op_kind_7 == GRANT_UPDATE;

  assign update_address = update_word1 ? {op_slot_7, 1'b1} : {op_slot_6, 1'b0};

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

  // Check the busy window
  grant_while_busy: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !op_valid || !(op_valid_3 || op_valid_4 || op_valid_5 || init_active)
  ) else $error("grant while the lane is busy");

endmodule
