// Jarosite-CTE top-level testbench
`timescale 1ns/1ps

module jarosite_cte_tb;

  localparam int RESET_GRACE = 16;
  localparam int AXI_GRACE = 8;
  localparam int INIT_MIN = 128;
  localparam longint WATCHDOG_CYCLES = 400000;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  real  period_ns = 1.1765;

  // Ports
  logic [15:0]   cr_valid = '0;
  logic [15:0]   cr_ready;
  logic [511:0]  cr_data = '0;
  logic [63:0]   bnd_valid;
  logic [1535:0] bnd_data;
  logic [1:0]    upl_valid;
  logic [1:0]    upl_ready = '0;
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
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;

  jarosite_cte dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_data(cr_data),
    .bnd_valid(bnd_valid),
    .bnd_data(bnd_data),
    .upl_valid(upl_valid),
    .upl_ready(upl_ready),
    .upl_data(upl_data),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  cte_ref_model model;

  string  test_name = "workload";
  string  fault_name = "none";
  longint faults_planted = 0;
  longint cycle = 0;
  bit     failed = 0;

  // Credit traffic settings
  bit        credit_on[16];
  int        credit_rate = 100;
  int        credit_mode = 0;
  int        credit_fixed[8];
  int        credit_lane_group[16];
  bit        credit_avoid[4096];
  int        credit_low_group = 0;
  int        credit_high_group = 511;
  int        credit_count_min = 0;
  int        credit_count_max = 511;
  int        credit_urgent = 0;
  bit [31:0] lane_queue[16][$];

  // Grant traffic settings
  bit        grant_on = 0;
  int        grant_rate = 100;
  int        grant_group_mode = 0;
  int        grant_group = 0;
  int        grant_class_mode = 0;
  int        grant_class = 0;
  int        grant_count_mode = 0;
  bit [39:0] grant_queue[$];
  int        probe_state = 1;
  int        probe_quiet = 0;

  // Uplink settings
  int        upl_mode = 0;
  int        upl_period = 8;
  int        upl_percent = 100;

  // Counters
  longint    credit_accepted = 0;
  longint    slice_accepted[8];
  longint    grant_accepted = 0;
  longint    cr_low_cycles = 0;
  longint    drains_seen = 0;
  longint    upl_carried = 0;
  longint    aged_seen = 0;
  bit        require_cr_ready = 0;

  // Reset tracking
  bit        core_in_reset = 1;
  longint    core_fall = 0;
  longint    core_rise = -1;
  bit        core_cleared = 0;
  bit        init_seen = 0;
  longint    init_edge = 0;
  bit        axi_in_reset = 1;
  longint    axi_fall = 0;

  // Output holding state
  bit [23:0] bnd_last[64];
  bit        bnd_known[64];
  bit [39:0] upl_last[2];
  bit        upl_known[2];
  bit        upl_waiting[2];
  bit [39:0] upl_waiting_data[2];

  // AXI4-Lite requests
  bit        request_write[$];
  bit [15:0] request_addr[$];
  bit [31:0] request_data[$];
  bit [3:0]  request_strobe[$];
  bit        request_together[$];
  int        request_id[$];
  int        next_id = 0;
  bit        result_done[4096];
  bit        result_accepted[4096];
  bit        result_abandoned[4096];
  bit [1:0]  result_resp[4096];
  bit [31:0] result_data[4096];
  longint    result_accept_edge[4096];
  longint    result_edge[4096];
  bit        axi_random_ready = 0;
  bit        axi_response_held = 0;

  // AXI4-Lite master state
  int        open_state = 0;
  int        open_id = 0;
  bit [1:0]  open_resp = 0;
  bit        open_core_reset = 0;
  longint    open_core_fall = 0;
  int        offer_write_id = -1;
  int        offer_read_id = -1;
  bit        b_waiting = 0;
  bit [1:0]  b_waiting_resp = 0;
  bit        r_waiting = 0;
  bit [33:0] r_waiting_value = 0;
  bit [1:0]  b_last = 0;
  bit        b_known = 0;
  bit [33:0] r_last = 0;
  bit        r_known = 0;
  int        slot_allow = 0;
  int        slot_seen = 0;
  int        slot_need = 0;

  // Stop with a reason
  function automatic void fail(string why);
    if (!failed) begin
      failed = 1;
      $display("[%0d] %s: %s", cycle, test_name, why);
      $display("BENCH FAIL %s", why);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Clock generation
  initial begin
    real low_ns;
    real high_ns;
    longint total_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1765;
    total_ps = longint'(period_ns * 1000.0);
    low_ns = real'(total_ps / 2) / 1000.0;
    high_ns = real'(total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) fail("watchdog expired");
  end

  // Bank of a group at four banks
  function automatic int bank_of(int group);
    bit [8:0] g = 9'(group);
    return int'(g[1:0] ^ g[3:2] ^ g[5:4] ^ g[7:6] ^ {1'b0, g[8]});
  endfunction

  function automatic bit [15:0] slice_addr(int s, int offset);
    return 16'(32'h4000 + s * 256 + offset);
  endfunction

  function automatic bit [15:0] group_addr(int s, int group, bit high);
    return 16'(32'h8000 + s * 4096 + group * 8 + (high ? 4 : 0));
  endfunction

  function automatic bit [15:0] class_addr(int k, bit high);
    return 16'(32'h0100 + k * 8 + (high ? 4 : 0));
  endfunction

  // Pack one message
  function automatic bit [31:0] credit_message(int group, int count, bit urgent);
    return {9'(group), 16'(count), urgent, 6'($urandom)};
  endfunction

  function automatic bit [39:0] grant_message(int group, longint count, int k);
    return {9'(group), 24'(count), 3'(k), 4'($urandom)};
  endfunction

  function automatic bit [31:0] random_credit(int lane);
    int s = lane / 2;
    int group;
    int count;
    case (credit_mode)
      1: group = credit_fixed[s];
      2: begin
        group = $urandom_range(511);
        for (int t = 0; t < 512 && credit_avoid[s * 512 + group]; t++) group = (group + 1) % 512;
      end
      3: group = $urandom_range(credit_high_group, credit_low_group);
      4: group = credit_lane_group[lane];
      5: begin
        group = credit_lane_group[lane] + $urandom_range(3);
        if ($urandom_range(1) == 1) group = group ^ 256;
      end
      default: group = $urandom_range(511);
    endcase
    count = $urandom_range(credit_count_max, credit_count_min);
    return credit_message(group, count, $urandom_range(999) < credit_urgent);
  endfunction

  function automatic bit [39:0] random_grant();
    int group;
    int k;
    longint count;
    int pick = $urandom_range(15);
    group = (grant_group_mode == 1) ? grant_group : $urandom_range(511);
    k = (grant_class_mode == 1) ? grant_class : $urandom_range(7);
    case (grant_count_mode)
      1: count = $urandom_range(20, 1);
      2: count = $urandom_range(4000, 1);
      default: begin
        if (pick == 0) count = 0;
        else if (pick < 5) count = $urandom_range(16, 1);
        else if (pick < 10) count = $urandom_range(65535, 17);
        else count = longint'($urandom) & 64'hFFFFFF;
      end
    endcase
    return grant_message(group, count, k);
  endfunction

  // Clear bench state at a core reset
  function automatic void core_clear();
    model.core_reset(cycle);
    core_cleared = 1;
    init_seen = 0;
    for (int j = 0; j < 64; j++) bnd_known[j] = 0;
    for (int l = 0; l < 2; l++) begin
      upl_known[l] = 0;
      upl_waiting[l] = 0;
    end
    slot_allow = 0;
    slot_seen = 0;
    slot_need = 0;
    probe_state = 1;
    grant_queue.delete();
  endfunction

  // Per-edge monitor and driver
  always @(posedge clk) begin
    if (!failed) step();
  end

  task automatic step();
    longint now = cycle;
    bit axi_edge = axi_clk;
    bit core_hold;
    bit grace;
    bit axi_hold;
    bit cr_taken[16];
    bit grant_taken;

    // Track the core reset
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_fall = now;
        core_cleared = 0;
        if (open_state != 0 && !open_core_reset) begin
          open_core_reset = 1;
          open_core_fall = now;
        end
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_rise = now;
    end
    if (!core_cleared && now >= core_fall + RESET_GRACE) core_clear();
    grace = now < core_fall + RESET_GRACE;
    core_hold = now >= core_fall + RESET_GRACE && (core_in_reset || now < core_rise + INIT_MIN);

    // Track the AXI4-Lite reset
    if (axi_edge) begin
      if (!axi_aresetn) begin
        if (!axi_in_reset) begin
          axi_in_reset = 1;
          axi_fall = now;
        end
        axi_abandon();
      end else begin
        axi_in_reset = 0;
      end
    end
    axi_hold = now >= axi_fall + AXI_GRACE && axi_in_reset;

    // Ready while held in reset
    if (core_hold) begin
      if (cr_ready != 0) fail($sformatf("cr_ready %h high during the core reset or initialization", cr_ready));
      if (grant_ready) fail("grant_ready high during the core reset or initialization");
      if (axi_edge && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI4-Lite ready high during the core reset or initialization");
    end
    if (axi_hold && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI4-Lite valid or ready high during the AXI4-Lite reset");

    // Initialization seen through grant_ready
    if (core_cleared && !core_in_reset && !init_seen && grant_ready && !grace) begin
      init_seen = 1;
      init_edge = now;
    end
    if (init_seen && now == init_edge + 4 && cr_ready != 16'hFFFF)
      fail($sformatf("cr_ready %h not high 4 cycles after grant_ready rose", cr_ready));

    // AXI4-Lite master
    if (axi_edge && axi_aresetn && !axi_in_reset) axi_step(now, core_hold, grace);

    // Uplink lanes
    uplink_step(now, grace);

    // Bundle lanes
    for (int s = 0; s < 8; s++) begin
      bit [7:0] valid = bnd_valid[8*s +: 8];
      bit [191:0] data = bnd_data[192*s +: 192];
      if (!grace && !model.bundles(s, valid, data, now - 1, 1'b0)) fail(model.error);
    end
    for (int j = 0; j < 64; j++) begin
      if (bnd_valid[j]) begin
        bnd_last[j] = bnd_data[24*j +: 24];
        bnd_known[j] = 1;
      end else if (bnd_known[j] && !grace && bnd_data[24*j +: 24] != bnd_last[j]) begin
        fail($sformatf("bnd_data lane %0d changes while its valid is low", j));
      end
    end

    // Credit lanes
    for (int i = 0; i < 16; i++) begin
      cr_taken[i] = cr_valid[i] && cr_ready[i];
      if (cr_taken[i] && !grace) begin
        bit [31:0] message = cr_data[32*i +: 32];
        int count = int'(message[22:7]);
        if (fault_name == "credit" && credit_accepted % 1000 == 999) begin
          count++;
          faults_planted++;
        end
        model.credit(i / 2, int'(message[31:23]), count, message[6], now);
        credit_accepted++;
        slice_accepted[i / 2]++;
      end
    end
    if (cr_ready != 16'hFFFF && !core_hold && !grace) cr_low_cycles++;
    if (require_cr_ready && cr_ready != 16'hFFFF) fail($sformatf("cr_ready %h falls under the sustained workload", cr_ready));

    // Grant lane
    grant_taken = grant_valid && grant_ready;
    if (grant_taken && !grace) begin
      longint count = longint'(grant_data[30:7]);
      if (fault_name == "grant" && grant_accepted % 100 == 99) begin
        count = count + 8;
        faults_planted++;
      end
      model.grant(int'(grant_data[39:31]), count, int'(grant_data[6:4]), now);
      grant_accepted++;
      if (model.states.size() > 400) fail("too many open weight hypotheses");
    end

    // Slots taken by weight accesses
    if (init_seen && !core_hold && !grace && !grant_ready) begin
      if (slot_seen < slot_allow) slot_seen++;
      else fail("grant_ready low with no weight access to make a slot for");
    end

    if (model.states.size() > 1 && now % 4 == 0) model.merge_states();

    drive(now, cr_taken, grant_taken);
    // Within the reset grace the bench offers nothing, because the bench's
    // own state may start anywhere (sign-off starts gate runs from random
    // values and all ones) until the reset has acted.
    if (grace) begin
      cr_valid <= '0;
      grant_valid <= 1'b0;
    end
    cycle = now + 1;
  endtask

  function automatic int lane_total();
    int total = 0;
    for (int i = 0; i < 16; i++) total += lane_queue[i].size();
    return total;
  endfunction

  // Uplink checks and drains
  task automatic uplink_step(longint now, bit grace);
    bit [39:0] taken[2];
    bit is_taken[2];
    for (int l = 0; l < 2; l++) begin
      bit [39:0] data = upl_data[40*l +: 40];
      is_taken[l] = 0;
      // Within the reset grace the lanes still show their power-up state,
      // which the reset has not yet reached through the synchronizer.
      if (grace) begin
        upl_waiting[l] = 0;
        upl_known[l] = 0;
        continue;
      end
      if (upl_waiting[l] && !grace && (!upl_valid[l] || data != upl_waiting_data[l]))
        fail($sformatf("upl lane %0d drops or changes its valid entry before the transfer", l));
      if (!upl_valid[l] && upl_known[l] && !grace && data != upl_last[l])
        fail($sformatf("upl_data lane %0d changes while its valid is low", l));
      upl_waiting[l] = 0;
      if (upl_valid[l]) begin
        if (data[2:0] != 0) fail($sformatf("upl lane %0d drives reserved bits %b", l, data[2:0]));
        if (upl_ready[l]) begin
          is_taken[l] = 1;
          if (fault_name == "uplink" && l == 1) faults_planted++;
          else upl_carried++;
          taken[l] = data;
          upl_last[l] = data;
          upl_known[l] = 1;
        end else begin
          upl_waiting[l] = 1;
          upl_waiting_data[l] = data;
        end
      end
    end
    if (is_taken[0] && is_taken[1] && taken[0][39:31] == taken[1][39:31] && taken[0][6:4] == taken[1][6:4]) begin
      if (!model.drain_pair(int'(taken[0][6:4]), int'(taken[0][39:31]), longint'(taken[0][30:7]), taken[0][3],
                            longint'(taken[1][30:7]), taken[1][3], now)) fail(model.error);
      drains_seen += 2;
      aged_seen += taken[0][3] + taken[1][3];
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (is_taken[l]) begin
          if (!model.drain(int'(taken[l][6:4]), int'(taken[l][39:31]), longint'(taken[l][30:7]), taken[l][3], now))
            fail(model.error);
          drains_seen++;
          aged_seen += taken[l][3];
        end
      end
    end
  endtask

  // Drop the open transaction at an AXI4-Lite reset
  function automatic void axi_abandon();
    if (open_state == 1) model.write_abandon(cycle);
    if (open_state == 2) model.read_abandon();
    if (open_state != 0) begin
      result_abandoned[open_id % 4096] = 1;
      result_done[open_id % 4096] = 1;
    end
    if (offer_write_id >= 0) begin
      result_abandoned[offer_write_id % 4096] = 1;
      result_done[offer_write_id % 4096] = 1;
    end
    if (offer_read_id >= 0) begin
      result_abandoned[offer_read_id % 4096] = 1;
      result_done[offer_read_id % 4096] = 1;
    end
    open_state = 0;
    open_core_reset = 0;
    offer_write_id = -1;
    offer_read_id = -1;
    b_waiting = 0;
    r_waiting = 0;
    b_known = 0;
    r_known = 0;
    slot_need = 0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  endfunction

  // One AXI4-Lite edge
  task automatic axi_step(longint now, bit core_hold, bit grace);
    bit write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
    bit read_taken = s_axi_arvalid && s_axi_arready;
    bit in_axi_grace = now < axi_fall + AXI_GRACE;

    if (s_axi_awready != s_axi_wready && !in_axi_grace)
      fail("s_axi_awready and s_axi_wready differ");

    // Hold rules of the response channels
    if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_waiting_resp))
      fail("s_axi_bvalid or s_axi_bresp changes before the response is taken");
    if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_waiting_value))
      fail("s_axi_rvalid or read data changes before the response is taken");
    if (!s_axi_bvalid && b_known && s_axi_bresp != b_last) fail("s_axi_bresp changes while s_axi_bvalid is low");
    if (!s_axi_rvalid && r_known && {s_axi_rresp, s_axi_rdata} != r_last)
      fail("read data changes while s_axi_rvalid is low");
    b_waiting = 0;
    r_waiting = 0;

    // Write response
    if (s_axi_bvalid) begin
      if (open_state != 1) begin
        if (!in_axi_grace) fail("s_axi_bvalid with no write open");
      end else if (s_axi_bready) begin
        axi_finish(now, s_axi_bresp, 32'h0, 1);
        b_last = s_axi_bresp;
        b_known = 1;
      end else begin
        b_waiting = 1;
        b_waiting_resp = s_axi_bresp;
      end
    end

    // Read response
    if (s_axi_rvalid) begin
      if (open_state != 2) begin
        if (!in_axi_grace) fail("s_axi_rvalid with no read open");
      end else if (s_axi_rready) begin
        axi_finish(now, s_axi_rresp, s_axi_rdata, 0);
        r_last = {s_axi_rresp, s_axi_rdata};
        r_known = 1;
      end else begin
        r_waiting = 1;
        r_waiting_value = {s_axi_rresp, s_axi_rdata};
      end
    end

    // Address accepted
    if (write_taken && read_taken) fail("a write and a read accepted on one edge");
    if ((write_taken || read_taken) && open_state != 0) fail("an address accepted while a transaction is open");
    if ((write_taken || read_taken) && core_hold) fail("an address accepted during the core reset or initialization");
    if (write_taken) begin
      int id = offer_write_id;
      open_state = 1;
      open_id = id;
      open_resp = cte_ref_model::response_of(1, s_axi_awaddr, s_axi_wstrb);
      open_core_reset = grace;
      open_core_fall = now - 8;
      result_accepted[id % 4096] = 1;
      result_accept_edge[id % 4096] = now;
      if (!grace) begin
        bit [31:0] data = s_axi_wdata;
        if (fault_name == "register" && s_axi_awaddr >= 16'h4000 && s_axi_awaddr < 16'h4800 && s_axi_awaddr[7:0] < 8'h20) begin
          data[4] = ~data[4];
          faults_planted++;
        end
        model.write_accept(s_axi_awaddr, data, s_axi_wstrb, now);
      end
      slot_allow = cte_ref_model::takes_slot(1, s_axi_awaddr, s_axi_wstrb);
      slot_need = slot_allow;
      slot_seen = 0;
      offer_write_id = -1;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end
    if (read_taken) begin
      int id = offer_read_id;
      open_state = 2;
      open_id = id;
      open_resp = cte_ref_model::response_of(0, s_axi_araddr, 4'hF);
      open_core_reset = grace;
      open_core_fall = now - 8;
      result_accepted[id % 4096] = 1;
      result_accept_edge[id % 4096] = now;
      if (!grace) model.read_accept(s_axi_araddr, now);
      slot_allow = cte_ref_model::takes_slot(0, s_axi_araddr, 4'hF);
      slot_need = slot_allow;
      slot_seen = 0;
      offer_read_id = -1;
      s_axi_arvalid <= 1'b0;
    end

    // Offer the next request
    if (offer_write_id < 0 && offer_read_id < 0 && request_id.size() > 0) begin
      bit together = request_together[0];
      axi_offer();
      if (together && request_id.size() > 0) axi_offer();
    end

    // Response ready
    if (axi_random_ready) begin
      s_axi_bready <= ($urandom_range(3) == 0);
      s_axi_rready <= ($urandom_range(3) == 0);
    end else if (axi_response_held) begin
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin
      s_axi_bready <= 1'b1;
      s_axi_rready <= 1'b1;
    end
  endtask

  task automatic axi_offer();
    int id = request_id.pop_front();
    bit write = request_write.pop_front();
    bit [15:0] addr = request_addr.pop_front();
    bit [31:0] data = request_data.pop_front();
    bit [3:0] strobe = request_strobe.pop_front();
    void'(request_together.pop_front());
    if (write) begin
      offer_write_id = id;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_awaddr <= addr;
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
    end else begin
      offer_read_id = id;
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= addr;
    end
  endtask

  // Response taken
  task automatic axi_finish(longint now, bit [1:0] resp, bit [31:0] rdata, bit write);
    int id = open_id % 4096;
    bit [31:0] expect_data;
    result_done[id] = 1;
    result_resp[id] = resp;
    result_data[id] = rdata;
    result_edge[id] = now;
    open_state = 0;
    if (open_core_reset) begin
      if (resp != 2'b10 && now - open_core_fall >= 8)
        fail($sformatf("transaction open at the core reset ends with response %b, not SLVERR", resp));
      if (resp == 2'b10 && !write && rdata != 0) fail("SLVERR read returns data that is not 0");
      open_core_reset = 0;
      return;
    end
    if (resp != open_resp) fail($sformatf("response %b to %s, expected %b", resp, write ? "a write" : "a read", open_resp));
    if (slot_seen != slot_need)
      fail($sformatf("grant_ready low for %0d cycles for one access, expected %0d", slot_seen, slot_need));
    slot_need = 0;
    slot_allow = 0;
    if (write) model.write_response(now);
    else if (!model.read_check(rdata, now, expect_data))
      fail($sformatf("read of %h returns %h, expected %h", model.open_addr, rdata, expect_data));
  endtask

  // Next inputs
  task automatic drive(longint now, bit cr_taken[16], bit grant_taken);
    bit [15:0] next_valid = cr_valid;
    bit [511:0] next_data = cr_data;
    for (int i = 0; i < 16; i++) begin
      if (cr_valid[i] && !cr_taken[i]) continue;
      if (lane_queue[i].size() > 0) begin
        next_valid[i] = 1'b1;
        next_data[32*i +: 32] = lane_queue[i].pop_front();
      end else if (credit_on[i] && $urandom_range(99) < credit_rate) begin
        next_valid[i] = 1'b1;
        next_data[32*i +: 32] = random_credit(i);
      end else begin
        next_valid[i] = 1'b0;
      end
    end
    cr_valid <= next_valid;
    cr_data <= next_data;

    // Grants, after a lone probe that measures the latency
    if (probe_state == 1 && grant_taken && grant_data[39:7] == grant_message_probe()[39:7]) begin
      probe_state = 2;
      probe_quiet = 14;
    end
    if (probe_state == 1) begin
      grant_valid <= 1'b1;
      grant_data <= grant_message_probe();
    end else if (grant_valid && !grant_taken) begin
      grant_valid <= 1'b1;
    end else if (probe_state == 2) begin
      grant_valid <= 1'b0;
      probe_quiet--;
      if (probe_quiet <= 0) probe_state = 0;
    end else if (grant_queue.size() > 0) begin
      grant_valid <= 1'b1;
      grant_data <= grant_queue.pop_front();
    end else if (grant_on && $urandom_range(99) < grant_rate) begin
      grant_valid <= 1'b1;
      grant_data <= random_grant();
    end else begin
      grant_valid <= 1'b0;
    end

    // Uplink ready
    case (upl_mode)
      1: upl_ready <= 2'b00;
      2: upl_ready <= (now % upl_period == 0) ? 2'b11 : 2'b00;
      3: upl_ready <= {$urandom_range(99) < upl_percent, $urandom_range(99) < upl_percent};
      4: upl_ready <= 2'b01;
      5: upl_ready <= 2'b10;
      6: begin
        case ((now / upl_period) % 4)
          1: upl_ready <= 2'b01;
          3: upl_ready <= 2'b10;
          default: upl_ready <= 2'b11;
        endcase
      end
      default: upl_ready <= 2'b11;
    endcase
  endtask

  function automatic bit [39:0] grant_message_probe();
    return {9'd1, 24'd64, 3'd0, 4'd0};
  endfunction

  // Sequencing helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_start(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strobe, bit together, output int id);
    id = next_id;
    next_id++;
    result_done[id % 4096] = 0;
    result_accepted[id % 4096] = 0;
    result_abandoned[id % 4096] = 0;
    request_id.push_back(id);
    request_write.push_back(write);
    request_addr.push_back(addr);
    request_data.push_back(data);
    request_strobe.push_back(strobe);
    request_together.push_back(together);
  endtask

  task automatic axi_wait(int id);
    int waited = 0;
    while (!result_done[id % 4096]) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail($sformatf("AXI4-Lite transaction %0d gets no response", id));
    end
  endtask

  task automatic axi_wait_accept(int id);
    int waited = 0;
    while (!result_accepted[id % 4096]) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail($sformatf("AXI4-Lite transaction %0d is never accepted", id));
    end
  endtask

  task automatic write_reg(bit [15:0] addr, bit [31:0] data);
    int id;
    axi_start(1, addr, data, 4'hF, 0, id);
    axi_wait(id);
  endtask

  task automatic write_strobe(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe);
    int id;
    axi_start(1, addr, data, strobe, 0, id);
    axi_wait(id);
  endtask

  task automatic read_reg(bit [15:0] addr, output bit [31:0] data);
    int id;
    axi_start(0, addr, 0, 4'hF, 0, id);
    axi_wait(id);
    data = result_data[id % 4096];
  endtask

  task automatic read_check(bit [15:0] addr);
    bit [31:0] data;
    read_reg(addr, data);
  endtask

  function automatic bit [55:0] weight_word(int w0, int w1, int w2, int w3, int w4, int w5, int w6, int w7);
    return {7'(w7), 7'(w6), 7'(w5), 7'(w4), 7'(w3), 7'(w2), 7'(w1), 7'(w0)};
  endfunction

  // Draw one weight of 64 to 112 and seven of 1 or 2
  function automatic bit [55:0] heavy_weights(int heavy);
    bit [55:0] word;
    for (int i = 0; i < 8; i++) word[7 * i +: 7] = 7'((i == heavy) ? $urandom_range(112, 64) : $urandom_range(2, 1));
    return word;
  endfunction

  task automatic set_group(int s, int group, bit [55:0] word, int pointer);
    write_reg(group_addr(s, group, 0), {4'b0, word[27:0]});
    write_reg(group_addr(s, group, 1), {1'b0, 3'(pointer), word[55:28]});
  endtask

  task automatic set_class(int k, bit [55:0] word, int pointer);
    write_reg(class_addr(k, 0), {4'b0, word[27:0]});
    write_reg(class_addr(k, 1), {1'b0, 3'(pointer), word[55:28]});
  endtask

  task automatic check(bit ok);
    if (!ok) fail(model.error);
  endtask

  task automatic wait_probe();
    int waited = 0;
    while (probe_state != 0 || !init_seen || !core_cleared) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("initialization or the probe grant does not finish");
    end
  endtask

  task automatic traffic_off();
    for (int i = 0; i < 16; i++) credit_on[i] = 0;
    grant_on = 0;
  endtask

  task automatic credits_on(int rate);
    for (int i = 0; i < 16; i++) credit_on[i] = 1;
    credit_rate = rate;
  endtask

  task automatic slices_on(bit [7:0] mask, int rate);
    for (int i = 0; i < 16; i++) credit_on[i] = mask[i / 2];
    credit_rate = rate;
  endtask

  // Wait until lanes and the uplink are quiet
  task automatic settle(int quiet_needed, int limit);
    int quiet = 0;
    int waited = 0;
    while (quiet < quiet_needed) begin
      @(posedge clk);
      waited++;
      if (upl_valid == 0 && cr_valid == 0 && !grant_valid && lane_total() == 0 && grant_queue.size() == 0) quiet++;
      else quiet = 0;
      if (waited > limit) fail($sformatf("outputs do not settle within %0d cycles", limit));
    end
  endtask

  // Flush every slice and wait for the flushes to finish
  task automatic flush_all(int limit);
    bit [31:0] data;
    int waited;
    for (int s = 0; s < 8; s++) begin
      write_reg(slice_addr(s, 8'h28), 32'h1);
      read_reg(slice_addr(s, 8'h28), data);
    end
    for (int s = 0; s < 8; s++) begin
      waited = 0;
      data = 1;
      while (data != 0) begin
        read_reg(slice_addr(s, 8'h28), data);
        waited++;
        if (waited > limit) fail($sformatf("flush of slice %0d does not finish", s));
      end
    end
  endtask

  task automatic conservation(string label);
    settle(80, 20000);
    check(model.check_settled(cycle, 0, 0));
    flush_all(2000);
    settle(80, 40000);
    check(model.check_empty());
    read_check(16'h0004);
    for (int s = 0; s < 8; s++) begin
      read_check(slice_addr(s, 8'h2C));
      read_check(slice_addr(s, 8'h30));
    end
    note($sformatf("%s: flush drained every credit, %0d drains in all", label, drains_seen));
  endtask

  // Reset of both domains at the start
  task automatic start_run();
    traffic_off();
    rst_n <= 1'b0;
    axi_aresetn <= 1'b0;
    cycles(10);
    @(posedge axi_clk);
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    wait_probe();
    note($sformatf("initialized, bundle latency %0d edges", model.max_latency));
  endtask

  task automatic core_pulse(int length);
    rst_n <= 1'b0;
    cycles(length);
    rst_n <= 1'b1;
  endtask

  task automatic axi_pulse(int length);
    @(posedge axi_clk);
    axi_aresetn <= 1'b0;
    repeat (length) @(posedge axi_clk);
    axi_aresetn <= 1'b1;
  endtask

  // Sustained workload
  task automatic run_workload();
    longint credit_start;
    longint grant_start;
    longint window = 3000;
    longint cycle_start;
    real credit_rate_seen;
    real grant_rate_seen;
    note("configuring thresholds and weights");
    for (int i = 0; i < 8; i++) write_reg(slice_addr(0, 4 * i), 32'(2400 + 700 * i));
    set_class(1, weight_word(20, 20, 20, 20, 12, 12, 12, 12), 3);
    set_class(2, weight_word(30, 0, 25, 0, 10, 0, 40, 5), 6);
    set_class(3, weight_word(0, 0, 0, 0, 0, 9, 0, 0), 0);
    set_class(4, weight_word(0, 0, 0, 0, 0, 0, 0, 0), 2);
    set_class(5, weight_word(100, 50, 0, 0, 0, 0, 0, 0), 1);
    set_class(7, weight_word(127, 127, 127, 127, 127, 127, 127, 127), 7);
    for (int g = 0; g < 6; g++) begin
      set_group(3, g, weight_word(g * 10, 64 - g * 10, 0, 3, 0, 0, g, 1), g);
      set_group(6, 100 + g, weight_word(0, 0, g, 0, 0, 0, 0, 0), 7 - g);
    end
    note("priming every entry with a count below its threshold");
    for (int sl = 0; sl < 8; sl++)
      for (int g = 0; g < 512; g++) lane_queue[2 * sl + g % 2].push_back(credit_message(g, $urandom_range(sl == 0 ? 2399 : 4095), 0));
    while (lane_total() != 0) @(posedge clk);
    note("traffic on every lane, a grant every cycle");
    credit_mode = 0;
    credit_count_min = 0;
    credit_count_max = 511;
    credit_urgent = 4;
    credits_on(100);
    grant_count_mode = 0;
    grant_group_mode = 0;
    grant_class_mode = 0;
    grant_rate = 100;
    grant_on = 1;
    cycles(300);
    require_cr_ready = 1;
    cycle_start = cycle;
    credit_start = credit_accepted;
    grant_start = grant_accepted;
    cycles(int'(window));
    require_cr_ready = 0;
    window = cycle - cycle_start;
    credit_rate_seen = real'(credit_accepted - credit_start) / real'(window);
    grant_rate_seen = real'(grant_accepted - grant_start) / real'(window);
    note($sformatf("window of %0d cycles: %0d credits, %0d grants, %0d drains so far",
                   window, credit_accepted - credit_start, grant_accepted - grant_start, drains_seen));
    $display("FIGURE credit_rate %0.3f", credit_rate_seen);
    $display("FIGURE grant_rate %0.3f", grant_rate_seen);
    $display("FIGURE grant_latency %0d", model.max_latency);
    if (credit_rate_seen < 16.0) fail("credit rate below 16 a cycle");
    if (grant_rate_seen < 1.0) fail("grant rate below 1 a cycle");
    if (model.max_latency > 12) fail("grant latency above 12 edges");
    traffic_off();
    read_check(16'h0004);
    for (int s = 0; s < 8; s++) read_check(slice_addr(s, 8'h2C));
    conservation("workload");
  endtask

  // Review findings on the credit path
  task automatic run_drains();
    bit [31:0] data;
    longint start;
    longint stall_low;
    int waiting;
    int waited;

    // R1 back-to-back updates across a threshold
    note("R1: threshold 100, count 90, then +20 and +5 back to back");
    for (int s = 0; s < 8; s++) write_reg(slice_addr(s, 8'h00), 32'd100);
    for (int s = 0; s < 8; s++) begin
      lane_queue[2 * s].push_back(credit_message(5, 90, 0));
      lane_queue[2 * s + 1].push_back(credit_message(6, 90, 0));
      lane_queue[2 * s].push_back(credit_message(7, 90, 0));
    end
    settle(40, 2000);
    check(model.check_settled(cycle, 0, 0));
    for (int s = 0; s < 8; s++) begin
      lane_queue[2 * s].push_back(credit_message(5, 20, 0));
      lane_queue[2 * s].push_back(credit_message(5, 5, 0));
    end
    settle(40, 2000);
    for (int s = 0; s < 8; s++) begin
      lane_queue[2 * s].push_back(credit_message(6, 20, 0));
      lane_queue[2 * s + 1].push_back(credit_message(6, 25, 0));
    end
    settle(40, 2000);
    for (int s = 0; s < 8; s++) begin
      lane_queue[2 * s].push_back(credit_message(7, 20, 0));
      lane_queue[2 * s].push_back(credit_message(7, 100, 0));
      lane_queue[2 * s + 1].push_back(credit_message(8, 90, 0));
      lane_queue[2 * s + 1].push_back(credit_message(8, 9, 0));
      lane_queue[2 * s + 1].push_back(credit_message(9, 0, 1));
      lane_queue[2 * s + 1].push_back(credit_message(10, 3, 1));
    end
    settle(40, 2000);
    check(model.check_settled(cycle, 0, 0));
    for (int s = 0; s < 8; s++) begin
      lane_queue[2 * s].push_back(credit_message(8, 1, 0));
      lane_queue[2 * s].push_back(credit_message(11, 5, 0));
      lane_queue[2 * s + 1].push_back(credit_message(12, 0, 0));
      lane_queue[2 * s + 1].push_back(credit_message(11, 6, 1));
    end
    settle(40, 2000);
    check(model.check_settled(cycle, 0, 0));
    for (int s = 0; s < 8; s++) begin
      int q = s * 512;
      if (model.drain_total[q + 5] != 1 || model.last_drain[q + 5] != 110 || model.pending_sum[q + 5] != 5)
        fail($sformatf("R1: slice %0d group 5 drains %0d times, last %0d, keeps %0d; expected one drain of 110 keeping 5",
                       s, model.drain_total[q + 5], model.last_drain[q + 5], model.pending_sum[q + 5]));
      if (model.drain_total[q + 6] != 1 || model.last_drain[q + 6] != 135 || model.pending_sum[q + 6] != 0)
        fail($sformatf("R1: slice %0d group 6 drains %0d times, last %0d; expected one drain of 135 from one merged update",
                       s, model.drain_total[q + 6], model.last_drain[q + 6]));
      if (model.drain_total[q + 7] != 2 || model.last_drain[q + 7] != 100 || model.pending_sum[q + 7] != 0)
        fail($sformatf("R1: slice %0d group 7 drains %0d times, last %0d; expected 110 then 100",
                       s, model.drain_total[q + 7], model.last_drain[q + 7]));
    end
    for (int s = 0; s < 8; s++) begin
      int q = s * 512;
      if (model.drain_total[q + 8] != 1 || model.last_drain[q + 8] != 100)
        fail($sformatf("R1: slice %0d group 8 drains %0d times, last %0d; expected 99 kept, then 100 drained at the threshold",
                       s, model.drain_total[q + 8], model.last_drain[q + 8]));
      if (model.drain_total[q + 9] != 0) fail($sformatf("R1: slice %0d drains an urgent credit of count 0", s));
      if (model.drain_total[q + 10] != 1 || model.last_drain[q + 10] != 3)
        fail($sformatf("R1: slice %0d group 10 drains %0d times; expected one urgent drain of 3", s, model.drain_total[q + 10]));
      if (model.drain_total[q + 11] != 1 || model.last_drain[q + 11] != 11)
        fail($sformatf("R1: slice %0d group 11 drains %0d times, last %0d; expected 11 from an urgent pair",
                       s, model.drain_total[q + 11], model.last_drain[q + 11]));
    end
    note("R1: every slice drains 110 and keeps 5, merges a same-cycle pair, and drains 110 then 100");
    note("R1: 99 is kept and 100 drained at a threshold of 100, urgent drains of 3 and of an urgent pair, none of 0");

    // R7 flush with every entry holding credits
    note("R7: one credit for every group of every slice, then a flush");
    for (int s = 0; s < 8; s++)
      for (int g = 0; g < 512; g++) lane_queue[2 * s + g % 2].push_back(credit_message(g, $urandom_range(7, 1), 0));
    start = drains_seen;
    conservation("R7");
    if (drains_seen - start < 4096) fail($sformatf("R7: %0d drains for 4096 filled entries", drains_seen - start));

    // R6 incast with the sweep on
    note("R6: one group on both lanes of every slice");
    for (int s = 0; s < 8; s++) write_reg(slice_addr(s, 8'h1C), 32'h0008_0000);
    credit_mode = 1;
    for (int s = 0; s < 8; s++) credit_fixed[s] = 448 + 7 * s;
    credit_count_min = 0;
    credit_count_max = 65535;
    credit_urgent = 0;
    credits_on(100);
    cycles(200);
    for (int s = 0; s < 8; s++) slice_accepted[s] = 0;
    start = cycle;
    cycles(1500);
    start = cycle - start;
    for (int s = 0; s < 8; s++) begin
      real rate = real'(slice_accepted[s]) / real'(start);
      if (slice_accepted[s] < 2 * start) fail($sformatf("R6: slice %0d accepts %0.3f messages a cycle under incast", s, rate));
    end
    note($sformatf("R6: every slice accepts %0.3f messages a cycle over %0d cycles", real'(slice_accepted[0]) / real'(start), start));
    note("R6: incast held behind a stalled uplink for 400 cycles");
    upl_mode = 1;
    cycles(400);
    traffic_off();
    upl_mode = 0;
    settle(40, 4000);
    check(model.check_settled(cycle, 0, 0));

    // Large counts in every bank
    // Four consecutive groups fall in the four banks, and bit 8 moves a group to the high half of its word.
    note("counts up to 65535 in both halves of every bank, low-half thresholds near the clamp");
    for (int s = 0; s < 8; s++) begin
      int low_group = (20 + 29 * s) & 9'h1FC;
      credit_lane_group[2 * s] = low_group;
      credit_lane_group[2 * s + 1] = low_group;
      write_reg(slice_addr(s, 4 * (low_group / 64)), 32'h00E0_0000);
      write_reg(slice_addr(s, 4 * ((low_group ^ 9'h100) / 64)), 32'h0050_0000);
    end
    credit_mode = 5;
    credit_count_min = 30000;
    credit_count_max = 65535;
    credits_on(100);
    cycles(2000);
    traffic_off();
    settle(40, 4000);
    check(model.check_settled(cycle, 0, 0));
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 4; b++) begin
        int q = s * 512 + ((20 + 29 * s) & 9'h1FC) + b;
        if (model.drain_total[q] < 1) fail($sformatf("slice %0d group %0d drains its large low-half count fewer than once", s, q % 512));
        if (model.drain_total[q ^ 256] < 2) fail($sformatf("slice %0d group %0d drains its large high-half count fewer than twice", s, (q ^ 256) % 512));
      end
    end
    note("both halves of every bank drained at their thresholds");

    // R6 incast with every update drained
    note("R6: incast with threshold 1 and a random-ready uplink, so every update of a slice drains to one group");
    for (int s = 0; s < 8; s++) write_reg(slice_addr(s, 8'h1C), 32'h0000_0001);
    credit_mode = 1;
    credit_count_min = 1;
    credit_count_max = 65535;
    upl_mode = 3;
    upl_percent = 50;
    credits_on(100);
    cycles(1500);
    traffic_off();
    upl_mode = 0;
    settle(40, 8000);
    check(model.check_settled(cycle, 0, 0));
    note($sformatf("R6: %0d drains so far, each matched in order", drains_seen));

    // Flush held up in one bank
    for (int b = 0; b < 4; b++) begin
      bit [31:0] data;
      note($sformatf("flush with only bank %0d filled and the uplink stalled", b));
      for (int s = 0; s < 8; s++)
        for (int g = 0; g < 512; g++)
          if (bank_of(g) == b && g / 64 != 7 && g / 64 != 0) lane_queue[2 * s + g % 2].push_back(credit_message(g, $urandom_range(50, 1), 0));
      settle(20, 2000);
      upl_mode = 1;
      for (int s = 0; s < 8; s++) write_reg(slice_addr(s, 8'h28), 32'h1);
      for (int i = 0; i < 24; i++) begin
        read_reg(slice_addr(i % 8, 8'h28), data);
        if (data != 1) fail($sformatf("slice %0d reports its flush done while bank %0d is held by the stalled uplink", i % 8, b));
      end
      upl_mode = 0;
      flush_all(2000);
      settle(40, 8000);
      check(model.check_empty());
    end

    // R5 and R8 long uplink stall with urgent credits
    note("R5: uplink stalled for 3000 cycles under full traffic");
    credit_mode = 0;
    credit_count_max = 511;
    credit_urgent = 20;
    credits_on(100);
    upl_mode = 1;
    stall_low = cr_low_cycles;
    cycles(3000);
    traffic_off();
    stall_low = cr_low_cycles - stall_low;
    if (stall_low == 0) fail("R5: cr_ready never falls while the uplink is stalled");
    waiting = model.urgent_waiting();
    note($sformatf("R5: cr_ready low in %0d of 3000 stalled cycles, %0d urgent groups waiting", stall_low, waiting));
    upl_mode = 0;
    waited = 0;
    while (model.urgent_waiting() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("R8: urgent credits not drained within 3000 cycles of the uplink release");
    end
    note($sformatf("R8: urgent drains all out %0d cycles after the release", waited));
    conservation("R5");
  endtask

  // Split rule cases
  task automatic grant_series(int group, int k);
    longint counts[18] = '{1, 1, 1, 1, 1, 1, 2, 3, 5, 7, 127, 128, 129, 1000, 65535, 16777215, 0, 1};
    longint carries[12] = '{24'hFFFFFF, 24'hFFFFFE, 24'h7FFFFF, 24'h800000, 24'h800001, 24'hFFFF80,
                            24'h00FFFF, 24'hAAAAAA, 24'h555555, 24'h3FFFFF, 24'hFFF000, 24'h0FFFFF};
    foreach (counts[i]) grant_queue.push_back(grant_message(group, counts[i], k));
    foreach (carries[i]) grant_queue.push_back(grant_message(group, carries[i], k));
    for (int i = 0; i < 6; i++) grant_queue.push_back(grant_message(group, $urandom_range(100000, 1), k));
  endtask

  task automatic large_grants(int group, int k, int number);
    for (int i = 0; i < number; i++) grant_queue.push_back(grant_message(group, $urandom_range(24'hFFFFFF, 24'h100000), k));
  endtask

  task automatic run_split();
    // R2 in the slice
    note("R2: group weight cases in slice 2");
    set_class(1, weight_word(0, 0, 1, 0, 0, 0, 0, 0), 0);
    set_group(2, 10, weight_word(64, 64, 0, 0, 0, 0, 0, 0), 0);
    set_group(2, 11, weight_word(0, 0, 0, 0, 0, 0, 9, 0), 3);
    set_group(2, 12, weight_word(10, 20, 30, 0, 0, 0, 0, 5), 5);
    set_group(2, 13, weight_word(100, 0, 0, 28, 0, 0, 0, 0), 2);
    set_group(2, 14, weight_word(100, 0, 0, 28, 0, 1, 0, 0), 4);
    set_group(2, 15, weight_word(0, 0, 0, 0, 0, 0, 0, 0), 6);
    set_group(2, 16, weight_word(127, 1, 0, 0, 0, 0, 0, 0), 1);
    set_group(2, 17, weight_word(3, 5, 7, 9, 11, 13, 15, 65), 0);
    set_group(2, 18, weight_word(63, 31, 15, 7, 3, 1, 1, 7), 5);
    set_group(2, 19, weight_word(127, 0, 0, 0, 0, 0, 0, 0), 2);
    for (int g = 10; g < 14; g++) grant_series(g, 1);
    for (int g = 16; g < 20; g++) grant_series(g, 1);
    settle(20, 2000);
    read_check(slice_addr(2, 8'h2C));
    read_check(group_addr(2, 10, 1));
    read_check(group_addr(2, 12, 1));
    grant_series(14, 1);
    settle(20, 2000);
    read_check(slice_addr(2, 8'h2C));
    write_reg(slice_addr(2, 8'h2C), 32'h0);
    read_check(slice_addr(2, 8'h2C));
    write_reg(slice_addr(2, 8'h2C), 32'h1);
    read_check(slice_addr(2, 8'h2C));
    grant_series(15, 1);
    settle(20, 2000);
    read_check(slice_addr(2, 8'h2C));
    write_reg(slice_addr(2, 8'h2C), 32'h2);
    read_check(slice_addr(2, 8'h2C));
    read_check(group_addr(2, 15, 1));
    read_check(16'h0004);
    note("R2: slice split cases checked, over and zero flags set and cleared");

    // R2 carry chains in every slice
    // Class 1 sends a whole grant to one slice. A weight of 64 or more on a bundle that is not the
    // target reaches the top bits of its product, and large counts give long carry runs there.
    note("R2: one heavy bundle weight at a time in every slice, large counts");
    for (int s = 0; s < 8; s++) begin
      set_class(1, 56'(1) << (7 * s), 0);
      for (int j = 0; j < 8; j++) set_group(s, 60 + j, heavy_weights(j), (j + 1) % 8);
      set_group(s, 68, weight_word(15, 13, 11, 7, 15, 13, 11, 7), s);
      for (int j = 0; j < 8; j++) large_grants(60 + j, 1, 24);
      grant_series(68, 1);
      settle(20, 2000);
    end
    note("R2: every slice split its carry cases");

    // R2 in the spine
    note("R2: class weight cases in the spine");
    set_class(2, weight_word(64, 64, 0, 0, 0, 0, 0, 0), 0);
    set_class(3, weight_word(0, 0, 0, 0, 0, 77, 0, 0), 1);
    set_class(4, weight_word(10, 0, 20, 0, 30, 0, 5, 1), 7);
    set_class(5, weight_word(16, 16, 16, 16, 16, 16, 16, 16), 3);
    for (int k = 2; k < 6; k++) grant_series(30 + k, k);
    settle(20, 2000);
    set_class(3, weight_word(127, 1, 0, 0, 0, 0, 0, 0), 1);
    set_class(4, weight_word(3, 5, 7, 9, 11, 13, 15, 65), 6);
    set_class(5, weight_word(63, 31, 15, 7, 3, 1, 1, 7), 3);
    for (int k = 3; k < 6; k++) grant_series(50 + k, k);
    settle(20, 2000);
    read_check(16'h0004);
    read_check(class_addr(2, 1));
    for (int j = 0; j < 8; j++) begin
      set_class(3, heavy_weights(j), (j + 1) % 8);
      large_grants(70 + j, 3, 24);
      settle(20, 2000);
    end
    set_class(6, weight_word(127, 127, 0, 0, 0, 0, 0, 0), 2);
    grant_series(40, 6);
    settle(20, 2000);
    read_check(16'h0004);
    write_reg(16'h0004, 32'h0000_00FF);
    read_check(16'h0004);
    write_reg(16'h0004, 32'h0000_0100);
    read_check(16'h0004);
    set_class(7, weight_word(0, 0, 0, 0, 0, 0, 0, 0), 5);
    grant_series(41, 7);
    settle(20, 2000);
    read_check(16'h0004);
    write_reg(16'h0004, 32'h0000_0200);
    read_check(16'h0004);
    read_check(class_addr(7, 1));
    note("R2: spine split cases checked");

    // R9 weight rewrites under a grant a cycle
    note("R9: group 20 of slice 4 rewritten under a grant a cycle");
    grant_group_mode = 1;
    grant_group = 20;
    grant_class_mode = 1;
    grant_class = 0;
    grant_count_mode = 2;
    grant_on = 1;
    cycles(20);
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0) set_group(4, 20, weight_word(32, 32, 32, 32, 0, 0, 0, 0), (3 * i) % 8);
      else set_group(4, 20, weight_word(16, 16, 16, 16, 16, 16, 16, 16), i % 8);
      if (i % 4 == 3) read_check(group_addr(4, 20, 1));
    end
    grant_on = 0;
    settle(20, 2000);
    read_check(slice_addr(4, 8'h2C));
    note("R9: class 0 rewritten under a grant a cycle");
    grant_group_mode = 0;
    grant_on = 1;
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) set_class(0, weight_word(32, 32, 32, 32, 0, 0, 0, 0), (5 * i) % 8);
      else set_class(0, weight_word(16, 16, 16, 16, 16, 16, 16, 16), i % 8);
      if (i % 4 == 3) read_check(class_addr(0, 1));
    end
    grant_on = 0;
    settle(20, 2000);
    read_check(16'h0004);
    for (int s = 0; s < 8; s++) read_check(slice_addr(s, 8'h2C));
    note($sformatf("R9: every grant matched the old or the new weights, %0d states left", model.states.size()));
  endtask

  // Core reset cases
  task automatic run_core_reset();
    int id;
    int first;
    longint start;
    note("traffic with a grant a cycle, then a one-cycle core reset with a write open");
    write_reg(slice_addr(1, 8'h08), 32'h800);
    set_group(0, 40, weight_word(0, 0, 0, 64, 64, 0, 0, 0), 2);
    set_class(2, weight_word(0, 0, 0, 0, 64, 64, 0, 0), 1);
    credit_count_max = 511;
    credit_urgent = 10;
    credits_on(100);
    grant_on = 1;
    cycles(400);
    axi_start(1, slice_addr(1, 8'h0C), 32'h1234, 4'hF, 0, id);
    axi_wait_accept(id);
    core_pulse(1);
    axi_start(1, group_addr(0, 40, 1), {1'b0, 3'd5, 28'h0204081}, 4'hF, 0, first);
    axi_wait(id);
    note($sformatf("R4: write open at the core reset answered %b", result_resp[id % 4096]));
    axi_wait(first);
    wait_probe();
    note($sformatf("R3: grant, write and credits taken in the first cycle after the reset, write answered %b",
                   result_resp[first % 4096]));
    read_check(group_addr(0, 40, 0));
    read_check(group_addr(0, 40, 1));
    read_check(slice_addr(1, 8'h08));
    read_check(slice_addr(1, 8'h0C));
    read_check(class_addr(2, 0));
    read_check(class_addr(2, 1));
    read_check(16'h0004);
    cycles(300);

    note("a long core reset with a weight read open");
    axi_start(0, group_addr(3, 100, 1), 0, 4'hF, 0, id);
    axi_wait_accept(id);
    core_pulse(40);
    axi_wait(id);
    note($sformatf("R4: read open at the core reset answered %b", result_resp[id % 4096]));
    wait_probe();
    cycles(300);

    note("every entry of every slice filled, then a core reset with only an AXI4-Lite access waiting");
    traffic_off();
    settle(20, 4000);

    // Fill every entry before the reset
    for (int s = 0; s < 8; s++)
      for (int g = 0; g < 512; g++) lane_queue[2 * s + g % 2].push_back(credit_message(g, $urandom_range(4095, 1), 0));
    while (lane_total() != 0) @(posedge clk);
    settle(20, 4000);
    core_pulse(3);
    cycles(RESET_GRACE + 4);
    axi_start(0, slice_addr(6, 8'h20), 0, 4'hF, 0, first);
    axi_wait(first);
    wait_probe();

    // Flush the freshly initialized slices
    start = drains_seen;
    flush_all(2000);
    settle(40, 4000);
    if (drains_seen != start) fail($sformatf("%0d drains after a core reset with no credit accepted", drains_seen - start));
    note("flush after the reset finds every entry empty");
    credits_on(100);
    grant_on = 1;
    cycles(300);
    traffic_off();
    conservation("core reset");
  endtask

  // AXI4-Lite reset cases
  task automatic run_axi_reset();
    int id;
    int first;
    note("traffic at part rate, then a one-cycle AXI4-Lite reset with a write open");
    credit_count_max = 511;
    credit_urgent = 10;
    credits_on(60);
    grant_rate = 70;
    grant_on = 1;
    upl_mode = 3;
    upl_percent = 80;
    cycles(300);
    axi_start(1, slice_addr(3, 8'h08), 32'h900, 4'hF, 0, id);
    axi_wait_accept(id);
    axi_pulse(1);
    axi_start(0, 16'h0000, 0, 4'hF, 0, first);
    axi_wait(first);
    if (result_abandoned[first % 4096]) fail("first read after the AXI4-Lite reset abandoned");
    note("R4: first read after the AXI4-Lite reset answered with its own data");
    read_check(slice_addr(3, 8'h08));
    cycles(200);

    note("a longer AXI4-Lite reset with a weight read open");
    axi_start(0, group_addr(5, 77, 0), 0, 4'hF, 0, id);
    axi_wait_accept(id);
    axi_pulse(6);
    axi_start(1, slice_addr(5, 8'h00), 32'h2000, 4'hF, 0, first);
    axi_wait(first);
    if (result_resp[first % 4096] != 2'b00) fail("first write after the AXI4-Lite reset not OKAY");
    read_check(slice_addr(5, 8'h00));
    read_check(group_addr(5, 77, 1));
    cycles(200);

    note("an AXI4-Lite reset while a read is offered");
    grant_rate = 100;
    axi_start(1, slice_addr(2, 8'h24), 32'd200, 4'hF, 0, id);
    axi_wait(id);
    axi_start(0, slice_addr(2, 8'h24), 0, 4'hF, 0, id);
    axi_pulse(2);
    axi_wait(id);
    axi_start(0, slice_addr(2, 8'h24), 0, 4'hF, 0, first);
    axi_wait(first);
    axi_reset_untransferred();
    axi_reset_response_held();
    traffic_off();
    upl_mode = 0;
    note("core traffic ran through every AXI4-Lite reset");
    conservation("AXI4-Lite reset");
  endtask

  // Reset the master after the slave raises its ready, before any transfer
  // The pin and the valids fall together half an axi_clk period after the
  // ready edge, as a master does when its own reset arrives. Pin changes are
  // kept off the axi_clk edges, so the design and the monitor see one level.
  task automatic axi_reset_before_transfer(bit write, bit [15:0] addr, bit [31:0] data);
    int id;
    int waited = 0;
    axi_start(write, addr, data, 4'hF, 0, id);

    // Wait for the ready edge
    do begin
      @(negedge axi_clk);
      waited++;
      if (waited > 2000) fail("the offered request never sees its ready");
    end while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready));
    if (!grant_ready) fail("grant_ready low at the ready edge");

    // Drop the valids and hold the pin low over three edges
    axi_aresetn <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    repeat (3) @(posedge axi_clk);
    @(negedge axi_clk);
    axi_aresetn <= 1'b1;
    axi_wait(id);
    if (!result_abandoned[id % 4096] || result_accepted[id % 4096]) fail("the offered request is taken during the reset");
  endtask

  task automatic axi_reset_untransferred();
    bit [15:0] addr = group_addr(1, 301, 1);
    bit [31:0] data;
    note("AXI4-Lite reset after the ready edge of a weight write, the valids dropped before the transfer");
    write_reg(addr, 32'h42A6_F6FB);
    axi_reset_before_transfer(1, addr, 32'h4D59_0904);
    read_reg(addr, data);
    if (data[27:0] != 28'h2A6_F6FB)
      fail($sformatf("weight word reads %h after a write that never transferred, expected weights of 42a6f6fb", data));
    note($sformatf("write not transferred and not performed, word reads %h", data));

    note("AXI4-Lite reset after the ready edge of a weight read, the valid dropped before the transfer");
    axi_reset_before_transfer(0, addr, 32'h0);
    cycles(100);
    read_check(addr);
    note("read not transferred took no grant slot");
  endtask

  // Hold a response through AXI4-Lite resets
  // The pin falls a quarter axi_clk period before an edge and rises half a
  // period after the eighth. A response valid seen high at any of those
  // edges counts.
  task automatic axi_reset_response_held();
    int id;
    int edges = 0;
    int high_edges = 0;
    int waited;
    bit write;
    note("responses held with their ready low through 16 AXI4-Lite resets");
    for (int i = 0; i < 16; i++) begin
      write = i % 2;
      axi_response_held = 1;
      if (write) axi_start(1, 16'h0004, 32'h0, 4'hF, 0, id);
      else axi_start(0, 16'h0000, 0, 4'hF, 0, id);

      // Wait for the response to be presented
      waited = 0;
      while (!(write ? s_axi_bvalid : s_axi_rvalid)) begin
        @(posedge axi_clk);
        waited++;
        if (waited > 2000) fail("no response presented before the reset");
      end
      repeat (i % 3) @(posedge axi_clk);

      // Reset with the response held
      @(negedge axi_clk);
      @(negedge clk);
      axi_aresetn <= 1'b0;
      repeat (8) begin
        @(posedge axi_clk);
        edges++;
        if (s_axi_bvalid || s_axi_rvalid) high_edges++;
      end
      @(negedge axi_clk);
      axi_aresetn <= 1'b1;
      axi_response_held = 0;
      axi_wait(id);
    end
    if (high_edges != 0)
      fail($sformatf("s_axi_bvalid or s_axi_rvalid high at %0d of %0d axi_clk edges with axi_aresetn low", high_edges, edges));
    note($sformatf("s_axi_bvalid and s_axi_rvalid low at all %0d axi_clk edges with axi_aresetn low", edges));
    read_check(16'h0000);
  endtask

  // Configuration racing traffic
  task automatic run_race();
    int stall_periods[6] = '{3, 17, 40, 90, 7, 250};
    bit [7:0] rate_slices[2] = '{8'b1010_0101, 8'hFF};
    note("threshold writes under traffic");
    credit_mode = 3;
    credit_low_group = 0;
    credit_high_group = 127;
    credit_count_max = 511;
    credit_urgent = 0;
    upl_mode = 3;
    upl_percent = 60;
    credits_on(100);
    for (int i = 0; i < 24; i++) write_reg(slice_addr(i % 8, 4 * ((i / 8) % 2)), 32'($urandom_range(3000, 300)));
    note("uplink lane 0 alone, then lane 1 alone");
    upl_mode = 4;
    cycles(600);
    upl_mode = 5;
    cycles(600);
    traffic_off();
    upl_mode = 0;
    settle(60, 8000);
    check(model.check_settled(cycle, 0, 0));
    note("thresholds changed under traffic, every drain matched an old or new threshold");

    // Uplink lanes stalled in turn
    // With one group a slice and threshold 1 every update drains to that group, so any drain that
    // overtakes an earlier one of its slice breaks the run order that the model checks.
    note("one group a slice at threshold 1, uplink lanes stalled one at a time");
    for (int s = 0; s < 8; s++) begin
      credit_fixed[s] = 448 + 7 * s;
      write_reg(slice_addr(s, 8'h1C), 32'h1);
    end
    credit_mode = 1;
    credit_count_min = 1;
    credit_count_max = 65535;
    upl_mode = 6;

    // Stall each lane in turn, short and long
    foreach (stall_periods[i]) begin
      bit [7:0] active = (i % 2 == 0) ? 8'hFF : 8'(8'h49 << (i / 2));
      upl_period = stall_periods[i];
      slices_on(active, 100);
      cycles(8 * stall_periods[i] + 100);
      traffic_off();
      settle(20, 8000);
      note($sformatf("stalls of %0d cycles with slices %b active, %0d drains so far in order", stall_periods[i], active, drains_seen));
    end
    upl_mode = 0;
    check(model.check_settled(cycle, 0, 0));

    // Measure the uplink rate with both lanes free
    foreach (rate_slices[i]) begin
      longint carried;
      longint window_start;
      real rate;
      slices_on(rate_slices[i], 100);
      cycles(100);
      carried = upl_carried;
      window_start = cycle;
      cycles(400);
      rate = real'(upl_carried - carried) / real'(cycle - window_start);
      traffic_off();
      settle(20, 8000);
      note($sformatf("slices %b carried at %0.3f entries a cycle", rate_slices[i], rate));
      if (rate < 1.9) fail($sformatf("uplink carries %0.3f entries a cycle from slices %b with both lanes free", rate, rate_slices[i]));
    end

    // One slice alone
    // A slice alone leaves one uplink lane idle, and its drains must still leave fast enough to keep cr_ready high.
    note("each slice alone at two messages a cycle over every group, drains well within the uplink");
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 8; t++) if (t < 2 || t == 7) write_reg(slice_addr(s, 4 * t), 32'h1000);

    // Prime every entry below its threshold
    for (int s = 0; s < 8; s++)
      for (int g = 0; g < 512; g++) lane_queue[2 * s + g % 2].push_back(credit_message(g, $urandom_range(4095), 0));
    while (lane_total() != 0) @(posedge clk);
    credit_mode = 0;
    credit_count_min = 0;
    credit_count_max = 1535;

    // Run each slice in turn
    for (int s = 0; s < 8; s++) begin
      longint carried = upl_carried;
      slices_on(8'(1) << s, 100);
      cycles(50);
      require_cr_ready = 1;
      cycles(300);
      require_cr_ready = 0;
      traffic_off();
      note($sformatf("slice %0d alone kept cr_ready high for 300 cycles, %0d drains carried", s, upl_carried - carried));
    end
    settle(40, 8000);
    check(model.check_settled(cycle, 0, 0));
    credit_count_max = 511;

    note("group 33 of slice 6 rewritten under a grant a cycle");
    grant_group_mode = 1;
    grant_group = 33;
    grant_class_mode = 1;
    grant_class = 0;
    grant_count_mode = 1;
    grant_on = 1;
    cycles(20);
    for (int i = 0; i < 16; i++) begin
      case (i % 3)
        0: set_group(6, 33, weight_word(10, 20, 30, 0, 0, 0, 0, 5), (3 * i + 1) % 8);
        1: set_group(6, 33, weight_word(0, 40, 0, 40, 0, 40, 0, 0), (5 * i) % 8);
        default: write_reg(group_addr(6, 33, 1), {1'b0, 3'(i % 8), 7'd16, 7'd16, 7'd16, 7'd16});
      endcase
      read_check(group_addr(6, 33, 1 - i % 2));
    end
    grant_on = 0;
    settle(20, 2000);

    note("class 3 rewritten under a grant a cycle");
    grant_group_mode = 0;
    grant_class = 3;
    grant_count_mode = 0;
    grant_on = 1;
    for (int i = 0; i < 8; i++) begin
      set_class(3, weight_word(i, 16, 16, 16, 16, 16, 16, 16 - i), (3 * i) % 8);
      read_check(class_addr(3, 1));
    end
    grant_on = 0;
    settle(20, 2000);

    note("zero and over-128 weights under traffic");
    set_group(1, 50, weight_word(0, 0, 0, 0, 0, 0, 0, 0), 4);
    set_group(1, 51, weight_word(100, 100, 0, 0, 0, 0, 0, 0), 1);
    set_class(5, weight_word(127, 0, 0, 127, 0, 0, 0, 0), 3);
    set_class(6, weight_word(0, 0, 0, 0, 0, 0, 0, 0), 6);
    grant_class_mode = 0;
    grant_group_mode = 0;
    grant_on = 1;
    credit_mode = 0;
    credits_on(100);
    for (int i = 0; i < 60; i++) grant_queue.push_back(grant_message(50 + i % 2, $urandom_range(5000, 1), 0));
    cycles(200);
    read_check(16'h0004);
    read_check(slice_addr(1, 8'h2C));
    write_reg(16'h0004, 32'h300);
    write_reg(slice_addr(1, 8'h2C), 32'h3);
    cycles(200);
    traffic_off();
    settle(20, 4000);
    read_check(16'h0004);
    read_check(slice_addr(1, 8'h2C));
    read_check(group_addr(1, 50, 1));

    note("flush with a half-rate uplink");
    traffic_off();
    upl_mode = 3;
    upl_percent = 50;
    settle(40, 8000);
    flush_all(4000);
    upl_mode = 0;
    conservation("race");
  endtask

  // Age sweep under a congested uplink
  task automatic run_sweep();
    longint bound;
    longint accepted_at[8];
    longint worst = 0;
    int waited;
    int held[8];
    note("AGE_INTERVAL 2 and MAX_AGE 3 in every slice");
    for (int s = 0; s < 8; s++) begin
      write_reg(slice_addr(s, 8'h20), 32'd2);
      write_reg(slice_addr(s, 8'h24), 32'd3);
    end
    // Allow a full sweep period for the first visit, and one drain in 32 cycles for up to 180 drains queued ahead.
    bound = 3 * 64 * 2 + 64 * 2 + 32 * 180;
    for (int s = 0; s < 8; s++) begin
      held[s] = 300 + 9 * s;
      credit_avoid[s * 512 + held[s]] = 1;
      credit_avoid[s * 512 + held[s] + 1] = 1;
    end
    note("uplink ready one cycle in eight, urgent credits on every lane");
    credit_mode = 2;
    credit_count_min = 1;
    credit_count_max = 511;
    credit_urgent = 1000;
    upl_mode = 2;
    upl_period = 8;
    credits_on(100);
    cycles(500);
    for (int s = 0; s < 8; s++) begin
      lane_queue[2 * s].push_back(credit_message(held[s], 7, 0));
      lane_queue[2 * s + 1].push_back(credit_message(held[s] + 1, 0, 0));
    end
    waited = 0;
    for (int s = 0; s < 8; s++) accepted_at[s] = -1;
    for (int s = 0; s < 8; s++) begin
      while (model.drain_total[s * 512 + held[s]] == 0) begin
        for (int t = 0; t < 8; t++)
          if (accepted_at[t] < 0 && model.message_edge[t * 512 + held[t]].size() > 0)
            accepted_at[t] = model.message_edge[t * 512 + held[t]][0];
        @(posedge clk);
        waited++;
        if (waited > bound) fail($sformatf("slice %0d group %0d does not age out within %0d cycles", s, held[s], bound));
      end
      if (!model.last_drain_aged[s * 512 + held[s]]) fail($sformatf("slice %0d group %0d drains without the aged bit", s, held[s]));
    end
    for (int s = 0; s < 8; s++) begin
      int q = s * 512 + held[s];
      longint age = model.last_drain_edge[q] - accepted_at[s];
      if (age > worst) worst = age;
    end
    note($sformatf("every held group aged out, the last %0d cycles after its credit was accepted (bound %0d)", worst, bound));
    note("flush under the congested uplink");
    flush_all(400);
    traffic_off();
    upl_mode = 0;
    for (int s = 0; s < 8; s++) begin
      if (model.drain_total[s * 512 + held[s] + 1] != 0) fail($sformatf("slice %0d drains a group that holds count 0", s));
      credit_avoid[s * 512 + held[s]] = 0;
      credit_avoid[s * 512 + held[s] + 1] = 0;
    end
    conservation("sweep");

    note("sweep stopped in slice 7");
    write_reg(slice_addr(7, 8'h20), 32'd0);
    lane_queue[14].push_back(credit_message(301, 9, 0));
    cycles(1500);
    check(model.check_settled(cycle, 0, 0));
    if (model.pending_sum[7 * 512 + 301] != 9) fail("slice 7 drains with the sweep stopped");
    conservation("sweep stopped");
  endtask

  // Fail on a credit of slice 0 accepted before its flush write and still held
  task automatic flush_left(string label);
    for (int g = 0; g < 512; g++) begin
      foreach (model.message_edge[g][i]) begin
        if (model.message_edge[g][i] < model.flush_start[0] && model.message_count[g][i] != 0)
          fail($sformatf("%s: slice 0 group %0d keeps a count of %0d accepted %0d cycles before the flush write",
                         label, g, model.message_count[g][i], model.flush_start[0] - model.message_edge[g][i]));
      end
    end
  endtask

  task automatic flush_wait(string label, int limit, output int reads);
    bit [31:0] data = 1;
    reads = 0;
    while (data != 0) begin
      read_reg(slice_addr(0, 8'h28), data);
      reads++;
      if (reads > limit) fail($sformatf("%s: flush of slice 0 does not finish", label));
    end
  endtask

  // Flush with credits still in the steering unit
  task automatic run_flush();
    int bank_groups[$];
    int id;
    int reads;
    int stalled;
    longint start;
    longint base;
    longint taken;
    longint sent;

    // Take the groups that fall in bank 0 at two, four and eight banks
    for (int g = 0; g < 512; g++) begin
      bit [8:0] v = 9'(g);
      if (bank_of(g) == 0 && (v[2:0] ^ v[5:3] ^ v[8:6]) == 3'd0) bank_groups.push_back(g);
    end
    note("THRESHOLD 0xF00000 in slice 0");
    for (int i = 0; i < 8; i++) write_reg(slice_addr(0, 4 * i), 32'h00F0_0000);

    // Queue X behind k urgent credits of its bank, then flush
    // Six more urgent credits follow X, so X waits in the bank queue with the
    // slots empty at k 16 and in a slot at k 24.
    for (int k = 8; k <= 24; k += 2) begin
      string label = $sformatf("k %0d", k);
      int x = (k % 4 == 0) ? bank_groups[0] : bank_groups[bank_groups.size() - 1];
      int drains_before = model.drain_total[x];
      upl_mode = 1;
      cycles(2);
      start = cycle;
      base = slice_accepted[0];
      foreach (bank_groups[i])
        if (bank_groups[i] != x && lane_queue[0].size() < k + 6) lane_queue[0].push_back(credit_message(bank_groups[i], 1, 1));
      while (slice_accepted[0] - base < k) begin
        @(posedge clk);
        if (cycle > start + 80) fail($sformatf("%s: lane 0 of slice 0 takes fewer than %0d urgent credits", label, k));
      end
      lane_queue[1].push_back(credit_message(x, 5, 0));
      while (cycle < start + 90) @(posedge clk);
      axi_start(1, slice_addr(0, 8'h28), 32'h1, 4'hF, 0, id);
      axi_wait(id);
      if (model.message_edge[x].size() == 0 || model.message_edge[x][0] >= model.flush_start[0])
        fail($sformatf("%s: X (group %0d) is not accepted before the flush write", label, x));
      taken = model.message_edge[x][0] - start;
      upl_mode = 0;
      flush_wait(label, 100, reads);
      settle(40, 4000);
      flush_left(label);
      if (model.drain_total[x] != drains_before + 1 || model.last_drain[x] != 5 || !model.last_drain_aged[x])
        fail($sformatf("%s: X (group %0d) drains %0d times, last %0d aged %0d; expected one aged drain of 5",
                       label, x, model.drain_total[x] - drains_before, model.last_drain[x], model.last_drain_aged[x]));
      note($sformatf("%s: X in group %0d accepted at cycle %0d, flush written at %0d, X drained aged before the flush ended",
                     label, x, taken, model.flush_start[0] - start));
    end

    // Hold credits in the lane input slots for 500 cycles under traffic
    // Urgent credits fill banks 0 and 1, and every other credit on lane 1
    // goes to group 1, so the slots hold one. Group 1 lies in word 0 of
    // bank 1 at every bank count, so its flush visit comes first.
    note("urgent credits to banks 0 and 1 and credits to group 1 in slice 0, uplink stalled");
    upl_mode = 1;
    cycles(2);
    start = cycle;
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) begin
        lane_queue[0].push_back(credit_message(bank_groups[i % 32], 1, 1));
        lane_queue[1].push_back(credit_message(1, 3, 0));
      end else begin
        lane_queue[0].push_back(credit_message(bank_groups[i % 32] ^ 1, 1, 1));
        lane_queue[1].push_back(credit_message(bank_groups[(i + 16) % 32] ^ 1, 1, 1));
      end
    end
    stalled = 0;
    while (stalled < 8) begin
      @(posedge clk);
      stalled = (cr_ready[1:0] == 2'b00) ? stalled + 1 : 0;
      if (cycle > start + 200) fail("cr_ready of slice 0 does not fall with the uplink stalled");
    end
    lane_queue[0].delete();
    lane_queue[1].delete();
    sent = model.pending_sum[1];
    note($sformatf("slice 0 stalled with %0d credits of group 1 pending, traffic in the other slices", sent / 3));
    credit_mode = 2;
    credit_count_min = 1;
    credit_count_max = 511;
    credit_urgent = 300;
    credit_avoid[1] = 1;
    slices_on(8'hFE, 100);
    cycles(500);
    axi_start(1, slice_addr(0, 8'h28), 32'h1, 4'hF, 0, id);
    axi_wait(id);
    note("flush written, traffic in every slice, uplink ready one cycle in eight");
    slices_on(8'hFF, 100);
    upl_mode = 2;
    upl_period = 8;
    flush_wait("slots", 400, reads);
    traffic_off();
    upl_mode = 0;
    settle(40, 20000);
    flush_left("slots");
    if (model.drain_total[1] == 0 || !model.last_drain_aged[1])
      fail($sformatf("slots: group 1 drains %0d times, the last aged %0d; expected an aged drain by the flush",
                     model.drain_total[1], model.last_drain_aged[1]));
    note($sformatf("slots: every credit accepted before the write drained by the flush, %0d reads of CONTROL.flush", reads));
    credit_avoid[1] = 0;
    conservation("slots");
  endtask

  // Register map
  task automatic run_regmap();
    bit [15:0] unmapped[12] = '{16'h0008, 16'h00FC, 16'h0140, 16'h1000, 16'h3FFC, 16'h4034, 16'h40FC,
                                16'h4734, 16'h47FC, 16'h4800, 16'h7FFC, 16'h0040};
    bit [3:0] strobes[5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    int id;
    int other;
    note("reset values");
    read_check(16'h0000);
    read_check(16'h0004);
    for (int k = 0; k < 8; k++) begin
      read_check(class_addr(k, 0));
      read_check(class_addr(k, 1));
    end
    for (int s = 0; s < 8; s++) begin
      for (int off = 0; off < 8'h34; off += 4) read_check(slice_addr(s, off));
      read_check(group_addr(s, 0, 0));
      read_check(group_addr(s, 511, 1));
      read_check(group_addr(s, 255, 0));
      read_check(group_addr(s, 256, 1));
    end

    note("thresholds, clamp at 0xF00000, age settings, control");
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 8; i++) begin
        bit [31:0] values[8] = '{32'hF00000, 32'hF00001, 32'hFFFFFF, 32'h000000, 32'hEFFFFF, 32'h123456, 32'h000001, 32'hA5A5A5};
        write_reg(slice_addr(s, 4 * i), values[(i + s) % 8]);
      end
      for (int i = 0; i < 8; i++) read_check(slice_addr(s, 4 * i));
      write_reg(slice_addr(s, 8'h20), 32'hFFFF_0000 | 32'(s + 5));
      write_reg(slice_addr(s, 8'h24), 32'hFFFF_FF00 | 32'(s * 30));
      write_reg(slice_addr(s, 8'h28), 32'h0000_0000);
      write_reg(slice_addr(s, 8'h30), 32'h0000_0000);
      for (int off = 8'h20; off < 8'h34; off += 4) read_check(slice_addr(s, off));
    end

    note("SLVERR for unmapped addresses and partial strobes");
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      read_check(unmapped[i]);
    end
    foreach (strobes[i]) begin
      write_strobe(slice_addr(3, 8'h04), 32'h00AB_CDEF, strobes[i]);
      write_strobe(group_addr(3, 7, 1), 32'h7FFF_FFFF, strobes[i]);
      write_strobe(class_addr(4, 1), 32'h7FFF_FFFF, strobes[i]);
      write_strobe(slice_addr(3, 8'h2C), 32'h0000_0003, strobes[i]);
    end
    read_check(slice_addr(3, 8'h04));
    read_check(group_addr(3, 7, 1));
    read_check(class_addr(4, 1));
    write_reg(16'h0000, 32'h0);
    read_check(16'h0000);

    note("staging of the low halves");
    write_reg(group_addr(5, 9, 0), 32'hFFFF_FFFF);
    write_reg(group_addr(5, 300, 1), 32'hFFFF_FFFF);
    read_check(group_addr(5, 300, 0));
    read_check(group_addr(5, 300, 1));
    read_check(group_addr(5, 9, 0));
    write_reg(group_addr(6, 1, 0), 32'h0123_4567);
    write_reg(group_addr(5, 301, 1), 32'h1020_3040);
    read_check(group_addr(5, 301, 0));
    write_reg(group_addr(6, 2, 1), 32'h3333_3333);
    read_check(group_addr(6, 2, 0));
    read_check(group_addr(6, 2, 1));
    read_check(group_addr(6, 1, 0));
    write_reg(class_addr(1, 0), 32'hF765_4321);
    write_reg(class_addr(6, 1), 32'hC000_0001);
    read_check(class_addr(6, 0));
    read_check(class_addr(6, 1));
    read_check(class_addr(1, 0));
    write_reg(class_addr(7, 1), 32'h0000_0000);
    read_check(class_addr(7, 0));

    note("sticky flags, clear by writing 1");
    grant_queue.push_back(grant_message(3, 100, 7));
    settle(20, 1000);
    read_check(16'h0004);
    write_reg(16'h0004, 32'hFFFF_FCFF);
    read_check(16'h0004);
    write_reg(16'h0004, 32'h0000_0100);
    read_check(16'h0004);
    write_reg(class_addr(0, 0), 32'h0000_0000);
    write_reg(class_addr(7, 1), 32'h0000_0000);
    grant_queue.push_back(grant_message(3, 0, 7));
    settle(20, 1000);
    read_check(16'h0004);
    write_reg(16'h0004, 32'h0000_0200);
    read_check(16'h0004);
    set_group(0, 12, weight_word(100, 100, 0, 0, 0, 0, 0, 0), 0);
    set_group(0, 13, weight_word(0, 0, 0, 0, 0, 0, 0, 0), 0);
    grant_queue.push_back(grant_message(12, 800, 0));
    settle(20, 1000);
    read_check(slice_addr(0, 8'h2C));
    grant_queue.push_back(grant_message(13, 800, 0));
    settle(20, 1000);
    read_check(slice_addr(0, 8'h2C));
    write_reg(slice_addr(0, 8'h2C), 32'hFFFF_FFFE);
    read_check(slice_addr(0, 8'h2C));
    write_reg(slice_addr(0, 8'h2C), 32'h0000_0001);
    read_check(slice_addr(0, 8'h2C));
    read_check(slice_addr(0, 8'h30));
    read_check(group_addr(0, 12, 1));

    note("a write and a read offered together, slow response ready");
    axi_random_ready = 1;
    axi_start(1, slice_addr(2, 8'h1C), 32'h0000_4321, 4'hF, 1, id);
    axi_start(0, slice_addr(2, 8'h1C), 0, 4'hF, 0, other);
    axi_wait(other);
    if (result_accept_edge[other % 4096] < result_edge[id % 4096])
      fail("the read offered with a write is accepted before the write response");
    for (int i = 0; i < 12; i++) begin
      read_check(slice_addr(i % 8, 8'h1C));
      write_reg(slice_addr(i % 8, 8'h18), 32'(i * 77));
      read_check(group_addr(i % 8, i, 1));
    end
    axi_random_ready = 0;

    note("a short burst, then slice 0 with MAX_AGE 0 must age out every entry");
    credit_mode = 0;
    credit_count_max = 100;
    credits_on(100);
    grant_on = 1;
    cycles(200);
    traffic_off();
    settle(40, 4000);
    cycles(64 * 5 + 200);
    check(model.check_settled(cycle, 1, 400));
    for (int g = 0; g < 512; g++)
      if (model.pending_sum[g] != 0) fail($sformatf("slice 0 group %0d keeps %0d with MAX_AGE 0", g, model.pending_sum[g]));
    conservation("register map");
  endtask

  // Uplink merge shares and order
  longint merge_served[8];
  longint merge_short = 0;
  bit     merge_counting = 0;

  // Watch both uplink lanes
  always @(posedge clk) begin
    if (!failed && init_seen) begin
      if (upl_valid == 2'b11 && upl_data[6:4] == upl_data[46:44])
        fail($sformatf("both uplink lanes hold a drain of slice %0d", upl_data[6:4]));
      if (merge_counting) begin
        for (int l = 0; l < 2; l++)
          if (upl_valid[l] && upl_ready[l]) merge_served[upl_data[40*l+4 +: 3]]++;
        if ((upl_valid & upl_ready) != 2'b11) merge_short++;
      end
    end
  end

  // Count transfers per slice over a window
  task automatic merge_window(int length);
    for (int s = 0; s < 8; s++) merge_served[s] = 0;
    merge_short = 0;
    merge_counting = 1;
    cycles(length);
    merge_counting = 0;
  endtask

  task automatic run_merge();
    bit [7:0] masks[3] = '{8'hFF, 8'b1001_0010, 8'b0100_0001};
    int windows[3] = '{3000, 1200, 1200};
    bit [7:0] order_masks[4] = '{8'hFF, 8'b0010_0100, 8'b1000_0000, 8'b0000_1001};
    int percents[4] = '{50, 15, 50, 85};
    note("THRESHOLD 0 in every slice, so every credit drains");
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 8; t++) write_reg(slice_addr(s, 4 * t), 32'h0);
    credit_mode = 0;
    credit_count_min = 1;
    credit_count_max = 511;
    credit_urgent = 0;
    upl_mode = 0;

    // Share the uplink among the waiting slices
    // Each waiting slice must get 2/k of the entries. The round robin serves the k slices
    // in a fixed cycle of k entries, so a window cut at any point leaves each count within
    // one of its share, and one more is allowed for the edge at which counting starts.
    // The uplink is stalled for the first 100 cycles, so the lanes must also keep two a
    // cycle while the north queue is full.
    foreach (masks[i]) begin
      int k = $countones(masks[i]);
      longint share = 2 * windows[i] / k;
      string counts = "";
      note($sformatf("slices %b take credits on both lanes every cycle, both upl_ready high", masks[i]));
      slices_on(masks[i], 100);
      upl_mode = 1;
      cycles(100);
      upl_mode = 0;
      cycles(i == 0 ? 900 : 200);
      merge_window(windows[i]);
      traffic_off();
      for (int s = 0; s < 8; s++) counts = {counts, $sformatf(" %0d", merge_served[s])};
      note($sformatf("entries per slice over %0d cycles:%s, %0d cycles with fewer than two",
                     windows[i], counts, merge_short));
      for (int s = 0; s < 8; s++) begin
        longint want = masks[i][s] ? share : 0;
        if (merge_served[s] < want - 2 || merge_served[s] > want + 2)
          fail($sformatf("slice %0d gets %0d uplink entries in %0d cycles with %0d slices waiting, expected %0d",
                         s, merge_served[s], windows[i], k, want));
      end
      if (merge_short != 0)
        fail($sformatf("uplink carries fewer than two entries in %0d of %0d cycles with %0d slices waiting",
                       merge_short, windows[i], k));
      settle(40, 20000);
    end
    check(model.check_settled(cycle, 0, 0));

    // Keep the order of each slice
    // With one group a slice every drain of a slice is a run of that group, so the model
    // sees any drain that leaves ahead of an older one of its slice. One or two slices
    // alone bring a slice back to the head of the merge while its last drain still waits.
    note("one group a slice, each upl_ready bit drawn on its own every cycle");
    for (int s = 0; s < 8; s++) credit_fixed[s] = 64 * s + 5 * s;
    credit_mode = 1;
    credit_count_min = 1;
    credit_count_max = 65535;
    upl_mode = 3;
    foreach (percents[i]) begin
      longint carried = drains_seen;
      upl_percent = percents[i];
      slices_on(order_masks[i], 100);
      cycles(600);
      traffic_off();
      settle(40, 20000);
      note($sformatf("slices %b, lanes ready %0d%% of cycles, %0d drains matched in order",
                     order_masks[i], percents[i], drains_seen - carried));
    end
    upl_mode = 0;
    check(model.check_settled(cycle, 0, 0));
    conservation("merge");
  endtask

  // Uplink with one lane stalled
  // The stalled lane keeps its entry, and only that entry's slice may wait
  // behind it. The ready lane must go on at about one entry a cycle with the
  // drains of the other seven slices, each getting a seventh of them.
  task automatic run_stall();
    int modes[2] = '{5, 4};
    note("THRESHOLD 0 in every slice, so every credit drains");
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 8; t++) write_reg(slice_addr(s, 4 * t), 32'h0);
    credit_mode = 0;
    credit_count_min = 1;
    credit_count_max = 511;
    credit_urgent = 0;
    upl_mode = 0;
    foreach (modes[i]) begin
      int stalled = modes[i] == 5 ? 0 : 1;
      int held;
      longint total = 0;
      longint share;
      string counts = "";
      note($sformatf("every slice takes credits on both lanes every cycle, uplink lane %0d stalled", stalled));
      slices_on(8'hFF, 100);
      cycles(200);
      upl_mode = modes[i];
      cycles(500);
      if (!upl_valid[stalled]) fail($sformatf("stalled uplink lane %0d holds no entry", stalled));
      held = upl_data[40*stalled+4 +: 3];
      merge_window(3000);
      for (int s = 0; s < 8; s++) begin
        total += merge_served[s];
        counts = {counts, $sformatf(" %0d", merge_served[s])};
      end
      note($sformatf("lane %0d stalled with a drain of slice %0d, entries per slice over 3000 cycles:%s",
                     stalled, held, counts));
      if (merge_served[held] != 0)
        fail($sformatf("slice %0d gets %0d entries past its drain on stalled lane %0d", held, merge_served[held], stalled));
      if (total < 2900)
        fail($sformatf("lane %0d carries %0d entries in 3000 cycles with lane %0d stalled, expected about 3000",
                       1 - stalled, total, stalled));
      share = total / 7;
      for (int s = 0; s < 8; s++)
        if (s != held && (merge_served[s] < share - 3 || merge_served[s] > share + 3))
          fail($sformatf("slice %0d gets %0d entries with lane %0d stalled, expected %0d", s, merge_served[s], stalled, share));
      traffic_off();
      upl_mode = 0;
      settle(40, 20000);
    end
    check(model.check_settled(cycle, 0, 0));
    conservation("stall");
  endtask

  // Test selection
  initial begin
    for (int i = 0; i < 16; i++) credit_on[i] = 0;
    for (int i = 0; i < 16; i++) credit_lane_group[i] = 0;
    for (int s = 0; s < 8; s++) begin
      credit_fixed[s] = 0;
      slice_accepted[s] = 0;
    end
    for (int q = 0; q < 4096; q++) credit_avoid[q] = 0;
    for (int j = 0; j < 64; j++) begin
      bnd_last[j] = 0;
      bnd_known[j] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      upl_known[l] = 0;
      upl_waiting[l] = 0;
    end
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // Plant a fault in the bench's view of the ports, to see the checks fail
    if ($value$plusargs("fault=%s", fault_name)) note($sformatf("fault %s planted in the bench's view of the ports", fault_name));
    note("start");
    start_run();
    case (test_name)
      "workload": run_workload();
      "drains": run_drains();
      "split": run_split();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "race": run_race();
      "sweep": run_sweep();
      "flush": run_flush();
      "regmap": run_regmap();
      "merge": run_merge();
      "stall": run_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    note($sformatf("%0d cycles, %0d credits, %0d grants, %0d drains (%0d aged)",
                   cycle, credit_accepted, grant_accepted, drains_seen, aged_seen));
    $display("FIGURE cycles %0d", cycle);
    if (fault_name != "none") note($sformatf("%0d faults planted and none caught", faults_planted));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
