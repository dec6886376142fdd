// Pair dispatcher

module wleq_dispatch
  import wleq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  completion,
  input  logic                  completion_odd,
  input  logic                  block_half,
  input  logic [TAG_WIDTH-1:0]  block_tag,
  input  logic                  block_first,
  input  logic                  block_close,

  input  logic                  init_done,

  input  logic                  upd_req_valid,
  input  logic [PAIR_WIDTH-1:0] upd_req_pair,
  output logic                  upd_grant,

  output logic [LANES-1:0]                  grant_valid,
  output logic [LANES-1:0]                  grant_kind,
  output logic [LANES-1:0][SLOT_WIDTH-1:0]  grant_slot,

  output logic                  read_enable,
  output logic [6:0]            read_address_a,
  output logic [6:0]            read_address_b,

  output logic                  pair_valid,
  output logic [PAIR_WIDTH-1:0] pair_index,
  output logic                  pair_block_start,
  output logic [TAG_WIDTH-1:0]  pair_block_tag
);

  localparam int DEPTH = 4;

  // Block sequence
  logic       completion_cycle;
  logic [2:0] block_seq_q;
  logic       has_completion_q;

  // Per-lane block queues. Within a block the pairs of one lane complete in
  // a fixed order, so an entry holds only a count and the head pair index
  // follows from the head position.
  logic [2:0]           entry_seq_q    [LANES][DEPTH];
  logic [TAG_WIDTH-1:0] entry_tag_q    [LANES][DEPTH];
  logic                 entry_half_q   [LANES][DEPTH];
  logic [5:0]           entry_count_q  [LANES][DEPTH];
  logic                 entry_closed_q [LANES][DEPTH];
  logic [2:0]           write_pointer_q [LANES];
  logic [2:0]           read_pointer_q  [LANES];
  logic [LANES-1:0]     current_q;
  logic [5:0]           head_index_q    [LANES];
  logic [6:0]           pending_count_q [LANES];
  logic [LANES-1:0]     pending_q;

  // Head view
  logic [LANES-1:0]     completing;
  logic [LANES-1:0]     queue_empty;
  logic [1:0]           head_entry [LANES];
  logic [1:0]           newest_entry [LANES];
  logic [2:0]           head_seq [LANES];
  logic [TAG_WIDTH-1:0] head_tag [LANES];
  logic                 head_half [LANES];
  logic                 head_closed [LANES];
  logic [5:0]           head_count [LANES];
  logic [6:0]           head_order [LANES];
  logic [6:0]           head_pair [LANES];
  logic [6:0]           lower_address [LANES];
  logic [6:0]           upper_address [LANES];
  logic [6:0]           lane_address_a [LANES];
  logic [6:0]           lane_address_b [LANES];

  // Arbitration
  logic [1:0]           busy_count_q [LANES];
  logic [LANES-1:0]     lane_busy;
  logic [LANES-1:0]     grant_lane;
  logic [LANES-1:0]     pair_free;
  logic [LANES-1:0]     mask_n;
  logic [LANES-1:0]     eligible;
  logic [LANES-1:0]     older [LANES];
  logic [LANES-1:0]     winner;
  logic                 grant_pair;
  logic [SLOT_WIDTH-1:0] grant_next_slot;
  logic                 grant_update;
  logic [LANES-1:0]     pop;
  (* keep = "true" *) logic [LANES-1:0] pair_mask_q;

  // Pending update
  logic                  update_pending_q;
  logic [PAIR_WIDTH-1:0] update_pair_q;
  logic [1:0]            update_lane;

  // Grant register
  logic                  grant_pair_q;
  logic [PAIR_WIDTH-1:0] grant_pair_index_q;
  logic [TAG_WIDTH-1:0]  grant_tag_q;
  logic [2:0]            grant_seq_q;
  logic [6:0]            grant_address_a_q;
  logic [6:0]            grant_address_b_q;
  logic                  upd_grant_q;
  logic                  started_q;
  logic [2:0]            started_seq_q;
  logic [2:0]            seq_distance;
  logic                  new_block;

  // Number blocks that complete pairs
  assign completion_cycle = completion;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_seq_q <= '0;
      has_completion_q <= 1'b0;
    end
    else if (block_first) begin
      block_seq_q <= block_seq_q + {2'd0, has_completion_q};
      has_completion_q <= 1'b0;
    end
    else if (completion_cycle) begin
      has_completion_q <= 1'b1;
    end
  end

  // Describe each lane's head pair
  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign completing[lane] = completion_cycle & (completion_odd == (lane < 2));
    assign queue_empty[lane] = read_pointer_q[lane] == write_pointer_q[lane];
    assign head_entry[lane] = read_pointer_q[lane][1:0];
    assign newest_entry[lane] = write_pointer_q[lane][1:0] - 2'd1;
    assign head_seq[lane] = queue_empty[lane] ? block_seq_q : entry_seq_q[lane][head_entry[lane]];
    assign head_tag[lane] = queue_empty[lane] ? block_tag : entry_tag_q[lane][head_entry[lane]];
    assign head_half[lane] = queue_empty[lane] ? block_half : entry_half_q[lane][head_entry[lane]];
    assign head_closed[lane] = ~queue_empty[lane] & entry_closed_q[lane][head_entry[lane]];
    assign head_count[lane] = entry_count_q[lane][head_entry[lane]];
    assign head_order[lane] = {head_index_q[lane][4:0], lane[1] == 1'b0, lane[0] == 1'b1};
    assign head_pair[lane] = {~head_index_q[lane][4:0], 2'(lane)};
    assign lower_address[lane] = {head_half[lane], ~head_index_q[lane][4:0], lane[1] == 1'b1};
    assign upper_address[lane] = {~head_half[lane], head_index_q[lane][4:0], lane[1] == 1'b0};
    assign lane_address_a[lane] = lane[0] ? upper_address[lane] : lower_address[lane];
    assign lane_address_b[lane] = lane[0] ? lower_address[lane] : upper_address[lane];
  end

  // Compare head ages. Sequence numbers wrap at 8, and the blocks that hold
  // pending pairs span fewer than 4 numbers, so the sign of the difference
  // orders them.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_age
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (lane == other) begin : g_self
        assign older[lane][other] = 1'b1;
      end
      else begin : g_pair
        logic [2:0] distance;
        assign distance = head_seq[lane] - head_seq[other];
        assign older[lane][other] = (distance != 3'd0) ? distance[2] : head_order[lane] < head_order[other];
      end
    end
  end

  // Hold the pair mask. Its next state is zero in this revision. The
  // register and its gate cells stay so that a mask rule changes only this
  // input, off the grant path.
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_mask_q <= '0;
    end
    else begin
      pair_mask_q <= '0;
    end
  end

  // Copy the lane busy counters
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        busy_count_q[lane] <= '0;
      end
      else if (grant_lane[lane]) begin
        busy_count_q[lane] <= 2'(BUSY_CYCLES - 1);
      end
      else if (busy_count_q[lane] != 2'd0) begin
        busy_count_q[lane] <= busy_count_q[lane] - 2'd1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_busy
    assign lane_busy[lane] = (busy_count_q[lane] != 2'd0) | ~init_done;
  end

  // Gate eligibility with the mask
  assign pair_free = (pending_q | completing) & ~lane_busy;

  INVx1_ASAP7_75t_R u_mask_inv0 (.A (pair_mask_q[0]), .Y (mask_n[0]));
  INVx1_ASAP7_75t_R u_mask_inv1 (.A (pair_mask_q[1]), .Y (mask_n[1]));
  INVx1_ASAP7_75t_R u_mask_inv2 (.A (pair_mask_q[2]), .Y (mask_n[2]));
  INVx1_ASAP7_75t_R u_mask_inv3 (.A (pair_mask_q[3]), .Y (mask_n[3]));

  AND2x2_ASAP7_75t_R u_mask_gate0 (.A (pair_free[0]), .B (mask_n[0]), .Y (eligible[0]));
  AND2x2_ASAP7_75t_R u_mask_gate1 (.A (pair_free[1]), .B (mask_n[1]), .Y (eligible[1]));
  AND2x2_ASAP7_75t_R u_mask_gate2 (.A (pair_free[2]), .B (mask_n[2]), .Y (eligible[2]));
  AND2x2_ASAP7_75t_R u_mask_gate3 (.A (pair_free[3]), .B (mask_n[3]), .Y (eligible[3]));

  // Pick the oldest eligible pair
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    assign winner[lane] = eligible[lane] & &(older[lane] | ~eligible);
  end

  assign grant_pair = |eligible;
  assign update_lane = update_pair_q[1:0];
  assign grant_update = ~grant_pair & update_pending_q & ~lane_busy[update_lane];
  assign pop = grant_pair ? winner : '0;

  // Select the granted lane and slot
  always_comb begin
    grant_lane = '0;
    grant_next_slot = update_pair_q[6:2];
    for (int lane = 0; lane < LANES; lane++) begin
      if (winner[lane]) begin
        grant_lane[lane] = 1'b1;
        grant_next_slot = ~head_index_q[lane][4:0];
      end
    end
    if (grant_update) begin
      grant_lane[update_lane] = 1'b1;
    end
  end

  // Register one grant bus per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    logic                  valid_q;
    logic                  kind_q;
    logic [SLOT_WIDTH-1:0] slot_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end
      else begin
        valid_q <= grant_lane[lane];
      end
    end

    always_ff @(posedge clk) begin
      kind_q <= grant_update ? GRANT_UPDATE : GRANT_FILTER;
      slot_q <= grant_next_slot;
    end

    assign grant_valid[lane] = valid_q;
    assign grant_kind[lane] = kind_q;
    assign grant_slot[lane] = slot_q;
  end

  // Hold the update request until granted
  always_ff @(posedge clk) begin
    if (reset) begin
      update_pending_q <= 1'b0;
    end
    else begin
      update_pending_q <= upd_req_valid | (update_pending_q & ~grant_update);
    end
  end

  always_ff @(posedge clk) begin
    if (upd_req_valid) begin
      update_pair_q <= upd_req_pair;
    end
  end

  // Update the lane queues
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_pointer_q[lane] <= '0;
        read_pointer_q[lane] <= '0;
        head_index_q[lane] <= '0;
        pending_count_q[lane] <= '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          entry_closed_q[lane][entry] <= 1'b0;
          entry_count_q[lane][entry] <= '0;
        end
      end
      current_q <= '0;
      pending_q <= '0;
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin

        // Count completed pairs of the current block
        if (completing[lane] && current_q[lane]) begin
          entry_count_q[lane][newest_entry[lane]] <= entry_count_q[lane][newest_entry[lane]] + 6'd1;
        end
        else if (completing[lane]) begin
          entry_seq_q[lane][write_pointer_q[lane][1:0]] <= block_seq_q;
          entry_tag_q[lane][write_pointer_q[lane][1:0]] <= block_tag;
          entry_half_q[lane][write_pointer_q[lane][1:0]] <= block_half;
          entry_count_q[lane][write_pointer_q[lane][1:0]] <= 6'd1;
          entry_closed_q[lane][write_pointer_q[lane][1:0]] <= 1'b0;
          write_pointer_q[lane] <= write_pointer_q[lane] + 3'd1;
        end

        // Close the current block
        if (block_close && current_q[lane]) begin
          entry_closed_q[lane][newest_entry[lane]] <= 1'b1;
        end

        if (block_first) begin
          current_q[lane] <= 1'b0;
        end
        else if (completing[lane]) begin
          current_q[lane] <= 1'b1;
        end

        // Move the head past dispatched pairs
        if (pop[lane] && head_closed[lane] && head_index_q[lane] + 6'd1 >= head_count[lane]) begin
          read_pointer_q[lane] <= read_pointer_q[lane] + 3'd1;
          head_index_q[lane] <= '0;
        end
        else if (pop[lane]) begin
          head_index_q[lane] <= head_index_q[lane] + 6'd1;
        end
        else if (head_closed[lane] && head_index_q[lane] >= head_count[lane]) begin
          read_pointer_q[lane] <= read_pointer_q[lane] + 3'd1;
          head_index_q[lane] <= '0;
        end

        // Count undispatched pairs
        pending_count_q[lane] <= pending_count_q[lane] + {6'd0, completing[lane]} - {6'd0, pop[lane]};
        pending_q[lane] <= (pending_count_q[lane] + {6'd0, completing[lane]} - {6'd0, pop[lane]}) != 7'd0;
      end
    end
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pair_q <= 1'b0;
      upd_grant_q <= 1'b0;
    end
    else begin
      grant_pair_q <= grant_pair;
      upd_grant_q <= grant_update;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (winner[lane]) begin
        grant_pair_index_q <= head_pair[lane];
        grant_tag_q <= head_tag[lane];
        grant_seq_q <= head_seq[lane];
        grant_address_a_q <= lane_address_a[lane];
        grant_address_b_q <= lane_address_b[lane];
      end
    end
  end

  assign upd_grant = upd_grant_q;
  assign read_enable = grant_pair_q;
  assign read_address_a = grant_address_a_q;
  assign read_address_b = grant_address_b_q;

  // Mark the first dispatched pair of each block
  assign seq_distance = grant_seq_q - started_seq_q;
  assign new_block = ~started_q | (seq_distance != 3'd0 & ~seq_distance[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
      started_seq_q <= '0;
    end
    else if (grant_pair_q && new_block) begin
      started_q <= 1'b1;
      started_seq_q <= grant_seq_q;
    end
  end

  assign pair_valid = grant_pair_q;
  assign pair_index = grant_pair_index_q;
  assign pair_block_start = grant_pair_q & new_block;
  assign pair_block_tag = grant_tag_q;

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

  // Check queue limits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    queue_overflow: assert property (
      @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
      !(completing[lane] && !current_q[lane] && write_pointer_q[lane] - read_pointer_q[lane] == 3'd4)
    ) else $error("block queue of lane %0d overflows", lane);
  end

endmodule
