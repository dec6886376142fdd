// Park buffer for both input streams

module wleq_park
  import wleq_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 write_enable,
  input  logic [6:0]           position,
  input  logic                 block_half,
  input  logic [BIN_WIDTH-1:0] write_data_a,
  input  logic [BIN_WIDTH-1:0] write_data_b,
  input  logic                 block_cut,
  input  logic [6:0]           cut_length,

  input  logic                 read_enable,
  input  logic [6:0]           read_address_a,
  input  logic [6:0]           read_address_b,
  output logic [BIN_WIDTH-1:0] read_data_a,
  output logic [BIN_WIDTH-1:0] read_data_b,

  output logic                 overrun
);

  logic [6:0]   write_address;
  logic         macro_read_a;
  logic         macro_read_b;
  logic [63:0]  macro_data_a;
  logic [63:0]  macro_data_b;
  logic [127:0] held_a_q;
  logic [127:0] held_b_q;
  logic         cut_half;
  logic [6:0]   cut_limit;
  logic         overrun_q;

  // Place the second half in the other half of the buffer
  assign write_address = {position[6] ^ block_half, position[5:0]};

  // Skip a read of the entry that is written in the same cycle. Only an
  // overrun gets there, and the macro would return undefined data.
  assign macro_read_a = read_enable & ~(write_enable & (read_address_a == write_address));
  assign macro_read_b = read_enable & ~(write_enable & (read_address_b == write_address));

  // Keep the park's clocks free. Both ports run in nine cycles of ten, so
  // gates would save little against their cost in the top's tree.
  wleq_ram_128x64 #(
    .CLOCK_GATING (1'b0)
  ) u_park_a (
    .clk           (clk),
    .scan_en       (1'b0),
    .reset         (reset),
    .read_enable   (macro_read_a),
    .read_address  (read_address_a),
    .read_data     (macro_data_a),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({16'd0, write_data_a})
  );

  wleq_ram_128x64 #(
    .CLOCK_GATING (1'b0)
  ) u_park_b (
    .clk           (clk),
    .scan_en       (1'b0),
    .reset         (reset),
    .read_enable   (macro_read_b),
    .read_address  (read_address_b),
    .read_data     (macro_data_b),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({16'd0, write_data_b})
  );

  assign read_data_a = macro_data_a[BIN_WIDTH-1:0];
  assign read_data_b = macro_data_b[BIN_WIDTH-1:0];

  // Free the first bins of pairs that a cut leaves incomplete
  assign cut_half = ~block_half;
  assign cut_limit = cut_length[6] ? 7'd0 - cut_length : cut_length;

  // Track entries that hold undispatched bins
  always_ff @(posedge clk) begin
    if (reset) begin
      held_a_q <= '0;
      held_b_q <= '0;
    end
    else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (write_enable && write_address == 7'(entry)) begin
          held_a_q[entry] <= 1'b1;
          held_b_q[entry] <= 1'b1;
        end
        else begin
          if (block_cut && entry[6] == cut_half && 7'(entry % 64) < cut_limit) begin
            held_a_q[entry] <= 1'b0;
            held_b_q[entry] <= 1'b0;
          end
          if (read_enable && read_address_a == 7'(entry)) begin
            held_a_q[entry] <= 1'b0;
          end
          if (read_enable && read_address_b == 7'(entry)) begin
            held_b_q[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Flag a write over an undispatched bin
  always_ff @(posedge clk) begin
    if (reset) begin
      overrun_q <= 1'b0;
    end
    else begin
      overrun_q <= write_enable & (held_a_q[write_address] | held_b_q[write_address]);
    end
  end

  assign overrun = overrun_q;

endmodule
