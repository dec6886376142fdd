// Pair power tracking

module wleq_power (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  cfg_power_shift,
  input  logic [15:0] cfg_nominal_power,

  input  logic        pair_valid,
  input  logic [6:0]  pair_index,
  input  logic [47:0] pair_lower,
  input  logic [47:0] pair_upper,

  output logic        power_ready,
  output logic        power_valid,
  output logic [6:0]  power_index,
  output logic [15:0] power_value
);

  localparam int COMPONENTS = 8;

  logic [7:0]  sweep_count;
  logic        sweep_active;

  logic [95:0] components;
  logic signed [5:0] high_half [COMPONENTS];
  logic [5:0]  low_half [COMPONENTS];

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic        valid_6;
  logic [6:0]  index_1;
  logic [6:0]  index_2;
  logic [6:0]  index_3;
  logic [6:0]  index_4;
  logic [6:0]  index_5;
  logic [6:0]  index_6;

  logic        clk_1;
  logic        clk_2;
  logic        clk_3;
  logic        clk_4;
  logic        clk_5;

  logic [10:0] high_square [COMPONENTS];
  logic [11:0] low_square [COMPONENTS];
  logic [22:0] square [COMPONENTS];
  logic [9:0]  high_square_1 [COMPONENTS];
  logic signed [12:0] cross_1 [COMPONENTS];
  logic [10:0] low_square_1 [COMPONENTS];
  logic [21:0] square_2 [COMPONENTS];
  logic [23:0] pair_sum_3 [COMPONENTS/2];
  logic [25:0] instant_4;

  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [15:0] old_power;
  logic [15:0] scaled_power;
  logic signed [16:0] difference_5;
  logic [15:0] old_power_5;
  logic signed [16:0] step;
  logic [15:0] new_power;

  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // Count sweep addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_count <= 8'd0;
    end
    else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  assign sweep_active = !sweep_count[7];

  assign power_ready = sweep_count[7];

  // Track stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end
    else begin
      valid_1 <= pair_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  // Carry pair index
  always_ff @(posedge clk) begin
    index_1 <= pair_index;
    index_2 <= index_1;
    index_3 <= index_2;
    index_4 <= index_3;
    index_5 <= index_4;
    index_6 <= index_5;
  end

  // Gate datapath stages
  wleq_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (pair_valid),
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

  wleq_clock_gate u_gate_4 (
    .clk       (clk),
    .enable    (valid_3),
    .scan_en   (scan_en),
    .gated_clk (clk_4)
  );

  wleq_clock_gate u_gate_5 (
    .clk       (clk),
    .enable    (valid_4),
    .scan_en   (scan_en),
    .gated_clk (clk_5)
  );

  // Split components into halves
  assign components = {pair_lower, pair_upper};

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      high_half[i] = components[12*i+6 +: 6];
      low_half[i] = components[12*i +: 6];
    end
  end

  // Square halves
  // A square takes two stages: a = 64 h + l gives a^2 = 4096 h^2 + 128 h l + l^2.
  // Bit 1 of a square is always zero, so it is not stored.
  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      high_square[i] = 11'(high_half[i] * high_half[i]);
      low_square[i] = low_half[i] * low_half[i];
    end
  end

  always_ff @(posedge clk_1) begin
    for (int i = 0; i < COMPONENTS; i++) begin
      high_square_1[i] <= {high_square[i][10:2], high_square[i][0]};
      cross_1[i] <= high_half[i] * $signed({1'b0, low_half[i]});
      low_square_1[i] <= {low_square[i][11:2], low_square[i][0]};
    end
  end

  // Join half squares
  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      square[i] = 23'(({12'd0, high_square_1[i][9:1], 1'b0, high_square_1[i][0]} << 12) + 23'($signed(cross_1[i]) <<< 7) + {11'd0, low_square_1[i][10:1], 1'b0, low_square_1[i][0]});
    end
  end

  always_ff @(posedge clk_2) begin
    for (int i = 0; i < COMPONENTS; i++) begin
      square_2[i] <= {square[i][22:2], square[i][0]};
    end
  end

  // Add square pairs
  always_ff @(posedge clk_3) begin
    for (int i = 0; i < COMPONENTS / 2; i++) begin
      pair_sum_3[i] <= {1'b0, square_2[2*i][21:1], 1'b0, square_2[2*i][0]} + {1'b0, square_2[2*i+1][21:1], 1'b0, square_2[2*i+1][0]};
    end
  end

  // Add pair sums
  always_ff @(posedge clk_4) begin
    instant_4 <= {2'b00, pair_sum_3[0]} + {2'b00, pair_sum_3[1]} + {2'b00, pair_sum_3[2]} + {2'b00, pair_sum_3[3]};
  end

  // Read old power
  assign read_enable = valid_3;

  assign read_address = index_3;

  wleq_ram_128x64 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  assign old_power = read_data[15:0];

  // Subtract old power
  // The sum of eight squares stays below 2^26, so inst >> 10 never exceeds 65535.
  assign scaled_power = instant_4[25:10];

  always_ff @(posedge clk_5) begin
    difference_5 <= $signed({1'b0, scaled_power}) - $signed({1'b0, old_power});
    old_power_5 <= old_power;
  end

  // Smooth and register new power
  assign step = difference_5 >>> cfg_power_shift;

  assign new_power = 16'($signed({1'b0, old_power_5}) + step);

  always_ff @(posedge clk) begin
    if (valid_5) begin
      power_value <= new_power;
    end
  end

  assign power_valid = valid_6;

  assign power_index = index_6;

  // Select sweep or update write
  always_comb begin
    if (sweep_active) begin
      write_enable = !reset;
      write_address = sweep_count[6:0];
      write_data = {48'd0, cfg_nominal_power};
    end
    else begin
      write_enable = valid_6;
      write_address = index_6;
      write_data = {48'd0, power_value};
    end
  end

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

  // Check read against write
  read_write_apart: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(read_enable && write_enable) || (read_address != write_address)
  ) else $error("power entry %0d read in the cycle it is written", read_address);

  // Check read after pending update
  read_after_update: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !(read_enable) || (!(valid_4 && index_4 == read_address) && !(valid_5 && index_5 == read_address) && !(valid_6 && index_6 == read_address))
  ) else $error("power entry %0d read before its pending update", read_address);

  // Check sweep start
  sweep_start: assert property (
    @(posedge clk) disable iff (!checks_armed)
    $past(reset) !== 1'b1 || sweep_count == 8'd0
  ) else $error("power sweep did not restart");

  // Check sweep progress
  // Starting at zero and stepping once a cycle, it ends exactly 128 cycles after reset.
  sweep_progress: assert property (
    @(posedge clk) disable iff (!checks_armed)
    $past(!reset && sweep_active) !== 1'b1 || reset || sweep_count == $past(sweep_count) + 8'd1
  ) else $error("power sweep stalled at entry %0d", sweep_count);

endmodule
