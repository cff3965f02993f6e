// Four-state reset testbench
`timescale 1ps/10fs

module jarosite_cte_fourstate_tb;

  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 400;
  localparam int  READY_LIMIT  = 300;
  localparam int  REPORT_LIMIT = 4;
  localparam real CLK_HALF_PS  = 588.25;

  logic          clk = 1'b1;
  logic          axi_clk = 1'b1;
  logic          rst_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic [15:0]   cr_valid = '0;
  logic [15:0]   cr_ready;
  logic [511:0]  cr_data = '0;
  logic [63:0]   bnd_valid;
  logic [1535:0] bnd_data;
  logic [1:0]    upl_valid;
  logic [1:0]    upl_ready = '1;
  logic [79:0]   upl_data;
  logic          grant_valid = 1'b0;
  logic          grant_ready;
  logic [39:0]   grant_data = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;

  int cycle = -RESET_CYCLES;
  int passed = 0;
  int failed = 0;
  int ready_cycle = -1;
  int data_checks = 0;
  int unknown_count [11];
  string group_names [11] = '{"cr_ready", "bnd_valid", "upl_valid", "grant_ready",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "scan_out", "data with valid"};

  // Block
  jarosite_cte dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_aresetn  (axi_aresetn),
    .cr_valid     (cr_valid),
    .cr_ready     (cr_ready),
    .cr_data      (cr_data),
    .bnd_valid    (bnd_valid),
    .bnd_data     (bnd_data),
    .upl_valid    (upl_valid),
    .upl_ready    (upl_ready),
    .upl_data     (upl_data),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_data   (grant_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // Clocks
  // Both clocks start high so that every second clk rising edge is an
  // axi_clk rising edge in the same time step.
  initial begin
    forever begin
      #(CLK_HALF_PS);
      clk = 1'b0;
      #(CLK_HALF_PS);
      clk = 1'b1;
      axi_clk = ~axi_clk;
    end
  end

  // Record one check
  // Group 10 collects every data lane whose valid is high.
  function automatic void check(int group, string name, logic unknown, string value);
    if (group == 10) data_checks++;
    if (!unknown) begin
      passed++;
      return;
    end
    failed++;
    unknown_count[group]++;
    if (unknown_count[group] <= REPORT_LIMIT) begin
      $display("fourstate: FAIL %s unknown at cycle %0d (%s)", name, cycle, value);
    end
  endfunction

  // Check the control outputs
  task automatic check_controls();
    check(0, "cr_ready", $isunknown(cr_ready), $sformatf("%b", cr_ready));
    check(1, "bnd_valid", $isunknown(bnd_valid), $sformatf("%b", bnd_valid));
    check(2, "upl_valid", $isunknown(upl_valid), $sformatf("%b", upl_valid));
    check(3, "grant_ready", $isunknown(grant_ready), $sformatf("%b", grant_ready));
    check(4, "s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready));
    check(5, "s_axi_wready", $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready));
    check(6, "s_axi_bvalid", $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid));
    check(7, "s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready));
    check(8, "s_axi_rvalid", $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid));
    check(9, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
  endtask

  // Check data only where its valid is high
  task automatic check_data();
    for (int lane = 0; lane < 64; lane++) begin
      if (bnd_valid[lane] === 1'b1) begin
        check(10, $sformatf("bnd_data[%0d]", lane), $isunknown(bnd_data[24*lane +: 24]), "with bnd_valid");
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (upl_valid[lane] === 1'b1) begin
        check(10, $sformatf("upl_data[%0d]", lane), $isunknown(upl_data[40*lane +: 40]), "with upl_valid");
      end
    end
    if (s_axi_bvalid === 1'b1) begin
      check(10, "s_axi_bresp", $isunknown(s_axi_bresp), "with s_axi_bvalid");
    end
    if (s_axi_rvalid === 1'b1) begin
      check(10, "s_axi_rdata", $isunknown({s_axi_rdata, s_axi_rresp}), "with s_axi_rvalid");
    end
  endtask

  // Count clk cycles from the reset release
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample the outputs in the middle of each cycle
  always @(negedge clk) begin
    if (cycle >= 0 && cycle < CHECK_CYCLES) begin
      check_controls();
      check_data();
      if (ready_cycle < 0 && grant_ready === 1'b1 && cr_ready === 16'hFFFF) begin
        ready_cycle = cycle;
        $display("fourstate: grant_ready and every cr_ready high at cycle %0d", cycle);
      end
      if (cycle > 0 && cycle % 100 == 0) begin
        $display("fourstate: cycle %0d of %0d, %0d failed so far", cycle, CHECK_CYCLES, failed);
      end
    end
  end

  // Run the reset and the checks
  initial begin
    $display("fourstate: both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    $display("fourstate: resets released, checking %0d cycles", CHECK_CYCLES);

    wait (cycle == CHECK_CYCLES);
    @(negedge clk);

    // Judge readiness
    if (ready_cycle >= 0 && ready_cycle < READY_LIMIT) begin
      passed++;
    end else begin
      failed++;
      $display("fourstate: FAIL ready not reached within %0d cycles (grant_ready %b, cr_ready %b)",
               READY_LIMIT, grant_ready, cr_ready);
    end

    // Summarize
    $display("fourstate: %0d data checks made while their valid was high", data_checks);
    foreach (unknown_count[group]) begin
      if (unknown_count[group] != 0) begin
        $display("fourstate: %s unknown in %0d checks", group_names[group], unknown_count[group]);
      end
    end
    $display("fourstate: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "fourstate: unknown or late control outputs");
    $finish;
  end

endmodule
