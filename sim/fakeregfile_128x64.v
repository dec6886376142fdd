// Register file macro model, 128 x 64

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0] waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Register read data, undefined on a collision
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= {64{1'bx}};
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
