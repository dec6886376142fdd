// AXI4-Lite register block testbench

`timescale 1ns/1ps

module axi_regs_tb;
  import wleq_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int AXI_RELEASE_CYCLES = 11;
  localparam int READY_CYCLE = 1;
  localparam int RESPONSE_CYCLE = 2;
  localparam int HOLD_CYCLES = 6;
  localparam int RELEASE_CYCLES = 6;
  localparam int TIMEOUT_CYCLES = 40;
  localparam int FIRST_HALF_EDGES = 2;
  localparam int SECOND_HALF_EDGES = 3;
  localparam logic [31:0] STATUS_SET = 32'h6;
  localparam logic [31:0] STATUS_CLEAR = 32'h4;
  localparam logic [4:0] WRITTEN_MU_SHIFT = 5'd31;
  localparam logic [4:0] NORMAL_MU_SHIFT = 5'd7;

  // Pin offsets into an AXI cycle of 2 ns, whose middle core edge is at 1 ns
  localparam realtime FIRST_HALF_DELAY = 0.3ns;
  localparam realtime SECOND_HALF_DELAY = 1.3ns;
  localparam realtime WATCHDOG_TIME = 20us;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        scan_mode = 1'b0;

  logic        axi_clk;
  logic        axi_clk_out;
  logic        axi_clk_high;
  logic        core_reset;
  logic        axi_reset;

  logic        master_awvalid = 1'b0;
  logic        master_wvalid = 1'b0;
  logic        master_arvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_bready = 1'b1;
  logic        s_axi_rready = 1'b1;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        cfg_adapt_enable;
  logic [4:0]  cfg_mu_shift;
  logic [3:0]  cfg_power_shift;
  logic [15:0] cfg_nominal_power;
  logic [15:0] cfg_update_spacing;

  logic        init_done;
  logic [7:0]  init_count;
  logic        frame_error = 1'b0;

  int errors = 0;
  int scenario_errors = 0;
  int mu_shift_cycles = 0;
  string scenario = "reset";

  // Core clock, 1 GHz
  always #0.5 clk = ~clk;

  // AXI corner of the top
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
    .block_accepted       (1'b0),
    .update_granted       (1'b0),
    .frame_error          (frame_error),
    .park_overrun         (1'b0),
    .stat_err_dropped     (1'b0),
    .stat_capture_timeout (1'b0),
    .stat_capture_done    (1'b0)
  );

  // Model the core's initialization
  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_count <= '0;
      init_done <= 1'b0;
    end
    else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'(INIT_CYCLES - 1);
    end
  end

  // Drop the VALIDs at once while the master is in reset
  assign s_axi_awvalid = master_awvalid & axi_rst_n;
  assign s_axi_wvalid = master_wvalid & axi_rst_n;
  assign s_axi_arvalid = master_arvalid & axi_rst_n;

  // Count core cycles with the dropped MU_SHIFT value
  always @(negedge clk) begin
    if (cfg_mu_shift === WRITTEN_MU_SHIFT) begin
      mu_shift_cycles++;
    end
  end

  // Count and report a failed check
  task automatic fail(input string message);
    errors++;
    scenario_errors++;
    $error("%s: %s", scenario, message);
  endtask

  // Write with VALIDs held until the handshake
  // The master drives on axi_clk_out with nonblocking assignments, so the slave's AXI edge samples the
  // values of the cycle that it ends.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output int ready_cycle, output int response_cycle);
    ready_cycle = -1;
    response_cycle = -1;
    @(posedge axi_clk_out);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    master_awvalid <= 1'b1;
    master_wvalid <= 1'b1;

    // Sample each cycle at the edge that ends it
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && response_cycle < 0; cycle++) begin
      @(posedge axi_clk_out);
      if (s_axi_awready !== s_axi_wready) begin
        fail($sformatf("AWREADY %b and WREADY %b differ in cycle n+%0d", s_axi_awready, s_axi_wready, cycle));
      end
      if (s_axi_awready === 1'b1) begin
        if (ready_cycle >= 0) begin
          fail($sformatf("AWREADY again in cycle n+%0d", cycle));
        end
        ready_cycle = cycle;
        master_awvalid <= 1'b0;
        master_wvalid <= 1'b0;
      end
      if (s_axi_bvalid !== 1'b0) begin
        if (ready_cycle < 0 || ready_cycle == cycle) begin
          fail($sformatf("BVALID %b in cycle n+%0d before the handshake", s_axi_bvalid, cycle));
        end
        if (s_axi_bresp !== 2'b00) begin
          fail($sformatf("BRESP %b", s_axi_bresp));
        end
        response_cycle = cycle;
      end
    end

    // Check the timing and the idle cycle after the response
    if (ready_cycle != READY_CYCLE || response_cycle != RESPONSE_CYCLE) begin
      fail($sformatf("write of 0x%03x: AWREADY in cycle n+%0d and BVALID in n+%0d, n+%0d and n+%0d expected",
                     address, ready_cycle, response_cycle, READY_CYCLE, RESPONSE_CYCLE));
    end
    @(posedge axi_clk_out);
    if (s_axi_bvalid !== 1'b0 || s_axi_awready !== 1'b0) begin
      fail($sformatf("BVALID %b and AWREADY %b in the cycle after the response", s_axi_bvalid, s_axi_awready));
    end
  endtask

  // Read with ARVALID held until the handshake
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output int ready_cycle, output int response_cycle);
    ready_cycle = -1;
    response_cycle = -1;
    data = 'x;
    @(posedge axi_clk_out);
    s_axi_araddr <= address;
    master_arvalid <= 1'b1;

    for (int cycle = 0; cycle < TIMEOUT_CYCLES && response_cycle < 0; cycle++) begin
      @(posedge axi_clk_out);
      if (s_axi_arready === 1'b1) begin
        if (ready_cycle >= 0) begin
          fail($sformatf("ARREADY again in cycle n+%0d", cycle));
        end
        ready_cycle = cycle;
        master_arvalid <= 1'b0;
      end
      if (s_axi_rvalid !== 1'b0) begin
        if (ready_cycle < 0 || ready_cycle == cycle) begin
          fail($sformatf("RVALID %b in cycle n+%0d before the handshake", s_axi_rvalid, cycle));
        end
        if (s_axi_rresp !== 2'b00) begin
          fail($sformatf("RRESP %b", s_axi_rresp));
        end
        data = s_axi_rdata;
        response_cycle = cycle;
      end
    end

    if (ready_cycle != READY_CYCLE || response_cycle != RESPONSE_CYCLE) begin
      fail($sformatf("read of 0x%03x: ARREADY in cycle n+%0d and RVALID in n+%0d, n+%0d and n+%0d expected",
                     address, ready_cycle, response_cycle, READY_CYCLE, RESPONSE_CYCLE));
    end
    @(posedge axi_clk_out);
    if (s_axi_rvalid !== 1'b0 || s_axi_arready !== 1'b0) begin
      fail($sformatf("RVALID %b and ARREADY %b in the cycle after the response", s_axi_rvalid, s_axi_arready));
    end
  endtask

  // Read a register and compare it
  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                output logic [31:0] data);
    int ready_cycle;
    int response_cycle;

    read_register(address, data, ready_cycle, response_cycle);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%08x, 0x%08x expected", name, data, expected));
    end
  endtask

  // Set STATUS.frame_error with the core running
  task automatic set_frame_error();
    logic [31:0] status;

    @(negedge clk);
    frame_error = 1'b1;
    @(negedge clk);
    frame_error = 1'b0;
    repeat (4) @(negedge clk);
    check_register("STATUS after the frame error", ADDR_STATUS, STATUS_SET, status);
  endtask

  // Present a transfer and wait for its READY cycle
  task automatic present(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strobe);
    @(posedge axi_clk_out);
    if (write) begin
      s_axi_awaddr <= address;
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
      master_awvalid <= 1'b1;
      master_wvalid <= 1'b1;
    end
    else begin
      s_axi_araddr <= address;
      master_arvalid <= 1'b1;
    end
    @(posedge axi_clk_out);
  endtask

  // Check one AXI cycle after the drop
  // The slave takes no write while the master is in reset, so no write response and, from the slave's
  // reset edge on, no READY may follow. A read whose address was taken in the idle cycle is answered up
  // to the reset edge, with the register's value.
  task automatic quiet_cycle(input bit slave_in_reset, input logic [31:0] read_value, inout int responses);
    @(posedge axi_clk_out);
    if (s_axi_bvalid !== 1'b0) begin
      responses++;
      fail($sformatf("BVALID %b after the VALIDs fell", s_axi_bvalid));
    end
    if (s_axi_rvalid !== 1'b0) begin
      responses++;
      if (slave_in_reset || s_axi_rvalid !== 1'b1 || s_axi_rdata !== read_value) begin
        fail($sformatf("RVALID %b with 0x%08x after the ARVALID fell, 0x%08x expected before the reset edge",
                       s_axi_rvalid, s_axi_rdata, read_value));
      end
    end
    if (slave_in_reset && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      fail($sformatf("AWREADY %b, WREADY %b and ARREADY %b in reset", s_axi_awready, s_axi_wready, s_axi_arready));
    end
  endtask

  // Reset the master in the READY cycle and release it
  task automatic reset_master(input bit write, input bit second_half, input logic [31:0] read_value,
                              output int reset_edges, output int responses);
    int expected_edges;

    #(second_half ? SECOND_HALF_DELAY : FIRST_HALF_DELAY);
    if (axi_clk_out !== !second_half) begin
      fail($sformatf("axi_clk_out %b when the pin falls", axi_clk_out));
    end
    if (write && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)) begin
      fail($sformatf("AWREADY %b and WREADY %b when the pin falls", s_axi_awready, s_axi_wready));
    end
    if (!write && s_axi_arready !== 1'b1) begin
      fail($sformatf("ARREADY %b when the pin falls", s_axi_arready));
    end
    if (axi_reset !== 1'b0) begin
      fail("the slave is in reset when the pin falls");
    end

    // Reset the master, whose VALIDs fall with the pin
    axi_rst_n = 1'b0;
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    master_arvalid = 1'b0;

    // Find the slave's reset edge
    reset_edges = 0;
    responses = 0;
    while (reset_edges < TIMEOUT_CYCLES && axi_reset !== 1'b1) begin
      quiet_cycle(1'b0, read_value, responses);
      reset_edges++;
    end
    expected_edges = second_half ? SECOND_HALF_EDGES : FIRST_HALF_EDGES;
    if (reset_edges != expected_edges) begin
      fail($sformatf("reset edge at AXI edge %0d after the pin, %0d expected", reset_edges, expected_edges));
    end

    // Hold the reset, then release it away from an edge
    repeat (HOLD_CYCLES) quiet_cycle(1'b1, read_value, responses);
    #FIRST_HALF_DELAY;
    axi_rst_n = 1'b1;

    // Wait until the AXI domain is out of reset
    repeat (RELEASE_CYCLES) quiet_cycle(1'b0, read_value, responses);
    if (axi_reset !== 1'b0) begin
      fail("the AXI domain is still in reset");
    end
  endtask

  function automatic string half_name(input bit second_half);
    return second_half ? "second half" : "first half";
  endfunction

  function automatic string outcome();
    if (scenario_errors == 0) begin
      return "passed";
    end
    return $sformatf("%0d %s failed", scenario_errors, scenario_errors == 1 ? "check" : "checks");
  endfunction

  // STATUS clear whose VALIDs fall in the READY cycle
  task automatic status_clear_dropped(input bit second_half);
    logic [31:0] status;
    int reset_edges;
    int responses;

    scenario = {"a ", half_name(second_half)};
    scenario_errors = 0;
    set_frame_error();
    present(1'b1, ADDR_STATUS, 32'h2, 4'h1);
    reset_master(1'b1, second_half, 'x, reset_edges, responses);
    check_register("STATUS", ADDR_STATUS, STATUS_SET, status);
    $display("axi_regs_tb: %s: STATUS clear dropped in its READY cycle, reset edge at AXI edge %0d, cycles with a response: %0d, STATUS 0x%08x, %s",
             scenario, reset_edges, responses, status, outcome());
  endtask

  // MU_SHIFT write whose VALIDs fall in the READY cycle
  task automatic mu_shift_dropped(input bit second_half);
    logic [31:0] mu_shift;
    int reset_edges;
    int responses;

    scenario = {"b ", half_name(second_half)};
    scenario_errors = 0;
    check_register("MU_SHIFT", ADDR_MU_SHIFT, 32'(RESET_MU_SHIFT), mu_shift);
    mu_shift_cycles = 0;
    present(1'b1, ADDR_MU_SHIFT, 32'(WRITTEN_MU_SHIFT), 4'h1);
    reset_master(1'b1, second_half, 'x, reset_edges, responses);
    if (mu_shift_cycles != 0) begin
      fail($sformatf("cfg_mu_shift shows %0d in core cycles: %0d", WRITTEN_MU_SHIFT, mu_shift_cycles));
    end
    check_register("MU_SHIFT", ADDR_MU_SHIFT, 32'(RESET_MU_SHIFT), mu_shift);
    $display("axi_regs_tb: %s: MU_SHIFT write dropped in its READY cycle, reset edge at AXI edge %0d, cycles with a response: %0d, core cycles with cfg_mu_shift %0d: %0d, MU_SHIFT 0x%08x, %s",
             scenario, reset_edges, responses, WRITTEN_MU_SHIFT, mu_shift_cycles, mu_shift, outcome());
  endtask

  // STATUS read whose ARVALID falls in the ARREADY cycle, answered once as a read without side effect
  task automatic status_read_dropped(input bit second_half);
    logic [31:0] status;
    int reset_edges;
    int responses;

    scenario = {"c ", half_name(second_half)};
    scenario_errors = 0;
    set_frame_error();
    present(1'b0, ADDR_STATUS, '0, '0);
    reset_master(1'b0, second_half, STATUS_SET, reset_edges, responses);
    if (responses != 1) begin
      fail($sformatf("%0d cycles with RVALID after the ARVALID fell, 1 expected", responses));
    end
    check_register("STATUS", ADDR_STATUS, STATUS_SET, status);
    $display("axi_regs_tb: %s: STATUS read dropped in its ARREADY cycle, reset edge at AXI edge %0d, cycles with a response: %0d, STATUS 0x%08x, %s",
             scenario, reset_edges, responses, status, outcome());
  endtask

  // Transfers with the VALIDs held
  task automatic normal_transfers();
    logic [31:0] data;
    int write_ready;
    int write_response;
    int read_ready;
    int read_response;
    int clear_ready;
    int clear_response;

    scenario = "d";
    scenario_errors = 0;
    write_register(ADDR_MU_SHIFT, 32'(NORMAL_MU_SHIFT), 4'h1, write_ready, write_response);
    read_register(ADDR_MU_SHIFT, data, read_ready, read_response);
    if (data !== 32'(NORMAL_MU_SHIFT)) begin
      fail($sformatf("MU_SHIFT reads 0x%08x, 0x%08x expected", data, 32'(NORMAL_MU_SHIFT)));
    end
    @(negedge clk);
    if (cfg_mu_shift !== NORMAL_MU_SHIFT) begin
      fail($sformatf("cfg_mu_shift %0d, %0d expected", cfg_mu_shift, NORMAL_MU_SHIFT));
    end

    // Clear STATUS.frame_error with a handshake
    set_frame_error();
    write_register(ADDR_STATUS, 32'h2, 4'h1, clear_ready, clear_response);
    check_register("STATUS after the clear", ADDR_STATUS, STATUS_CLEAR, data);
    $display("axi_regs_tb: d: MU_SHIFT write with AWREADY and WREADY in n+%0d and BVALID in n+%0d, read with ARREADY in n+%0d and RVALID in n+%0d, STATUS clear with AWREADY in n+%0d and BVALID in n+%0d, STATUS 0x%08x, %s",
             write_ready, write_response, read_ready, read_response, clear_ready, clear_response, data, outcome());
  endtask

  initial begin
    logic [31:0] identity;
    logic [31:0] status;
    logic [31:0] mu_shift;

    // Release the core reset first, then the AXI reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (AXI_RELEASE_CYCLES - RESET_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;

    // Wait for initialization to end
    wait (init_done === 1'b1);
    repeat (4) @(posedge axi_clk_out);
    check_register("ID", ADDR_ID, ID_VALUE, identity);
    check_register("STATUS", ADDR_STATUS, STATUS_CLEAR, status);
    check_register("MU_SHIFT", ADDR_MU_SHIFT, 32'(RESET_MU_SHIFT), mu_shift);
    $display("axi_regs_tb: out of reset, ID 0x%08x, STATUS 0x%08x, MU_SHIFT 0x%08x, %s", identity, status, mu_shift,
             outcome());

    for (int half = 0; half < 2; half++) begin
      status_clear_dropped(half[0]);
    end
    for (int half = 0; half < 2; half++) begin
      mu_shift_dropped(half[0]);
    end
    for (int half = 0; half < 2; half++) begin
      status_read_dropped(half[0]);
    end
    normal_transfers();

    if (errors == 0) begin
      $display("axi_regs_tb: PASS");
    end
    else begin
      $display("axi_regs_tb: FAIL, %0d checks failed", errors);
    end
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #WATCHDOG_TIME;
    errors++;
    $error("%s: time-out at %0.1f ns", scenario, $realtime);
    $display("axi_regs_tb: FAIL, %0d checks failed", errors);
    $finish;
  end

endmodule
