// WLEQ cluster package

package wleq_pkg;

  // Sizing
  localparam int COMPLEX_MULTS = 4;

  // Data widths
  localparam int BIN_WIDTH = 48;
  localparam int COMPONENT_WIDTH = 12;
  localparam int TAP_WIDTH = 16;
  localparam int PAIR_WIDTH = 7;
  localparam int PAIRS = 128;
  localparam int TAG_WIDTH = 4;
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 2;
  localparam int SLOT_WIDTH = 5;
  localparam int ROW_WIDTH = 2;
  localparam int GRAD_WIDTH = 128;
  localparam int SCAN_CHAINS = 16;
  localparam int PARTITION_SCAN_CHAINS = 3;

  // Timing constants
  localparam int BUSY_CYCLES = 4;
  localparam int TAP_INIT_CYCLES = 64;
  localparam int POWER_INIT_CYCLES = 128;
  localparam int INIT_CYCLES = 160;
  localparam int MIN_UPDATE_SPACING = 32;

  // Grant kinds
  localparam logic GRANT_FILTER = 1'b0;
  localparam logic GRANT_UPDATE = 1'b1;

  // AXI register map
  localparam int AXI_ADDR_WIDTH = 12;
  localparam int AXI_DATA_WIDTH = 32;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_MU_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_POWER_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_NOMINAL_POWER = 12'h010;
  localparam logic [11:0] ADDR_UPDATE_SPACING = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h080;
  localparam logic [11:0] ADDR_BLOCKS = 12'h084;
  localparam logic [11:0] ADDR_UPDATES = 12'h088;
  localparam logic [11:0] ADDR_ERR_DROPPED = 12'h08C;
  localparam logic [11:0] ADDR_CAPTURE_TIMEOUTS = 12'h090;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h094;
  localparam logic [11:0] ADDR_PARK_OVERRUNS = 12'h098;
  localparam logic [11:0] ADDR_CAPTURES_DONE = 12'h09C;
  localparam logic [11:0] CORE_REGISTER_BASE = 12'h080;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h574C4551;
  localparam logic RESET_ADAPT_ENABLE = 1'b1;
  localparam logic [4:0] RESET_MU_SHIFT = 5'd1;
  localparam logic [3:0] RESET_POWER_SHIFT = 4'd4;
  localparam logic [15:0] RESET_NOMINAL_POWER = 16'h0400;
  localparam logic [15:0] RESET_UPDATE_SPACING = 16'd32;

endpackage
