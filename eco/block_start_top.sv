// Dispatcher probe for masked_block_start

module wleq_block_start_top;

  wleq_cluster_tb tb();

  // Copy the dispatcher state into the bench
  initial tb.probe_attached = 1'b1;

  always @* begin
    tb.probe_completion = tb.dut.u_dispatch.completion;
    tb.probe_update_pending = tb.dut.u_dispatch.update_pending_q;
    tb.probe_update_pair = tb.dut.u_dispatch.update_pair_q;
    tb.probe_mask = tb.dut.u_dispatch.pair_mask_q;
    tb.probe_lane_busy = tb.dut.u_dispatch.lane_busy;
    tb.probe_pair_valid = tb.dut.u_dispatch.pair_valid;
    tb.probe_pair_index = tb.dut.u_dispatch.pair_index;
    tb.probe_pair_block_start = tb.dut.u_dispatch.pair_block_start;
    tb.probe_pair_block_tag = tb.dut.u_dispatch.pair_block_tag;
  end

  // Hold lane 2 busy from the request of pair 126's update while the bench asks
  // The lane and pair are fixed here, because a forced bit needs a constant index.
  bit held;

  always @(negedge tb.clk)
    if (tb.probe_hold && !held && tb.dut.u_dispatch.upd_req_valid && tb.dut.u_dispatch.upd_req_pair == 7'd126) begin
      held = 1'b1;
      tb.probe_requested = tb.cycle;
      force tb.dut.u_dispatch.busy_count_q[2] = 2'd1;
    end

  always @(negedge tb.probe_hold)
    if (held) begin
      release tb.dut.u_dispatch.busy_count_q[2];
      held = 1'b0;
    end

endmodule
