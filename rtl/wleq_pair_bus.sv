// Pair bus output and channel registers

module wleq_pair_bus
  import wleq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   grant_valid,
  input  logic [PAIR_WIDTH-1:0]                  grant_index,
  input  logic                                   grant_block_start,
  input  logic [TAG_WIDTH-1:0]                   grant_block_tag,
  input  logic [BIN_WIDTH-1:0]                   park_data_a,
  input  logic [BIN_WIDTH-1:0]                   park_data_b,

  output logic [LANES-1:0]                       lane_pair_valid,
  output logic [LANES-1:0][PAIR_WIDTH-1:0]       lane_pair_index,
  output logic [LANES-1:0]                       lane_pair_block_start,
  output logic [LANES-1:0][TAG_WIDTH-1:0]        lane_pair_block_tag,
  output logic [LANES-1:0][BIN_WIDTH-1:0]        lane_pair_lower,
  output logic [LANES-1:0][BIN_WIDTH-1:0]        lane_pair_upper,

  output logic                                   update_pair_valid,
  output logic [PAIR_WIDTH-1:0]                  update_pair_index,
  output logic                                   update_pair_block_start,
  output logic [TAG_WIDTH-1:0]                   update_pair_block_tag,
  output logic [BIN_WIDTH-1:0]                   update_pair_lower,
  output logic [BIN_WIDTH-1:0]                   update_pair_upper
);

  logic                  read_valid_q;
  logic [PAIR_WIDTH-1:0] read_index_q;
  logic                  read_block_start_q;
  logic [TAG_WIDTH-1:0]  read_block_tag_q;

  logic                  out_valid_q;
  logic [PAIR_WIDTH-1:0] out_index_q;
  logic                  out_block_start_q;
  logic [TAG_WIDTH-1:0]  out_block_tag_q;
  logic [BIN_WIDTH-1:0]  out_lower_q;
  logic [BIN_WIDTH-1:0]  out_upper_q;

  logic [LANES-1:0]      lane_load;
  logic [LANES-1:0]      lane_clk;
  logic                  update_clk;

  // Follow the park read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= grant_index;
    read_block_start_q <= grant_block_start;
    read_block_tag_q <= grant_block_tag;
  end

  // Order the bins of the pair
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end
    else begin
      out_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_index_q <= read_index_q;
    out_block_start_q <= read_block_start_q;
    out_block_tag_q <= read_block_tag_q;
    out_lower_q <= read_index_q[0] ? park_data_b : park_data_a;
    out_upper_q <= read_index_q[0] ? park_data_a : park_data_b;
  end

  // Copy the pair towards each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_load[lane] = out_valid_q & (out_index_q[1:0] == 2'(lane));

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_pair_valid[lane] <= 1'b0;
      end
      else begin
        lane_pair_valid[lane] <= lane_load[lane];
      end
    end

    wleq_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_load[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );

    logic [PAIR_WIDTH-1:0] index_q;
    logic                  block_start_q;
    logic [TAG_WIDTH-1:0]  block_tag_q;
    logic [BIN_WIDTH-1:0]  lower_q;
    logic [BIN_WIDTH-1:0]  upper_q;

    always_ff @(posedge lane_clk[lane]) begin
      index_q <= out_index_q;
      block_start_q <= out_block_start_q;
      block_tag_q <= out_block_tag_q;
      lower_q <= out_lower_q;
      upper_q <= out_upper_q;
    end

    assign lane_pair_index[lane] = index_q;
    assign lane_pair_block_start[lane] = block_start_q;
    assign lane_pair_block_tag[lane] = block_tag_q;
    assign lane_pair_lower[lane] = lower_q;
    assign lane_pair_upper[lane] = upper_q;
  end

  // Copy every pair towards the update partition
  always_ff @(posedge clk) begin
    if (reset) begin
      update_pair_valid <= 1'b0;
    end
    else begin
      update_pair_valid <= out_valid_q;
    end
  end

  wleq_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (out_valid_q),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_pair_index <= out_index_q;
    update_pair_block_start <= out_block_start_q;
    update_pair_block_tag <= out_block_tag_q;
    update_pair_lower <= out_lower_q;
    update_pair_upper <= out_upper_q;
  end

endmodule
