// Clock divider and scan clock mux

module wleq_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_mode,
  output logic axi_clk,
  output logic axi_clk_out,
  output logic axi_clk_high
);

  logic divider_reset_n;
  logic divider_reset;
  logic divider_d;
  logic divider_qn;
  logic divided_clk;
  logic scan_mode_n;
  logic phase_q;

  // The divider stops only while both domains are in reset, so the
  // divided clock starts from a known phase and keeps running through
  // a reset of either domain alone.
  assign divider_reset_n = rst_n | axi_rst_n;

  wleq_reset_sync u_divider_reset_sync (
    .clk        (clk),
    .reset_n_in (divider_reset_n),
    .reset      (divider_reset)
  );

  // Toggle on every core clock edge
  assign divider_d = divider_qn & ~divider_reset;

  DFFHQNx1_ASAP7_75t_R u_divider (
    .D   (divider_d),
    .CLK (clk),
    .QN  (divider_qn)
  );

  // Mirror the divider phase as data
  always_ff @(posedge clk) begin
    phase_q <= divider_d;
  end

  assign axi_clk_high = ~phase_q;

  BUFx4_ASAP7_75t_R u_axi_clk_buf (
    .A (divider_qn),
    .Y (divided_clk)
  );

  // Select the core clock in scan mode
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_axi_clk_mux (
    .A1 (divided_clk),
    .A2 (scan_mode_n),
    .B1 (clk),
    .B2 (scan_mode),
    .Y  (axi_clk)
  );

  BUFx4_ASAP7_75t_R u_axi_clk_out_buf (
    .A (axi_clk),
    .Y (axi_clk_out)
  );

endmodule
