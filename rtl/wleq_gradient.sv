// Normalized gradient rows

module wleq_gradient (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   cfg_mu_shift,

  input  logic         load_valid,
  input  logic [6:0]   load_pair,
  input  logic         load_odd,
  input  logic [63:0]  lower_data,
  input  logic [63:0]  upper_data,
  input  logic [63:0]  err_a_data,
  input  logic [63:0]  err_b_data,

  output logic         grad_valid,
  output logic [1:0]   grad_lane,
  output logic [4:0]   grad_slot,
  output logic [1:0]   grad_row,
  output logic [127:0] grad_data,
  output logic         beat_last
);

  localparam int TERMS = 4;
  localparam int PRODUCT_WIDTH = 27;
  localparam int SHIFTED_WIDTH = PRODUCT_WIDTH + 4;

  logic [47:0] err_lower;
  logic [47:0] err_upper;

  logic signed [12:0] input_re_next [TERMS];
  logic signed [12:0] input_im_next [TERMS];
  logic signed [12:0] error_re_next [TERMS];
  logic signed [12:0] error_im_next [TERMS];

  logic        load_clk;
  logic        prepare;
  logic        prepare_clk;
  logic        error_clk;
  logic        scale_clk;

  logic signed [12:0] input_re [TERMS];
  logic signed [12:0] input_im [TERMS];
  logic signed [12:0] error_re [TERMS];
  logic signed [12:0] error_im [TERMS];
  logic signed [12:0] direct_im [2];
  logic signed [12:0] conjugate_im [2];
  logic signed [12:0] mirror_im [2];
  logic [15:0] power;
  logic [6:0]  pair;

  logic [3:0]  power_msb;
  logic [5:0]  shift;

  logic        feeding;
  logic [1:0]  feed_row;
  logic [1:0]  row_delay [1:3];

  logic        product_valid [TERMS];
  logic signed [PRODUCT_WIDTH-1:0] product_re [TERMS];
  logic signed [PRODUCT_WIDTH-1:0] product_im [TERMS];

  logic        scale_valid;
  logic [1:0]  scale_row;
  logic signed [SHIFTED_WIDTH-1:0] scaled_re [TERMS];
  logic signed [SHIFTED_WIDTH-1:0] scaled_im [TERMS];

  logic [127:0] row_data;

  // Order error bins of the pair
  assign err_lower = load_odd ? err_b_data[47:0] : err_a_data[47:0];

  assign err_upper = load_odd ? err_a_data[47:0] : err_b_data[47:0];

  // Form v and e from the stored bins
  always_comb begin
    input_re_next[0] = 13'(signed'(lower_data[47:36]));
    input_im_next[0] = 13'(signed'(lower_data[35:24]));
    input_re_next[1] = 13'(signed'(lower_data[23:12]));
    input_im_next[1] = 13'(signed'(lower_data[11:0]));
    input_re_next[2] = 13'(signed'(upper_data[47:36]));
    input_im_next[2] = 13'(signed'(upper_data[35:24]));
    input_re_next[3] = 13'(signed'(upper_data[23:12]));
    input_im_next[3] = 13'(signed'(upper_data[11:0]));
  end

  always_comb begin
    error_re_next[0] = 13'(signed'(err_lower[47:36]));
    error_im_next[0] = 13'(signed'(err_lower[35:24]));
    error_re_next[1] = 13'(signed'(err_lower[23:12]));
    error_im_next[1] = 13'(signed'(err_lower[11:0]));
    error_re_next[2] = 13'(signed'(err_upper[47:36]));
    error_im_next[2] = 13'(signed'(err_upper[35:24]));
    error_re_next[3] = 13'(signed'(err_upper[23:12]));
    error_im_next[3] = 13'(signed'(err_upper[11:0]));
  end

  // Hold pair operands
  // Conjugates are taken one cycle after the macro read to keep its output delay off the negation.
  wleq_clock_gate u_gate_load (
    .clk       (clk),
    .enable    (load_valid),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  // Load the operands
  // Each element is assigned on its own, so that the RTL comparison finds every register under the
  // name that synthesis gives it.
  always_ff @(posedge load_clk) begin
    for (int i = 0; i < TERMS; i++) begin
      input_re[i] <= input_re_next[i];
    end
    mirror_im[0] <= input_im_next[2];
    mirror_im[1] <= input_im_next[3];
    direct_im[0] <= input_im_next[0];
    direct_im[1] <= input_im_next[1];
    power <= lower_data[63:48];
    pair <= load_pair;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare <= 1'b0;
    end
    else begin
      prepare <= load_valid;
    end
  end

  // Conjugate direct terms of v
  wleq_clock_gate u_gate_prepare (
    .clk       (clk),
    .enable    (prepare),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    conjugate_im[0] <= -direct_im[0];
    conjugate_im[1] <= -direct_im[1];
  end

  assign input_im[0] = conjugate_im[0];

  assign input_im[1] = conjugate_im[1];

  assign input_im[2] = mirror_im[0];

  assign input_im[3] = mirror_im[1];

  // Shift error terms row by row
  // Rows 2 and 3 pass the step from position 2 to 1 exactly once, which conjugates them.
  wleq_clock_gate u_gate_error (
    .clk       (clk),
    .enable    (load_valid || feeding),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (load_valid) begin
      for (int i = 0; i < TERMS; i++) begin
        error_re[i] <= error_re_next[i];
        error_im[i] <= error_im_next[i];
      end
    end
    else begin
      error_re[0] <= error_re[1];
      error_im[0] <= error_im[1];
      error_re[1] <= error_re[2];
      error_im[1] <= -error_im[2];
      error_re[2] <= error_re[3];
      error_im[2] <= error_im[3];
    end
  end

  // Sequence four rows
  always_ff @(posedge clk) begin
    if (reset) begin
      feeding <= 1'b0;
      feed_row <= 2'd0;
    end
    else if (prepare) begin
      feeding <= 1'b1;
      feed_row <= 2'd0;
    end
    else if (feeding) begin
      feeding <= feed_row != 2'd3;
      feed_row <= feed_row + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    row_delay[1] <= feed_row;
    row_delay[2] <= row_delay[1];
    row_delay[3] <= row_delay[2];
  end

  // Find power exponent
  always_comb begin
    power_msb = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (power[i]) begin
        power_msb = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift <= {1'b0, cfg_mu_shift} + {2'b00, power_msb};
  end

  // Multiply e_r by conj(v_b)
  for (genvar b = 0; b < TERMS; b++) begin : gen_product
    wleq_cmul #(
      .A_WIDTH (13),
      .B_WIDTH (13)
    ) u_cmul (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (feeding),
      .a_re      (error_re[0]),
      .a_im      (error_im[0]),
      .b_re      (input_re[b]),
      .b_im      (input_im[b]),
      .out_valid (product_valid[b]),
      .p_re      (product_re[b]),
      .p_im      (product_im[b])
    );
  end

  // Scale by step and power
  wleq_clock_gate u_gate_scale (
    .clk       (clk),
    .enable    (product_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int b = 0; b < TERMS; b++) begin
      scaled_re[b] <= $signed({product_re[b], 4'd0}) >>> shift;
      scaled_im[b] <= $signed({product_im[b], 4'd0}) >>> shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid <= 1'b0;
    end
    else begin
      scale_valid <= product_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    scale_row <= row_delay[3];
  end

  // Saturate to taps
  function automatic logic [15:0] saturate(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    else if (value < -32768) begin
      return 16'h8000;
    end
    else begin
      return value[15:0];
    end
  endfunction

  always_comb begin
    for (int b = 0; b < TERMS; b++) begin
      row_data[127-32*b -: 16] = saturate(scaled_re[b]);
      row_data[111-32*b -: 16] = saturate(scaled_im[b]);
    end
  end

  // Register beat
  always_ff @(posedge clk) begin
    if (scale_valid && !reset) begin
      grad_valid <= 1'b1;
      grad_lane <= pair[1:0];
      grad_slot <= pair[6:2];
      grad_row <= scale_row;
      grad_data <= row_data;
    end
    else begin
      grad_valid <= 1'b0;
      grad_lane <= 2'd0;
      grad_slot <= 5'd0;
      grad_row <= 2'd0;
      grad_data <= '0;
    end
  end

  assign beat_last = grad_valid && grad_row == 2'd3;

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

  // Check row order
  rows_in_order: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !$past(grad_valid && grad_row != 2'd3) || (grad_valid && grad_row == $past(grad_row) + 2'd1 && grad_lane == $past(grad_lane) && grad_slot == $past(grad_slot))
  ) else $error("gradient beat out of order");

  // Check gradients apart
  rows_start_clean: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(grad_valid && grad_row == 2'd0) || (!$past(grad_valid))
  ) else $error("gradient beats run into each other");

  // Check load when idle
  load_when_idle: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(load_valid) || (!prepare && !feeding && !product_valid[0] && !scale_valid && !grad_valid)
  ) else $error("gradient load while another is in flight");

endmodule
