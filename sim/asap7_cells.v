// ASAP7 cell models for simulation

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Latch enable while the clock is low
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  reg state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule

module BUFx4_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = A;

endmodule

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module AND2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule

module AO22x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
