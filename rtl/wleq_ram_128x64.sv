// 128 x 64 register file

module wleq_ram_128x64 #(
  parameter bit CLOCK_GATING = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in the cycles that use it, where the ports are idle
  // in most cycles. The macro draws its clock pins' energy on every edge,
  // enabled or not.
  if (CLOCK_GATING) begin : gen_gates
    wleq_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_enable),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    wleq_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );
  end
  else begin : gen_free
    assign read_clk  = clk;
    assign write_clk = clk;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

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

  // A read of the entry written in the same cycle returns undefined data.
  read_during_write: assert property (
    @(posedge clk) disable iff (!checks_armed)
    !(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address)
  ) else $error("read of entry %0d in the cycle it is written", read_address);

endmodule
