// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  localparam int  CHAINS = TOP_LEVEL ? 40 : 4;
  localparam int  SLICE_CHAINS = TOP_LEVEL ? 32 : 0;
  localparam int  MAX_CYCLES = 16384;
  localparam int  FUNCTIONAL_CYCLES = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       slice_scan_in;
  logic [31:0]       slice_scan_out;

  int          length [CHAINS];
  bit          inverting [CHAINS];
  logic [31:0] source_state [CHAINS];
  logic [31:0] expect_state [CHAINS];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  int          stage_checks [CHAINS];
  int          stage_in_wrong [CHAINS];
  int          stage_out_wrong [CHAINS];
  bit          last_sent [CHAINS];
  bit          last_slice_out [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];

  int    check_bits = 512;
  int    cycles = 0;
  int    simulated = 0;
  int    passed = 0;
  int    failed = 0;
  string table_file;

  // Both clocks at the 10 ns shift period
  always #(HALF_PERIOD_NS) clk = ~clk;

  // Design in shift mode
  // Every functional input is held at 0 and both resets inactive.
  generate
    if (TOP_LEVEL) begin : g_top
      jarosite_cte dut (
        .clk           (clk),
        .axi_clk       (clk),
        .rst_n         (1'b1),
        .axi_aresetn   (1'b1),
        .cr_valid      (16'd0),
        .cr_ready      (),
        .cr_data       (512'd0),
        .bnd_valid     (),
        .bnd_data      (),
        .upl_valid     (),
        .upl_ready     (2'd0),
        .upl_data      (),
        .grant_valid   (1'b0),
        .grant_ready   (),
        .grant_data    (40'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (16'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (16'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (scan_en),
        .test_mode     (test_mode)
      );

      // Tap the slice pins
      // The simulator resolves these names even in a generate branch that
      // is off, so the script defines SCAN_SHIFT_TOP only for the top build.
`ifdef SCAN_SHIFT_TOP
      assign slice_scan_in = {dut.\g_slice[7].u_slice .scan_in, dut.\g_slice[6].u_slice .scan_in,
        dut.\g_slice[5].u_slice .scan_in, dut.\g_slice[4].u_slice .scan_in, dut.\g_slice[3].u_slice .scan_in,
        dut.\g_slice[2].u_slice .scan_in, dut.\g_slice[1].u_slice .scan_in, dut.\g_slice[0].u_slice .scan_in};
      assign slice_scan_out = {dut.\g_slice[7].u_slice .scan_out, dut.\g_slice[6].u_slice .scan_out,
        dut.\g_slice[5].u_slice .scan_out, dut.\g_slice[4].u_slice .scan_out, dut.\g_slice[3].u_slice .scan_out,
        dut.\g_slice[2].u_slice .scan_out, dut.\g_slice[1].u_slice .scan_out, dut.\g_slice[0].u_slice .scan_out};
`endif
    end else begin : g_slice
      cte_slice dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .cr_valid      (2'd0),
        .cr_ready      (),
        .cr_data       (64'd0),
        .bnd_valid     (),
        .bnd_data      (),
        .up_valid      (),
        .up_ready      (1'b0),
        .up_data       (),
        .dn_valid      (1'b0),
        .dn_group      (9'd0),
        .dn_count      (24'd0),
        .cfg_req_valid (1'b0),
        .cfg_req_write (1'b0),
        .cfg_req_addr  (11'd0),
        .cfg_req_wdata (32'd0),
        .cfg_rsp_valid (),
        .cfg_rsp_error (),
        .cfg_rsp_rdata (),
        .init_done     (),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (scan_en),
        .test_mode     (test_mode)
      );
      assign slice_scan_in = '0;
      assign slice_scan_out = '0;
    end
  endgenerate

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] advance(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Find the delay and inversion that the output shows
  // This only describes a failing chain. The verdict uses the traced length.
  function automatic string measure(input int chain);
    bit aligned;
    for (int delay = 0; delay + 64 <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        aligned = 1'b1;
        for (int cycle = delay; cycle < cycles && aligned; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ polarity[0])) begin
            aligned = 1'b0;
          end
        end
        if (aligned) begin
          return $sformatf("the output follows the input %0d cycles late, %0s", delay,
            polarity ? "inverted" : "not inverted");
        end
      end
    end
    return "the output follows the input at no delay";
  endfunction

  // Check the top stages around a slice chain
  // The slice's scan input must repeat the top pin one cycle later, and the
  // top pin the slice's scan output one cycle later, both not inverted.
  function automatic void check_stages(input int chain, input int cycle);
    if (chain < SLICE_CHAINS && length[chain] > 0) begin
      if (cycle > 0) begin
        stage_checks[chain]++;
        if (slice_scan_in[chain] !== last_sent[chain]) begin
          stage_in_wrong[chain]++;
        end
        if (scan_out[chain] !== last_slice_out[chain]) begin
          stage_out_wrong[chain]++;
        end
      end
      last_slice_out[chain] = slice_scan_out[chain];
    end
  endfunction

  initial begin
    int handle;
    int count;
    int chain;
    int chain_length;
    int chain_parity;
    int longest;
    bit expected;

    // Read the traced chains
    // Each line gives a chain, its length in flops and its parity. Chains
    // that are not listed are not simulated.
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      inverting[k] = 1'b0;
      checked[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
      stage_checks[k] = 0;
      stage_in_wrong[k] = 0;
      stage_out_wrong[k] = 0;
    end
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift: FAIL no +chains=FILE given");
      $finish;
    end
    void'($value$plusargs("check_bits=%d", check_bits));
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("scan_shift: FAIL cannot read %0s", table_file);
      $finish;
    end
    longest = 0;
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %d\n", chain, chain_length, chain_parity);
      if (count != 3 || chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $display("scan_shift: FAIL unreadable line in %0s", table_file);
        $finish;
      end
      length[chain] = chain_length;
      inverting[chain] = chain_parity[0];
      simulated++;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(handle);
    cycles = longest + check_bits;
    if (simulated == 0 || cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d chains to simulate over %0d cycles", simulated, cycles);
      $finish;
    end
    $display("scan_shift: %0d chains, %0d cycles, %0d bits checked a chain", simulated, cycles, check_bits);

    // Seed one pattern a chain
    for (int k = 0; k < CHAINS; k++) begin
      source_state[k] = 32'h1357_9BDF ^ (32'h9E37_79B9 * (k + 1));
      expect_state[k] = source_state[k];
    end

    // Shift
    // Outputs are sampled and inputs driven at the falling edge, so the
    // bit driven before rising edge t leaves the chain before edge t + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0) begin
          seen[k][cycle] = scan_out[k];
          if (cycle >= length[k] && checked[k] < check_bits) begin
            expected = expect_state[k][0] ^ inverting[k];
            if (scan_out[k] !== expected) begin
              if (first_wrong[k] < 0) begin
                first_wrong[k] = checked[k];
              end
              wrong[k]++;
            end
            checked[k]++;
            expect_state[k] = advance(expect_state[k]);
          end
          check_stages(k, cycle);
          sent[k][cycle] = source_state[k][0];
          last_sent[k] = source_state[k][0];
          scan_in[k] = source_state[k][0];
          source_state[k] = advance(source_state[k]);
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Repeat the stage checks in functional mode
    // The stages capture on their data inputs then, which carry the same
    // nets as their scan inputs, so they must still pipe the chain.
    if (SLICE_CHAINS > 0) begin
      $display("scan_shift: functional mode for %0d cycles", FUNCTIONAL_CYCLES);
      @(negedge clk);
      scan_en = 1'b0;
      test_mode = 1'b0;
      for (int k = 0; k < SLICE_CHAINS; k++) begin
        last_slice_out[k] = slice_scan_out[k];
        last_sent[k] = scan_in[k];
      end
      for (int cycle = 1; cycle <= FUNCTIONAL_CYCLES; cycle++) begin
        @(negedge clk);
        for (int k = 0; k < SLICE_CHAINS; k++) begin
          check_stages(k, cycle);
          last_sent[k] = source_state[k][0];
          scan_in[k] = source_state[k][0];
          source_state[k] = advance(source_state[k]);
        end
      end
    end

    // Report every chain
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0) begin
        if (k < SLICE_CHAINS && (stage_in_wrong[k] != 0 || stage_out_wrong[k] != 0)) begin
          failed++;
          $display("scan_shift: FAIL chain %0d: the stage before the slice is wrong in %0d and the one after it in %0d of %0d cycles",
            k, stage_in_wrong[k], stage_out_wrong[k], stage_checks[k]);
        end else if (wrong[k] == 0 && checked[k] == check_bits) begin
          passed++;
          $display("scan_shift: PASS chain %0d: %0d flops, %0s, %0d bits checked%0s", k, length[k],
            inverting[k] ? "inverting" : "not inverting", checked[k],
            k < SLICE_CHAINS ? $sformatf(", stages in %0d cycles", stage_checks[k]) : "");
        end else begin
          failed++;
          $display("scan_shift: FAIL chain %0d: %0d flops %0s expected, %0d of %0d bits wrong from bit %0d, %0s",
            k, length[k], inverting[k] ? "inverting" : "not inverting", wrong[k], checked[k],
            first_wrong[k], measure(k));
        end
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
