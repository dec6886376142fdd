// WLEQ cluster top level

module wleq_cluster
  import wleq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  output logic        axi_clk_out,

  input  logic        bin_a_valid,
  input  logic        bin_b_valid,
  input  logic [47:0] bin_a_data,
  input  logic [47:0] bin_b_data,
  input  logic        bin_block_start,

  input  logic        err_a_valid,
  input  logic        err_b_valid,
  input  logic [47:0] err_a_data,
  input  logic [47:0] err_b_data,
  input  logic        err_block_start,
  input  logic [3:0]  err_block_tag,

  output logic        eq_valid,
  output logic        eq_block_start,
  output logic [3:0]  eq_block_tag,
  output logic [6:0]  eq_pair,
  output logic [47:0] eq_lower,
  output logic [47:0] eq_upper,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic axi_clk;
  logic axi_clk_high;
  logic core_reset;
  logic axi_reset;
  logic [LANES:0] partition_reset_q;

  // Input and park
  logic                 accept;
  logic [6:0]           position;
  logic                 block_half;
  logic [TAG_WIDTH-1:0] block_tag;
  logic                 block_first;
  logic                 block_close;
  logic                 block_cut;
  logic [6:0]           cut_length;
  logic [BIN_WIDTH-1:0] input_data_a;
  logic [BIN_WIDTH-1:0] input_data_b;
  logic                 init_done;
  logic                 frame_error;
  logic                 block_accepted;
  logic                 park_overrun;
  logic [BIN_WIDTH-1:0] park_data_a;
  logic [BIN_WIDTH-1:0] park_data_b;

  // Dispatch
  logic [LANES-1:0]                 grant_valid;
  logic [LANES-1:0]                 grant_kind;
  logic [LANES-1:0][SLOT_WIDTH-1:0] grant_slot;
  logic                  read_enable;
  logic [6:0]            read_address_a;
  logic [6:0]            read_address_b;
  logic                  grant_pair_valid;
  logic [PAIR_WIDTH-1:0] grant_pair_index;
  logic                  grant_pair_block_start;
  logic [TAG_WIDTH-1:0]  grant_pair_block_tag;
  logic                  upd_req_valid;
  logic [PAIR_WIDTH-1:0] upd_req_pair;
  logic                  upd_grant;

  // Pair channels
  logic [LANES-1:0]                 lane_pair_valid;
  logic [LANES-1:0][PAIR_WIDTH-1:0] lane_pair_index;
  logic [LANES-1:0]                 lane_pair_block_start;
  logic [LANES-1:0][TAG_WIDTH-1:0]  lane_pair_block_tag;
  logic [LANES-1:0][BIN_WIDTH-1:0]  lane_pair_lower;
  logic [LANES-1:0][BIN_WIDTH-1:0]  lane_pair_upper;
  logic                             update_pair_valid;
  logic [PAIR_WIDTH-1:0]            update_pair_index;
  logic                             update_pair_block_start;
  logic [TAG_WIDTH-1:0]             update_pair_block_tag;
  logic [BIN_WIDTH-1:0]             update_pair_lower;
  logic [BIN_WIDTH-1:0]             update_pair_upper;

  // Gradient channels
  logic                  grad_valid;
  logic [1:0]            grad_lane;
  logic [SLOT_WIDTH-1:0] grad_slot;
  logic [ROW_WIDTH-1:0]  grad_row;
  logic [GRAD_WIDTH-1:0] grad_data;
  logic [LANES-1:0]                 lane_grad_load;
  logic [LANES-1:0]                 lane_grad_clk;
  logic [LANES-1:0]                 lane_grad_valid_q;
  logic [LANES-1:0][1:0]            lane_grad_lane;
  logic [LANES-1:0][SLOT_WIDTH-1:0] lane_grad_slot;
  logic [LANES-1:0][ROW_WIDTH-1:0]  lane_grad_row;
  logic [LANES-1:0][GRAD_WIDTH-1:0] lane_grad_data;

  // Results
  logic [LANES-1:0]                 result_valid;
  logic [LANES-1:0][PAIR_WIDTH-1:0] result_pair;
  logic [LANES-1:0]                 result_block_start;
  logic [LANES-1:0][TAG_WIDTH-1:0]  result_block_tag;
  logic [LANES-1:0][BIN_WIDTH-1:0]  result_lower;
  logic [LANES-1:0][BIN_WIDTH-1:0]  result_upper;

  // Configuration and status
  logic        cfg_adapt_enable;
  logic [4:0]  cfg_mu_shift;
  logic [3:0]  cfg_power_shift;
  logic [15:0] cfg_nominal_power;
  logic [15:0] cfg_update_spacing;
  logic        stat_err_dropped;
  logic        stat_capture_timeout;
  logic        stat_capture_done;

  // Generate clocks and resets
  wleq_clocks u_clocks (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .scan_mode    (scan_mode),
    .axi_clk      (axi_clk),
    .axi_clk_out  (axi_clk_out),
    .axi_clk_high (axi_clk_high)
  );

  wleq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  wleq_axi_reset_sync u_axi_reset_sync (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .axi_clk_high (axi_clk_high),
    .reset_n_in   (axi_rst_n),
    .reset        (axi_reset)
  );

  // Register the reset once per partition
  always_ff @(posedge clk) begin
    partition_reset_q <= {(LANES + 1){core_reset}};
  end

  // Frame the input bins
  wleq_bin_input u_bin_input (
    .clk             (clk),
    .reset           (core_reset),
    .bin_a_valid     (bin_a_valid),
    .bin_b_valid     (bin_b_valid),
    .bin_a_data      (bin_a_data),
    .bin_b_data      (bin_b_data),
    .bin_block_start (bin_block_start),
    .accept          (accept),
    .position        (position),
    .block_half      (block_half),
    .block_tag       (block_tag),
    .block_first     (block_first),
    .block_close     (block_close),
    .block_cut       (block_cut),
    .cut_length      (cut_length),
    .data_a          (input_data_a),
    .data_b          (input_data_b),
    .init_done       (init_done),
    .frame_error     (frame_error),
    .block_accepted  (block_accepted)
  );

  // Park the bins
  wleq_park u_park (
    .clk            (clk),
    .reset          (core_reset),
    .write_enable   (accept),
    .position       (position),
    .block_half     (block_half),
    .write_data_a   (input_data_a),
    .write_data_b   (input_data_b),
    .block_cut      (block_cut),
    .cut_length     (cut_length),
    .read_enable    (read_enable),
    .read_address_a (read_address_a),
    .read_address_b (read_address_b),
    .read_data_a    (park_data_a),
    .read_data_b    (park_data_b),
    .overrun        (park_overrun)
  );

  // Grant pairs and updates
  wleq_dispatch u_dispatch (
    .clk              (clk),
    .reset            (core_reset),
    .completion       (accept & position[6]),
    .completion_odd   (position[0]),
    .block_half       (block_half),
    .block_tag        (block_tag),
    .block_first      (block_first),
    .block_close      (block_close),
    .init_done        (init_done),
    .upd_req_valid    (upd_req_valid),
    .upd_req_pair     (upd_req_pair),
    .upd_grant        (upd_grant),
    .grant_valid      (grant_valid),
    .grant_kind       (grant_kind),
    .grant_slot       (grant_slot),
    .read_enable      (read_enable),
    .read_address_a   (read_address_a),
    .read_address_b   (read_address_b),
    .pair_valid       (grant_pair_valid),
    .pair_index       (grant_pair_index),
    .pair_block_start (grant_pair_block_start),
    .pair_block_tag   (grant_pair_block_tag)
  );

  // Send pairs to the partitions
  wleq_pair_bus u_pair_bus (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .grant_valid             (grant_pair_valid),
    .grant_index             (grant_pair_index),
    .grant_block_start       (grant_pair_block_start),
    .grant_block_tag         (grant_pair_block_tag),
    .park_data_a             (park_data_a),
    .park_data_b             (park_data_b),
    .lane_pair_valid         (lane_pair_valid),
    .lane_pair_index         (lane_pair_index),
    .lane_pair_block_start   (lane_pair_block_start),
    .lane_pair_block_tag     (lane_pair_block_tag),
    .lane_pair_lower         (lane_pair_lower),
    .lane_pair_upper         (lane_pair_upper),
    .update_pair_valid       (update_pair_valid),
    .update_pair_index       (update_pair_index),
    .update_pair_block_start (update_pair_block_start),
    .update_pair_block_tag   (update_pair_block_tag),
    .update_pair_lower       (update_pair_lower),
    .update_pair_upper       (update_pair_upper)
  );

  // Copy gradient beats towards each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grad
    assign lane_grad_load[lane] = grad_valid & (grad_lane == 2'(lane));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        lane_grad_valid_q[lane] <= 1'b0;
      end
      else begin
        lane_grad_valid_q[lane] <= lane_grad_load[lane];
      end
    end

    wleq_clock_gate u_grad_gate (
      .clk       (clk),
      .enable    (lane_grad_load[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_grad_clk[lane])
    );

    logic [1:0]            beat_lane_q;
    logic [SLOT_WIDTH-1:0] beat_slot_q;
    logic [ROW_WIDTH-1:0]  beat_row_q;
    logic [GRAD_WIDTH-1:0] beat_data_q;

    always_ff @(posedge lane_grad_clk[lane]) begin
      beat_lane_q <= grad_lane;
      beat_slot_q <= grad_slot;
      beat_row_q <= grad_row;
      beat_data_q <= grad_data;
    end

    assign lane_grad_lane[lane] = beat_lane_q;
    assign lane_grad_slot[lane] = beat_slot_q;
    assign lane_grad_row[lane] = beat_row_q;
    assign lane_grad_data[lane] = beat_data_q;
  end

  // Lanes
  wleq_lane u_lane0 (
    .clk                (clk),
    .reset              (partition_reset_q[0]),
    .lane_id            (2'd0),
    .grant_valid        (grant_valid[0]),
    .grant_kind         (grant_kind[0]),
    .grant_slot         (grant_slot[0]),
    .pair_valid         (lane_pair_valid[0]),
    .pair_index         (lane_pair_index[0]),
    .pair_block_start   (lane_pair_block_start[0]),
    .pair_block_tag     (lane_pair_block_tag[0]),
    .pair_lower         (lane_pair_lower[0]),
    .pair_upper         (lane_pair_upper[0]),
    .grad_valid         (lane_grad_valid_q[0]),
    .grad_lane          (lane_grad_lane[0]),
    .grad_slot          (lane_grad_slot[0]),
    .grad_row           (lane_grad_row[0]),
    .grad_data          (lane_grad_data[0]),
    .result_valid       (result_valid[0]),
    .result_pair        (result_pair[0]),
    .result_block_start (result_block_start[0]),
    .result_block_tag   (result_block_tag[0]),
    .result_lower       (result_lower[0]),
    .result_upper       (result_upper[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2:0]),
    .scan_out           ()
  );

  wleq_lane u_lane1 (
    .clk                (clk),
    .reset              (partition_reset_q[1]),
    .lane_id            (2'd1),
    .grant_valid        (grant_valid[1]),
    .grant_kind         (grant_kind[1]),
    .grant_slot         (grant_slot[1]),
    .pair_valid         (lane_pair_valid[1]),
    .pair_index         (lane_pair_index[1]),
    .pair_block_start   (lane_pair_block_start[1]),
    .pair_block_tag     (lane_pair_block_tag[1]),
    .pair_lower         (lane_pair_lower[1]),
    .pair_upper         (lane_pair_upper[1]),
    .grad_valid         (lane_grad_valid_q[1]),
    .grad_lane          (lane_grad_lane[1]),
    .grad_slot          (lane_grad_slot[1]),
    .grad_row           (lane_grad_row[1]),
    .grad_data          (lane_grad_data[1]),
    .result_valid       (result_valid[1]),
    .result_pair        (result_pair[1]),
    .result_block_start (result_block_start[1]),
    .result_block_tag   (result_block_tag[1]),
    .result_lower       (result_lower[1]),
    .result_upper       (result_upper[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:3]),
    .scan_out           ()
  );

  wleq_lane u_lane2 (
    .clk                (clk),
    .reset              (partition_reset_q[2]),
    .lane_id            (2'd2),
    .grant_valid        (grant_valid[2]),
    .grant_kind         (grant_kind[2]),
    .grant_slot         (grant_slot[2]),
    .pair_valid         (lane_pair_valid[2]),
    .pair_index         (lane_pair_index[2]),
    .pair_block_start   (lane_pair_block_start[2]),
    .pair_block_tag     (lane_pair_block_tag[2]),
    .pair_lower         (lane_pair_lower[2]),
    .pair_upper         (lane_pair_upper[2]),
    .grad_valid         (lane_grad_valid_q[2]),
    .grad_lane          (lane_grad_lane[2]),
    .grad_slot          (lane_grad_slot[2]),
    .grad_row           (lane_grad_row[2]),
    .grad_data          (lane_grad_data[2]),
    .result_valid       (result_valid[2]),
    .result_pair        (result_pair[2]),
    .result_block_start (result_block_start[2]),
    .result_block_tag   (result_block_tag[2]),
    .result_lower       (result_lower[2]),
    .result_upper       (result_upper[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8:6]),
    .scan_out           ()
  );

  wleq_lane u_lane3 (
    .clk                (clk),
    .reset              (partition_reset_q[3]),
    .lane_id            (2'd3),
    .grant_valid        (grant_valid[3]),
    .grant_kind         (grant_kind[3]),
    .grant_slot         (grant_slot[3]),
    .pair_valid         (lane_pair_valid[3]),
    .pair_index         (lane_pair_index[3]),
    .pair_block_start   (lane_pair_block_start[3]),
    .pair_block_tag     (lane_pair_block_tag[3]),
    .pair_lower         (lane_pair_lower[3]),
    .pair_upper         (lane_pair_upper[3]),
    .grad_valid         (lane_grad_valid_q[3]),
    .grad_lane          (lane_grad_lane[3]),
    .grad_slot          (lane_grad_slot[3]),
    .grad_row           (lane_grad_row[3]),
    .grad_data          (lane_grad_data[3]),
    .result_valid       (result_valid[3]),
    .result_pair        (result_pair[3]),
    .result_block_start (result_block_start[3]),
    .result_block_tag   (result_block_tag[3]),
    .result_lower       (result_lower[3]),
    .result_upper       (result_upper[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:9]),
    .scan_out           ()
  );

  // Update partition
  wleq_update u_update (
    .clk                  (clk),
    .reset                (partition_reset_q[LANES]),
    .pair_valid           (update_pair_valid),
    .pair_index           (update_pair_index),
    .pair_block_start     (update_pair_block_start),
    .pair_block_tag       (update_pair_block_tag),
    .pair_lower           (update_pair_lower),
    .pair_upper           (update_pair_upper),
    .err_a_valid          (err_a_valid),
    .err_a_data           (err_a_data),
    .err_b_valid          (err_b_valid),
    .err_b_data           (err_b_data),
    .err_block_start      (err_block_start),
    .err_block_tag        (err_block_tag),
    .grad_valid           (grad_valid),
    .grad_lane            (grad_lane),
    .grad_slot            (grad_slot),
    .grad_row             (grad_row),
    .grad_data            (grad_data),
    .upd_req_valid        (upd_req_valid),
    .upd_req_pair         (upd_req_pair),
    .upd_grant            (upd_grant),
    .cfg_adapt_enable     (cfg_adapt_enable),
    .cfg_mu_shift         (cfg_mu_shift),
    .cfg_power_shift      (cfg_power_shift),
    .cfg_nominal_power    (cfg_nominal_power),
    .cfg_update_spacing   (cfg_update_spacing),
    .stat_err_dropped     (stat_err_dropped),
    .stat_capture_timeout (stat_capture_timeout),
    .stat_capture_done    (stat_capture_done),
    .scan_en              (scan_en),
    .scan_in              (scan_in[14:12]),
    .scan_out             ()
  );

  // Merge the lane results
  wleq_merge u_merge (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_pair        (result_pair),
    .result_block_start (result_block_start),
    .result_block_tag   (result_block_tag),
    .result_lower       (result_lower),
    .result_upper       (result_upper),
    .eq_valid           (eq_valid),
    .eq_block_start     (eq_block_start),
    .eq_block_tag       (eq_block_tag),
    .eq_pair            (eq_pair),
    .eq_lower           (eq_lower),
    .eq_upper           (eq_upper)
  );

  // Registers
  wleq_axi_regs u_axi_regs (
    .axi_clk              (axi_clk),
    .axi_reset            (axi_reset),
    .clk                  (clk),
    .core_reset           (core_reset),
    .axi_clk_high         (axi_clk_high),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .cfg_adapt_enable     (cfg_adapt_enable),
    .cfg_mu_shift         (cfg_mu_shift),
    .cfg_power_shift      (cfg_power_shift),
    .cfg_nominal_power    (cfg_nominal_power),
    .cfg_update_spacing   (cfg_update_spacing),
    .init_done            (init_done),
    .block_accepted       (block_accepted),
    .update_granted       (upd_grant),
    .frame_error          (frame_error),
    .park_overrun         (park_overrun),
    .stat_err_dropped     (stat_err_dropped),
    .stat_capture_timeout (stat_capture_timeout),
    .stat_capture_done    (stat_capture_done)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
