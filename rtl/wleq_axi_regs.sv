// AXI4-Lite registers and status counters

module wleq_axi_regs
  import wleq_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        axi_clk_high,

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

  output logic        cfg_adapt_enable,
  output logic [4:0]  cfg_mu_shift,
  output logic [3:0]  cfg_power_shift,
  output logic [15:0] cfg_nominal_power,
  output logic [15:0] cfg_update_spacing,

  input  logic        init_done,
  input  logic        block_accepted,
  input  logic        update_granted,
  input  logic        frame_error,
  input  logic        park_overrun,
  input  logic        stat_err_dropped,
  input  logic        stat_capture_timeout,
  input  logic        stat_capture_done
);

  localparam int COUNTERS = 7;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } axi_state_t;

  axi_state_t  state_q;
  logic        core_ready_q;
  logic [31:0] core_value;
  logic [31:0] core_read_q;
  logic        write_allowed;
  logic        read_allowed;
  logic        write_now;
  logic [15:0] write_mask;
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic [11:0] read_address_q;
  logic [15:0] spacing_written;
  logic        clear_overrun_q;
  logic        clear_frame_error_q;

  logic        control_q;
  logic [4:0]  mu_shift_q;
  logic [3:0]  power_shift_q;
  logic [15:0] nominal_power_q;
  logic [15:0] update_spacing_q;

  logic                    overrun_q;
  logic                    frame_error_q;
  logic [2:0]              stat_q;
  logic [COUNTERS-1:0]     count_event;
  logic [15:0]             counter_q [COUNTERS];

  // Sample core state while the AXI clock is high. Core registers that the
  // AXI clock reads then never change on its rising edge, so simulation and
  // silicon agree on the sampled value.
  always_ff @(posedge clk) begin
    if (axi_clk_high) begin
      core_ready_q <= ~core_reset & init_done;
      core_read_q <= core_value;
    end
  end

  // Hold off core registers while the core is not ready
  assign write_allowed = s_axi_awvalid & s_axi_wvalid & ((s_axi_awaddr < CORE_REGISTER_BASE) | core_ready_q);
  assign read_allowed = s_axi_arvalid & ((s_axi_araddr < CORE_REGISTER_BASE) | core_ready_q);

  // Sequence one transfer at a time
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state_q <= IDLE;
    end
    else begin
      case (state_q)
        IDLE: begin
          if (write_allowed) begin
            state_q <= WRITE_ACCEPT;
          end
          else if (read_allowed) begin
            state_q <= READ_ACCEPT;
          end
        end
        // A write is taken only with VALID and READY high at one edge. A
        // master in reset drops its VALIDs without a handshake, and then
        // nothing is written and no response follows.
        WRITE_ACCEPT: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state_q <= WRITE_RESPONSE;
          end
          else begin
            state_q <= IDLE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state_q <= IDLE;
          end
        end
        // A read has no side effect and is answered once its address was
        // taken in the idle cycle, also when ARVALID falls in this cycle.
        READ_ACCEPT: begin
          state_q <= READ_RESPONSE;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Drive handshakes from the state alone
  // The synchronized reset is launched by the core clock, half an AXI cycle before an AXI edge at worst,
  // which leaves no time to the output budget. The state returns to IDLE at the first AXI edge in reset.
  assign s_axi_awready = state_q == WRITE_ACCEPT;
  assign s_axi_wready = state_q == WRITE_ACCEPT;
  assign s_axi_bvalid = state_q == WRITE_RESPONSE;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = state_q == READ_ACCEPT;
  assign s_axi_rvalid = state_q == READ_RESPONSE;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = rdata_q;

  // Write at the handshake, and expand the byte strobes
  assign write_now = state_q == WRITE_ACCEPT && s_axi_awvalid && s_axi_wvalid;
  assign write_mask = {{8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};
  assign spacing_written = (update_spacing_q & ~write_mask) | (s_axi_wdata[15:0] & write_mask);

  // Write the configuration registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      control_q <= RESET_ADAPT_ENABLE;
      mu_shift_q <= RESET_MU_SHIFT;
      power_shift_q <= RESET_POWER_SHIFT;
      nominal_power_q <= RESET_NOMINAL_POWER;
      update_spacing_q <= RESET_UPDATE_SPACING;
      clear_overrun_q <= 1'b0;
      clear_frame_error_q <= 1'b0;
    end
    else begin
      clear_overrun_q <= 1'b0;
      clear_frame_error_q <= 1'b0;
      if (write_now) begin
        case (s_axi_awaddr)
          ADDR_CONTROL: begin
            if (s_axi_wstrb[0]) begin
              control_q <= s_axi_wdata[0];
            end
          end
          ADDR_MU_SHIFT: begin
            if (s_axi_wstrb[0]) begin
              mu_shift_q <= s_axi_wdata[4:0];
            end
          end
          ADDR_POWER_SHIFT: begin
            if (s_axi_wstrb[0]) begin
              power_shift_q <= s_axi_wdata[3:0];
            end
          end
          ADDR_NOMINAL_POWER: begin
            nominal_power_q <= (nominal_power_q & ~write_mask) | (s_axi_wdata[15:0] & write_mask);
          end
          ADDR_UPDATE_SPACING: begin
            update_spacing_q <= (spacing_written < 16'(MIN_UPDATE_SPACING)) ? 16'(MIN_UPDATE_SPACING) : spacing_written;
          end
          ADDR_STATUS: begin
            clear_overrun_q <= s_axi_wstrb[0] & s_axi_wdata[0];
            clear_frame_error_q <= s_axi_wstrb[0] & s_axi_wdata[1];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Present defaults while the AXI domain is in reset
  // The AXI clock stops while both resets are asserted, so the registers may not have seen a reset edge
  // yet when the core leaves reset. The reset comes from core clock flops, so the core still starts from
  // the defaults.
  assign cfg_adapt_enable = axi_reset ? RESET_ADAPT_ENABLE : control_q;
  assign cfg_mu_shift = axi_reset ? RESET_MU_SHIFT : mu_shift_q;
  assign cfg_power_shift = axi_reset ? RESET_POWER_SHIFT : power_shift_q;
  assign cfg_nominal_power = axi_reset ? RESET_NOMINAL_POWER : nominal_power_q;
  assign cfg_update_spacing = axi_reset ? RESET_UPDATE_SPACING : update_spacing_q;

  // Hold the read address from acceptance on
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_address_q <= '0;
    end
    else if (state_q == IDLE && !write_allowed && read_allowed) begin
      read_address_q <= s_axi_araddr;
    end
  end

  // Select the core read data
  always_comb begin
    case (read_address_q)
      ADDR_STATUS: core_value = {29'd0, init_done, frame_error_q, overrun_q};
      ADDR_BLOCKS: core_value = {16'd0, counter_q[0]};
      ADDR_UPDATES: core_value = {16'd0, counter_q[1]};
      ADDR_ERR_DROPPED: core_value = {16'd0, counter_q[2]};
      ADDR_CAPTURE_TIMEOUTS: core_value = {16'd0, counter_q[3]};
      ADDR_FRAME_ERRORS: core_value = {16'd0, counter_q[4]};
      ADDR_PARK_OVERRUNS: core_value = {16'd0, counter_q[5]};
      ADDR_CAPTURES_DONE: core_value = {16'd0, counter_q[6]};
      default: core_value = 32'd0;
    endcase
  end

  // Select the read data
  always_comb begin
    case (read_address_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, control_q};
      ADDR_MU_SHIFT: read_value = {27'd0, mu_shift_q};
      ADDR_POWER_SHIFT: read_value = {28'd0, power_shift_q};
      ADDR_NOMINAL_POWER: read_value = {16'd0, nominal_power_q};
      ADDR_UPDATE_SPACING: read_value = {16'd0, update_spacing_q};
      default: read_value = core_read_q;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      rdata_q <= '0;
    end
    else if (state_q == READ_ACCEPT) begin
      rdata_q <= read_value;
    end
  end

  // Register the update partition events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_q <= '0;
    end
    else begin
      stat_q <= {stat_capture_done, stat_capture_timeout, stat_err_dropped};
    end
  end

  // Keep sticky status, setting before clearing
  // A clear lasts a whole AXI cycle, so it acts only on the first core edge to keep a later event.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      overrun_q <= 1'b0;
      frame_error_q <= 1'b0;
    end
    else begin
      overrun_q <= park_overrun | (overrun_q & ~(clear_overrun_q & axi_clk_high));
      frame_error_q <= frame_error | (frame_error_q & ~(clear_frame_error_q & axi_clk_high));
    end
  end

  // Count events, saturating
  assign count_event = {stat_q[2], park_overrun, frame_error, stat_q[1], stat_q[0], update_granted, block_accepted};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_reset) begin
        counter_q[index] <= '0;
      end
      else if (count_event[index] && counter_q[index] != 16'hFFFF) begin
        counter_q[index] <= counter_q[index] + 16'd1;
      end
    end
  end

endmodule
