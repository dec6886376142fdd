// 64 x 64 register file

module wleq_ram_64x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Arm the checks once reset has been seen
  // A simulation may start from any register state, so the checks below wait for the first reset.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // A read of the entry written in the same cycle returns undefined data.
  read_during_write: assert property (
    @(posedge clk) disable iff (!checks_armed)
    !(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address)
  ) else $error("read of entry %0d in the cycle it is written", read_address);

endmodule
