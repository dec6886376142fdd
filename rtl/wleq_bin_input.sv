// Bin input register and block framing

module wleq_bin_input
  import wleq_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 bin_a_valid,
  input  logic                 bin_b_valid,
  input  logic [BIN_WIDTH-1:0] bin_a_data,
  input  logic [BIN_WIDTH-1:0] bin_b_data,
  input  logic                 bin_block_start,

  output logic                 accept,
  output logic [6:0]           position,
  output logic                 block_half,
  output logic [TAG_WIDTH-1:0] block_tag,
  output logic                 block_first,
  output logic                 block_close,
  output logic                 block_cut,
  output logic [6:0]           cut_length,
  output logic [BIN_WIDTH-1:0] data_a,
  output logic [BIN_WIDTH-1:0] data_b,

  output logic                 init_done,
  output logic                 frame_error,
  output logic                 block_accepted
);

  logic                 a_valid_q;
  logic                 b_valid_q;
  logic                 block_start_q;
  logic                 ready_q;
  logic [BIN_WIDTH-1:0] a_data_q;
  logic [BIN_WIDTH-1:0] b_data_q;

  logic                 in_block_q;
  logic [6:0]           next_position_q;
  logic                 half_q;
  logic [TAG_WIDTH-1:0] tag_q;
  logic                 started_q;
  logic [7:0]           init_count_q;
  logic                 init_done_q;

  logic                 both_valid;
  logic                 one_valid;
  logic                 start_event;
  logic                 continue_event;
  logic                 new_half;
  logic [TAG_WIDTH-1:0] new_tag;

  // Count initialization cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      init_count_q <= '0;
      init_done_q <= 1'b0;
    end
    else if (!init_done_q) begin
      init_count_q <= init_count_q + 8'd1;
      init_done_q <= init_count_q == 8'(INIT_CYCLES - 1);
    end
  end

  assign init_done = init_done_q;

  // Register the input pins
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      block_start_q <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      a_valid_q <= bin_a_valid;
      b_valid_q <= bin_b_valid;
      block_start_q <= bin_block_start;
      ready_q <= init_done_q;
    end
  end

  always_ff @(posedge clk) begin
    a_data_q <= bin_a_data;
    b_data_q <= bin_b_data;
  end

  // Classify the registered cycle
  assign both_valid = a_valid_q & b_valid_q;
  assign one_valid = a_valid_q ^ b_valid_q;
  assign start_event = ready_q & both_valid & block_start_q;
  assign continue_event = both_valid & ~block_start_q & in_block_q;
  assign new_half = started_q ? ~half_q : 1'b0;
  assign new_tag = started_q ? tag_q + 4'd1 : 4'd0;

  assign accept = start_event | continue_event;
  assign position = start_event ? 7'd0 : next_position_q;
  assign block_half = start_event ? new_half : half_q;
  assign block_tag = start_event ? new_tag : tag_q;
  assign block_first = start_event;
  assign block_cut = start_event & in_block_q;
  assign cut_length = next_position_q;
  assign block_close = block_cut | (continue_event & (next_position_q == 7'd127));
  assign data_a = a_data_q;
  assign data_b = b_data_q;

  // Flag malformed cycles
  assign frame_error = ready_q & (one_valid | (block_start_q & ~both_valid) | block_cut | (both_valid & ~block_start_q & ~in_block_q));
  assign block_accepted = start_event;

  // Track the block in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      in_block_q <= 1'b0;
      next_position_q <= '0;
      half_q <= 1'b0;
      tag_q <= '0;
      started_q <= 1'b0;
    end
    else if (start_event) begin
      in_block_q <= 1'b1;
      next_position_q <= 7'd1;
      half_q <= new_half;
      tag_q <= new_tag;
      started_q <= 1'b1;
    end
    else if (continue_event) begin
      in_block_q <= next_position_q != 7'd127;
      next_position_q <= next_position_q + 7'd1;
    end
  end

endmodule
