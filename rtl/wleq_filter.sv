// Row-serial 4x4 complex filter

module wleq_filter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load,
  input  logic [6:0]   pair_index,
  input  logic         pair_block_start,
  input  logic [3:0]   pair_block_tag,
  input  logic [47:0]  pair_lower,
  input  logic [47:0]  pair_upper,
  input  logic [63:0]  read_data [4],
  output logic         result_valid,
  output logic [6:0]   result_pair,
  output logic         result_block_start,
  output logic [3:0]   result_block_tag,
  output logic [47:0]  result_lower,
  output logic [47:0]  result_upper
);

  localparam int PRODUCT_WIDTH = 30;
  localparam int SUM_WIDTH = 32;

  logic [13:6]  row_stage;
  logic         issue_valid;
  logic         input_clk;
  logic         hold_clk;
  logic         sum_clk;
  logic         meta_clk;
  logic signed [12:0] input_re [4];
  logic signed [12:0] input_im [4];
  logic [11:0]  pair_meta;
  logic [11:0]  result_meta;
  logic [31:0]  next_row [4];
  logic [31:0]  last_row [4];
  logic [31:0]  tap_issue [4];
  logic [3:0]   product_valid;
  logic signed [PRODUCT_WIDTH-1:0] product_re [4];
  logic signed [PRODUCT_WIDTH-1:0] product_im [4];
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] row_re;
  logic signed [SUM_WIDTH-1:0] row_im;
  logic signed [SUM_WIDTH:0] conjugated_im;
  logic [11:0]  out_re;
  logic [11:0]  out_im;
  logic [23:0]  row_out [3];

  // Sequence rows
  always_ff @(posedge clk) begin
    if (reset) begin
      row_stage <= '0;
    end
    else begin
      row_stage <= {row_stage[12:6], load};
    end
  end

  assign issue_valid = |row_stage[9:6];

  // Capture the augmented input
  wleq_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_re[0] <= 13'($signed(pair_lower[47:36]));
    input_im[0] <= 13'($signed(pair_lower[35:24]));
    input_re[1] <= 13'($signed(pair_lower[23:12]));
    input_im[1] <= 13'($signed(pair_lower[11:0]));
    input_re[2] <= 13'($signed(pair_upper[47:36]));
    input_im[2] <= -13'($signed(pair_upper[35:24]));
    input_re[3] <= 13'($signed(pair_upper[23:12]));
    input_im[3] <= -13'($signed(pair_upper[11:0]));
    pair_meta <= {pair_index, pair_block_start, pair_block_tag};
  end

  // Hold rows 1 to 3 for issue
  wleq_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (row_stage[6] || row_stage[7] || row_stage[8]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (row_stage[6]) begin
        next_row[b] <= read_data[b][31:0];
      end
      else if (row_stage[7]) begin
        next_row[b] <= read_data[b][63:32];
      end
      else begin
        next_row[b] <= last_row[b];
      end
      if (row_stage[7]) begin
        last_row[b] <= read_data[b][31:0];
      end
    end
  end

  // Issue row 0 straight from the bank outputs
  // Registering it first would push row 3 past the result register.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (row_stage[6]) begin
        tap_issue[b] = read_data[b][63:32];
      end
      else begin
        tap_issue[b] = next_row[b];
      end
    end
  end

  // Multiply taps by inputs
  for (genvar b = 0; b < 4; b++) begin : gen_column
    wleq_cmul #(
      .A_WIDTH (16),
      .B_WIDTH (13)
    ) u_cmul (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (issue_valid),
      .a_re      (tap_issue[b][31:16]),
      .a_im      (tap_issue[b][15:0]),
      .b_re      (input_re[b]),
      .b_im      (input_im[b]),
      .out_valid (product_valid[b]),
      .p_re      (product_re[b]),
      .p_im      (product_im[b])
    );
  end

  // Sum the columns
  always_comb begin
    sum_re = SUM_WIDTH'(product_re[0]) + SUM_WIDTH'(product_re[1]) + SUM_WIDTH'(product_re[2]) + SUM_WIDTH'(product_re[3]);
    sum_im = SUM_WIDTH'(product_im[0]) + SUM_WIDTH'(product_im[1]) + SUM_WIDTH'(product_im[2]) + SUM_WIDTH'(product_im[3]);
  end

  wleq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    row_re <= sum_re;
    row_im <= sum_im;
  end

  // Conjugate mirror rows before rounding
  always_comb begin
    conjugated_im = row_im;
    if (row_stage[12] || row_stage[13]) begin
      conjugated_im = -conjugated_im;
    end
  end

  // Round and saturate
  always_comb begin
    logic signed [SUM_WIDTH:0] rounded_re;
    logic signed [SUM_WIDTH:0] rounded_im;
    rounded_re = (SUM_WIDTH+1)'(row_re) + 33'sd8192;
    rounded_re = rounded_re >>> 14;
    rounded_im = conjugated_im + 33'sd8192;
    rounded_im = rounded_im >>> 14;
    if (rounded_re > 33'sd2047) begin
      out_re = 12'h7ff;
    end
    else if (rounded_re < -33'sd2048) begin
      out_re = 12'h800;
    end
    else begin
      out_re = rounded_re[11:0];
    end
    if (rounded_im > 33'sd2047) begin
      out_im = 12'h7ff;
    end
    else if (rounded_im < -33'sd2048) begin
      out_im = 12'h800;
    end
    else begin
      out_im = rounded_im[11:0];
    end
  end

  // Collect rows 0 to 2
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (row_stage[10+r]) begin
        row_out[r] <= {out_re, out_im};
      end
    end
  end

  // Carry pair fields past the next load
  wleq_clock_gate u_meta_gate (
    .clk       (clk),
    .enable    (row_stage[9]),
    .scan_en   (scan_en),
    .gated_clk (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    result_meta <= pair_meta;
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (reset || !row_stage[13]) begin
      result_valid <= 1'b0;
      result_pair <= '0;
      result_block_start <= 1'b0;
      result_block_tag <= '0;
      result_lower <= '0;
      result_upper <= '0;
    end
    else begin
      result_valid <= 1'b1;
      result_pair <= result_meta[11:5];
      result_block_start <= result_meta[4];
      result_block_tag <= result_meta[3:0];
      result_lower <= {row_out[0], row_out[1]};
      result_upper <= {row_out[2], out_re, out_im};
    end
  end

endmodule
