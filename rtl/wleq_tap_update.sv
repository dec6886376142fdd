// Gradient staging and tap update

module wleq_tap_update (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   lane_id,
  input  logic         grad_valid,
  input  logic [1:0]   grad_lane,
  input  logic [4:0]   grad_slot,
  input  logic [1:0]   grad_row,
  input  logic [127:0] grad_data,
  input  logic         grant_update,
  input  logic [4:0]   grant_slot,
  input  logic         update_word0,
  input  logic         update_word1,
  input  logic [5:0]   update_address,
  input  logic         init_write_valid,
  input  logic [5:0]   init_write_address,
  input  logic [63:0]  read_data [4],
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [63:0]  write_data [4]
);

  localparam logic signed [15:0] TAP_ONE = 16'sd16384;

  logic         beat_valid;
  logic [3:0]   row_load;
  logic [3:0]   row_clk;
  logic [127:0] staged_row [4];
  logic [4:0]   staged_slot;
  logic [3:0]   row_present;
  logic         staging_locked;
  logic [63:0]  staged_word [4];
  logic [63:0]  sum_word [4];
  logic [63:0]  init_word [4];
  logic         write_next;
  logic         data_clk;

  // Accept beats for this lane
  assign beat_valid = grad_valid && grad_lane == lane_id;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_load[r] = beat_valid && grad_row == r[1:0];
    end
  end

  // Stage gradient rows
  for (genvar r = 0; r < 4; r++) begin : gen_row
    wleq_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load[r]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[r])
    );

    logic [127:0] row_q;

    always_ff @(posedge row_clk[r]) begin
      row_q <= grad_data;
    end

    assign staged_row[r] = row_q;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      staged_slot <= grad_slot;
    end
  end

  // Track rows and the update window
  always_ff @(posedge clk) begin
    if (reset) begin
      row_present <= '0;
    end
    else if (grant_update) begin
      row_present <= '0;
    end
    else begin
      row_present <= row_present | row_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_locked <= 1'b0;
    end
    else if (grant_update) begin
      staging_locked <= 1'b1;
    end
    else if (update_word1) begin
      staging_locked <= 1'b0;
    end
  end

  // Select the staged word of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (update_word1) begin
        staged_word[b] = {staged_row[2][127-32*b -: 32], staged_row[3][127-32*b -: 32]};
      end
      else begin
        staged_word[b] = {staged_row[0][127-32*b -: 32], staged_row[1][127-32*b -: 32]};
      end
    end
  end

  // Add with saturation per component
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        logic signed [16:0] total;
        total = $signed(read_data[b][16*c +: 16]) + $signed(staged_word[b][16*c +: 16]);
        if (total > 17'sd32767) begin
          sum_word[b][16*c +: 16] = 16'h7fff;
        end
        else if (total < -17'sd32768) begin
          sum_word[b][16*c +: 16] = 16'h8000;
        end
        else begin
          sum_word[b][16*c +: 16] = total[15:0];
        end
      end
    end
  end

  // Build identity words
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      init_word[b] = '0;
      if (b == 2 * init_write_address[0]) begin
        init_word[b][63:48] = TAP_ONE;
      end
      if (b == 2 * init_write_address[0] + 1) begin
        init_word[b][31:16] = TAP_ONE;
      end
    end
  end

  // Register the write port
  assign write_next = update_word0 || update_word1 || init_write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end
    else begin
      write_enable <= write_next;
    end
  end

  wleq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_next),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (init_write_valid) begin
      write_address <= init_write_address;
      write_data <= init_word;
    end
    else begin
      write_address <= update_address;
      write_data <= sum_word;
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

  // Check staging
  // Beats may not arrive between the grant and the last staged read, because a new row would
  // replace one that is still being added.
  grant_rows_complete: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !grant_update || row_present == 4'b1111
  ) else $error("update grant with staged rows %b", $sampled(row_present));

  grant_slot_staged: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !grant_update || staged_slot == grant_slot
  ) else $error("update grant for slot %0d, staged slot %0d", $sampled(grant_slot), $sampled(staged_slot));

  beats_single_slot: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !beat_valid || row_present == 4'b0000 || (grad_slot == staged_slot && !row_present[grad_row])
  ) else $error("gradient beat for slot %0d row %0d interleaves staged slot %0d", $sampled(grad_slot), $sampled(grad_row), $sampled(staged_slot));

  beats_outside_update: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !beat_valid || !(staging_locked || grant_update)
  ) else $error("gradient beat while the staged gradient is being applied");

  write_sources_exclusive: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    !init_write_valid || !(update_word0 || update_word1)
  ) else $error("tap update during initialization");

endmodule
