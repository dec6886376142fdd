// Pipelined complex multiplier

module wleq_cmul
  import wleq_pkg::*;
#(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 13
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic signed [A_WIDTH-1:0]        a_re,
  input  logic signed [A_WIDTH-1:0]        a_im,
  input  logic signed [B_WIDTH-1:0]        b_re,
  input  logic signed [B_WIDTH-1:0]        b_im,
  output logic                             out_valid,
  output logic signed [A_WIDTH+B_WIDTH:0]  p_re,
  output logic signed [A_WIDTH+B_WIDTH:0]  p_im
);

  localparam bit GAUSS = COMPLEX_MULTS == 3;
  localparam int PRODUCTS = GAUSS ? 3 : 4;
  localparam int X_WIDTH = GAUSS ? A_WIDTH + 1 : A_WIDTH;
  localparam int Y_WIDTH = GAUSS ? B_WIDTH + 1 : B_WIDTH;
  localparam int LOW_WIDTH = Y_WIDTH / 2;
  localparam int HIGH_WIDTH = Y_WIDTH - LOW_WIDTH;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 3;

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic clk_1;
  logic clk_2;
  logic clk_3;

  logic signed [X_WIDTH-1:0] x_next [PRODUCTS];
  logic signed [Y_WIDTH-1:0] y_next [PRODUCTS];
  logic signed [X_WIDTH-1:0] x_q [PRODUCTS];
  logic signed [Y_WIDTH-1:0] y_q [PRODUCTS];
  logic signed [X_WIDTH+HIGH_WIDTH-1:0] high_next [PRODUCTS];
  logic signed [X_WIDTH+LOW_WIDTH:0] low_next [PRODUCTS];
  logic signed [X_WIDTH+HIGH_WIDTH-1:0] high_q [PRODUCTS];
  logic signed [X_WIDTH+LOW_WIDTH:0] low_q [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] high_part [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] low_part [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] re_sum;
  logic signed [SUM_WIDTH-1:0] im_sum;

  // Products leave three cycles after their operands (in_valid in cycle n, out_valid in n + 3).
  // The depth is the same for three and four multipliers.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end
    else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign out_valid = valid_3;

  // Gate each stage on its valid
  wleq_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  wleq_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clk_2)
  );

  wleq_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (clk_3)
  );

  // Form factor operands
  generate
    if (GAUSS) begin : gen_gauss_operands
      always_comb begin
        x_next[0] = a_re + a_im;
        y_next[0] = b_re;
        x_next[1] = a_re;
        y_next[1] = b_im - b_re;
        x_next[2] = a_im;
        y_next[2] = b_re + b_im;
      end
    end
    else begin : gen_direct_operands
      always_comb begin
        x_next[0] = a_re;
        y_next[0] = b_re;
        x_next[1] = a_im;
        y_next[1] = b_im;
        x_next[2] = a_re;
        y_next[2] = b_im;
        x_next[3] = a_im;
        y_next[3] = b_re;
      end
    end
  endgenerate

  // Register operands
  // Each element is assigned on its own, so that the RTL comparison finds every register under the
  // name that synthesis gives it.
  always_ff @(posedge clk_1) begin
    for (int i = 0; i < PRODUCTS; i++) begin
      x_q[i] <= x_next[i];
      y_q[i] <= y_next[i];
    end
  end

  // Multiply by both halves of y
  always_comb begin
    for (int i = 0; i < PRODUCTS; i++) begin
      high_next[i] = x_q[i] * $signed(y_q[i][Y_WIDTH-1:LOW_WIDTH]);
      low_next[i] = x_q[i] * $signed({1'b0, y_q[i][LOW_WIDTH-1:0]});
    end
  end

  // Register half products
  always_ff @(posedge clk_2) begin
    for (int i = 0; i < PRODUCTS; i++) begin
      high_q[i] <= high_next[i];
      low_q[i] <= low_next[i];
    end
  end

  // Join halves
  always_comb begin
    for (int i = 0; i < PRODUCTS; i++) begin
      high_part[i] = high_q[i];
      high_part[i] = high_part[i] <<< LOW_WIDTH;
      low_part[i] = low_q[i];
    end
  end

  // Combine products
  generate
    if (GAUSS) begin : gen_gauss_sum
      always_comb begin
        re_sum = high_part[0] + low_part[0] - high_part[2] - low_part[2];
        im_sum = high_part[0] + low_part[0] + high_part[1] + low_part[1];
      end
    end
    else begin : gen_direct_sum
      always_comb begin
        re_sum = high_part[0] + low_part[0] - high_part[1] - low_part[1];
        im_sum = high_part[2] + low_part[2] + high_part[3] + low_part[3];
      end
    end
  endgenerate

  // Register product
  always_ff @(posedge clk_3) begin
    p_re <= re_sum[A_WIDTH+B_WIDTH:0];
    p_im <= im_sum[A_WIDTH+B_WIDTH:0];
  end

endmodule
