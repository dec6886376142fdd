// Result merge and output register

module wleq_merge
  import wleq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic [LANES-1:0]                 result_valid,
  input  logic [LANES-1:0][PAIR_WIDTH-1:0] result_pair,
  input  logic [LANES-1:0]                 result_block_start,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]  result_block_tag,
  input  logic [LANES-1:0][BIN_WIDTH-1:0]  result_lower,
  input  logic [LANES-1:0][BIN_WIDTH-1:0]  result_upper,

  output logic                             eq_valid,
  output logic                             eq_block_start,
  output logic [TAG_WIDTH-1:0]             eq_block_tag,
  output logic [PAIR_WIDTH-1:0]            eq_pair,
  output logic [BIN_WIDTH-1:0]             eq_lower,
  output logic [BIN_WIDTH-1:0]             eq_upper
);

  localparam int FIELDS = 1 + TAG_WIDTH + PAIR_WIDTH + 2 * BIN_WIDTH;

  logic [LANES-1:0]             channel_valid_q;
  logic [LANES-1:0][FIELDS-1:0] channel_fields;
  logic [LANES-1:0]             channel_clk;
  logic [FIELDS-1:0]            merged;
  logic                         merge_valid_q;
  logic [FIELDS-1:0]            merge_fields_q;
  logic                         out_valid_q;
  logic [FIELDS-1:0]            out_fields_q;

  // Register each lane result
  for (genvar lane = 0; lane < LANES; lane++) begin : g_channel
    always_ff @(posedge clk) begin
      if (reset) begin
        channel_valid_q[lane] <= 1'b0;
      end
      else begin
        channel_valid_q[lane] <= result_valid[lane];
      end
    end

    wleq_clock_gate u_channel_gate (
      .clk       (clk),
      .enable    (result_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (channel_clk[lane])
    );

    logic [FIELDS-1:0] fields_q;

    always_ff @(posedge channel_clk[lane]) begin
      fields_q <= {result_block_start[lane], result_block_tag[lane], result_pair[lane], result_lower[lane], result_upper[lane]};
    end

    assign channel_fields[lane] = fields_q;
  end

  // Merge the lanes
  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged = merged | (channel_fields[lane] & {FIELDS{channel_valid_q[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid_q <= 1'b0;
      merge_fields_q <= '0;
      out_valid_q <= 1'b0;
      out_fields_q <= '0;
    end
    else begin
      merge_valid_q <= |channel_valid_q;
      merge_fields_q <= merged;
      out_valid_q <= merge_valid_q;
      out_fields_q <= merge_fields_q;
    end
  end

  assign eq_valid = out_valid_q;
  assign {eq_block_start, eq_block_tag, eq_pair, eq_lower, eq_upper} = out_fields_q;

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

  // Check one result per cycle
  one_result: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) $onehot0(channel_valid_q))
    else $error("results of two lanes in one cycle");

endmodule
