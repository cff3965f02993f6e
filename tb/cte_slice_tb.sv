// Slice configuration and share bench
// The bench drives the ports of cte_slice alone, at the NUM_BANKS it is
// built with, and judges them against the interface specification:
// - Configuration bus timing: a group weight access (a HI write, or a read of
//   either half) is performed in the first cycle, from the one in which its
//   request arrives, in which dn_valid is 0, and its response follows that
//   cycle by the same number of edges every time; every other request is
//   answered the same number of edges after it arrives; every request within
//   64 cycles.
// - Slice registers: a LO write stages its data, a HI write commits the
//   staged LO half and its own HI half, and a read returns the word with the
//   effect of every earlier share and write.
// - Bundle split and Latency: every slice share gives the bundle shares of
//   the split, with the group's pointer moved, in order, all on one edge, and
//   the same number of edges after the share for every share.
// In the assembled block the spine sends a group weight access only into an
// empty slot of the grant pipeline, so the top's bench never offers one while
// dn_valid is 1. This bench does, inside bursts of shares of up to 45 cycles,
// and fails unless at least HELD_MIN accesses arrive so.
`timescale 1ns/1ps

module cte_slice_tb #(
  parameter int NUM_BANKS = 4
);

  localparam int CYCLES = 20000;
  localparam int RESPONSE_LIMIT = 64;
  localparam int LATENCY_LIMIT = 16;
  localparam int INIT_LIMIT = 200;
  localparam int HELD_MIN = 200;
  localparam int HOT_GROUPS = 6;
  localparam logic [58:0] RESET_WORD = {3'd0, {8{7'd16}}};

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   cr_valid = '0;
  logic [1:0]   cr_ready;
  logic [63:0]  cr_data = '0;
  logic [7:0]   bnd_valid;
  logic [191:0] bnd_data;
  logic         up_valid;
  logic         up_ready = 1'b1;
  logic [39:0]  up_data;
  logic         dn_valid = 1'b0;
  logic [8:0]   dn_group = '0;
  logic [23:0]  dn_count = '0;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_write = 1'b0;
  logic [10:0]  cfg_req_addr = '0;
  logic [31:0]  cfg_req_wdata = '0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_error;
  logic [31:0]  cfg_rsp_rdata;
  logic         init_done;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  cte_slice #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_data(cr_data),
    .bnd_valid(bnd_valid),
    .bnd_data(bnd_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .dn_valid(dn_valid),
    .dn_group(dn_group),
    .dn_count(dn_count),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_error(cfg_rsp_error),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .init_done(init_done),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  always #0.58825 clk = !clk;

  // Reporting
  int  cycle = 0;
  bit  failed = 1'b0;

  function automatic void fail(string why);
    if (!failed) begin
      failed = 1'b1;
      $display("cte_slice_tb: FAIL %s (cycle %0d, NUM_BANKS %0d)", why, cycle, NUM_BANKS);
      $finish;
    end
  endfunction

  // Model of the weight words and the staging register
  logic [58:0] words [512];
  logic [27:0] staging = '0;

  // The split of the interface's Bundle split
  typedef struct {
    int          cycle;
    logic [7:0]  lanes;
    logic [23:0] shares [8];
  } split_t;

  split_t expected_splits [$];

  function automatic void share(int group, logic [23:0] count);
    split_t      result;
    logic [58:0] word = words[group];
    logic [2:0]  pointer = word[58:56];
    logic [2:0]  target = pointer;
    int          weight_sum = 0;
    longint      given = 0;
    bit          found = 1'b0;
    for (int i = 0; i < 8; i++) weight_sum += int'(word[7*i +: 7]);
    for (int k = 0; k < 8; k++) begin
      logic [2:0] index = pointer + 3'(k);
      if (!found && word[7*index +: 7] != 7'd0) begin
        target = index;
        found = 1'b1;
      end
    end
    result.cycle = cycle;
    for (int i = 0; i < 8; i++) begin
      result.shares[i] = 24'((longint'(count) * longint'(word[7*i +: 7])) >> 7);
      given += longint'(result.shares[i]);
    end
    if (!found || weight_sum > 128) begin
      for (int i = 0; i < 8; i++) result.shares[i] = 24'd0;
      result.shares[target] = count;
    end else begin
      result.shares[target] = result.shares[target] + 24'(longint'(count) - given);
    end
    for (int i = 0; i < 8; i++) result.lanes[i] = result.shares[i] != 24'd0;
    expected_splits.push_back(result);
    words[group][58:56] = target + 3'd1;
  endfunction

  // Requests
  typedef enum int {LO_WRITE, HI_WRITE, LO_READ, HI_READ} kind_t;

  bit          outstanding = 1'b0;
  bit          performed = 1'b0;
  kind_t       request_kind;
  int          request_group;
  logic [31:0] request_data;
  int          arrival_cycle;
  int          performed_cycle;
  logic [31:0] expected_rdata;
  int          weight_latency = -1;
  int          plain_latency = -1;
  int          split_latency = -1;

  // Counts
  int requests = 0;
  int weight_accesses = 0;
  int held_accesses = 0;
  int longest_hold = 0;
  int shares_sent = 0;
  int splits_seen = 0;

  function automatic bit is_weight_access(kind_t kind);
    return kind != LO_WRITE;
  endfunction

  // Perform the outstanding request in the model
  function automatic void perform();
    logic [58:0] word = words[request_group];
    performed = 1'b1;
    performed_cycle = cycle;
    expected_rdata = 32'd0;
    case (request_kind)
      LO_WRITE: staging = request_data[27:0];
      HI_WRITE: words[request_group] = {request_data[30:28], request_data[27:0], staging};
      LO_READ:  expected_rdata = {4'd0, word[27:0]};
      HI_READ:  expected_rdata = {1'b0, word[58:56], word[55:28]};
    endcase
    if (is_weight_access(request_kind) && cycle > arrival_cycle) begin
      held_accesses++;
      if (cycle - arrival_cycle > longest_hold) longest_hold = cycle - arrival_cycle;
    end
  endfunction

  // Judge a response
  function automatic void response();
    string name = request_kind.name();
    if (!outstanding) fail("a response with no request outstanding");
    if (!performed)
      fail($sformatf("the response to a %s of group %0d came before the first cycle with dn_valid 0 after its arrival at cycle %0d",
                     name, request_group, arrival_cycle));
    if (is_weight_access(request_kind)) begin
      if (weight_latency < 0) weight_latency = cycle - performed_cycle;
      else if (cycle != performed_cycle + weight_latency)
        fail($sformatf("the response to a %s of group %0d came %0d edges after it was performed, not %0d",
                       name, request_group, cycle - performed_cycle, weight_latency));
    end else begin
      if (plain_latency < 0) plain_latency = cycle - performed_cycle;
      else if (cycle != performed_cycle + plain_latency)
        fail($sformatf("the response to a %s came %0d edges after its arrival, not %0d", name, cycle - performed_cycle, plain_latency));
    end
    if (cfg_rsp_error) fail($sformatf("a %s of group %0d answered with an error", name, request_group));
    if (cfg_rsp_rdata != expected_rdata)
      fail($sformatf("a %s of group %0d (arrived at cycle %0d, performed at %0d) returned %08x, the model %08x",
                     name, request_group, arrival_cycle, performed_cycle, cfg_rsp_rdata, expected_rdata));
    outstanding = 1'b0;
  endfunction

  // Judge the bundle lanes
  function automatic void bundles();
    split_t front;
    if (expected_splits.size() == 0) begin
      fail($sformatf("bundle lanes %b loaded with no slice share", bnd_valid));
      return;
    end
    front = expected_splits.pop_front();
    if (split_latency < 0) split_latency = cycle - front.cycle;
    else if (cycle != front.cycle + split_latency)
      fail($sformatf("the bundle shares of the slice share of cycle %0d came %0d edges after it, not %0d",
                     front.cycle, cycle - front.cycle, split_latency));
    if (bnd_valid != front.lanes)
      fail($sformatf("the slice share of cycle %0d loaded bundle lanes %b, the split gives %b", front.cycle, bnd_valid, front.lanes));
    for (int i = 0; i < 8; i++)
      if (front.lanes[i] && bnd_data[24*i +: 24] != front.shares[i])
        fail($sformatf("the slice share of cycle %0d gave bundle %0d a share of %0d, the split gives %0d",
                       front.cycle, i, bnd_data[24*i +: 24], front.shares[i]));
    splits_seen++;
  endfunction

  // Stimulus
  int hot [HOT_GROUPS];
  int burst_left = 0;
  int idle_left = 8;
  int gap_left = 0;
  bit pair_next = 1'b0;
  bit traffic = 1'b1;
  logic [58:0] next_word;

  function automatic int pick_group();
    return ($urandom_range(3) == 0) ? int'($urandom_range(511)) : hot[$urandom_range(HOT_GROUPS - 1)];
  endfunction

  function automatic logic [6:0] pick_weight(int style);
    case (style)
      0: return 7'($urandom_range(127));
      1: return 7'($urandom_range(16));
      2: return ($urandom_range(2) == 0) ? 7'($urandom_range(40)) : 7'd0;
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic [58:0] pick_word();
    int style = $urandom_range(6);
    logic [58:0] word;
    style = (style < 2) ? 0 : (style < 4) ? 1 : (style < 6) ? 2 : 3;
    for (int i = 0; i < 8; i++) word[7*i +: 7] = pick_weight(style);
    word[58:56] = 3'($urandom_range(7));
    return word;
  endfunction

  function automatic logic [23:0] pick_count();
    case ($urandom_range(2))
      0: return 24'($urandom_range(200, 1));
      1: return 24'($urandom_range(70000, 1));
      default: return 24'($urandom_range(24'hFFFFFF, 1));
    endcase
  endfunction

  // Offer the next request, at the port in this cycle
  function automatic void offer();
    kind_t kind;
    int    group;
    logic [31:0] data;
    if (pair_next) begin
      kind = HI_WRITE;
      group = request_group;
      data = {1'($urandom_range(1)), next_word[58:56], next_word[55:28]};
      pair_next = 1'b0;
    end else begin
      int choice = $urandom_range(9);
      group = pick_group();
      kind = (choice < 4) ? LO_WRITE : (choice < 5) ? HI_WRITE : (choice < 7) ? LO_READ : HI_READ;
      data = $urandom;
      if (kind == LO_WRITE && choice < 3) begin
        next_word = pick_word();
        data = {4'($urandom_range(15)), next_word[27:0]};
        pair_next = 1'b1;
      end
    end
    request_kind = kind;
    request_group = group;
    request_data = data;
    outstanding = 1'b1;
    performed = 1'b0;
    arrival_cycle = cycle;
    requests++;
    if (is_weight_access(kind)) weight_accesses++;
    cfg_req_valid = 1'b1;
    cfg_req_write = (kind == LO_WRITE) || (kind == HI_WRITE);
    cfg_req_addr = {1'b1, 9'(group), 1'((kind == HI_WRITE) || (kind == HI_READ))};
    cfg_req_wdata = ((kind == LO_WRITE) || (kind == HI_WRITE)) ? data : $urandom;
  endfunction

  // Drive the share of this cycle
  // Bursts are kept apart by at least one free cycle, so that no access waits
  // for more than 45 cycles.
  function automatic void drive_shares();
    int bursts [10] = '{1, 1, 2, 3, 4, 7, 12, 20, 33, 45};
    bit valid = 1'b0;
    if (traffic) begin
      if (burst_left > 0) begin
        valid = 1'b1;
        burst_left--;
      end else if (idle_left > 0) begin
        idle_left--;
      end else begin
        burst_left = bursts[$urandom_range(9)] - 1;
        idle_left = $urandom_range(4, 1);
        valid = 1'b1;
      end
    end
    dn_valid = valid;
    dn_group = valid ? 9'(pick_group()) : 9'($urandom);
    dn_count = valid ? pick_count() : 24'($urandom);
  endfunction

  // One cycle
  // Inputs change at the falling edge, and the outputs read there are those
  // of the cycle that the next rising edge ends. The outputs are judged first,
  // since none depends on the inputs of its own cycle; then the inputs are
  // driven, and taken into the model as the coming edge takes them.
  task automatic step();
    @(negedge clk);
    cycle++;
    // The outputs of this cycle
    if (cfg_rsp_valid) response();
    if (bnd_valid != 8'd0) bundles();
    if (outstanding && cycle - arrival_cycle >= RESPONSE_LIMIT)
      fail($sformatf("a %s of group %0d that arrived at cycle %0d was not answered within %0d cycles",
                     request_kind.name(), request_group, arrival_cycle, RESPONSE_LIMIT));
    if (outstanding && performed && is_weight_access(request_kind) && weight_latency >= 0 &&
        cycle >= performed_cycle + weight_latency)
      fail($sformatf("no response to a %s of group %0d, %0d edges after the first cycle with dn_valid 0 from its arrival at cycle %0d",
                     request_kind.name(), request_group, weight_latency, arrival_cycle));
    if (outstanding && performed && cycle > performed_cycle + LATENCY_LIMIT)
      fail($sformatf("no response to a %s of group %0d within %0d edges of the cycle in which it was performed",
                     request_kind.name(), request_group, LATENCY_LIMIT));
    if (expected_splits.size() > 0 && cycle >= expected_splits[0].cycle + (split_latency >= 0 ? split_latency : LATENCY_LIMIT))
      fail($sformatf("no bundle shares for the slice share of cycle %0d", expected_splits[0].cycle));
    // The inputs of this cycle
    cfg_req_valid = 1'b0;
    if (!outstanding && traffic) begin
      if (gap_left > 0) gap_left--;
      else begin
        offer();
        gap_left = $urandom_range(3);
      end
    end
    drive_shares();
    // The request and share that the coming edge takes
    if (outstanding && !performed) begin
      if (!is_weight_access(request_kind) || !dn_valid) perform();
    end
    if (dn_valid) begin
      share(int'(dn_group), dn_count);
      shares_sent++;
    end
  endtask

  initial begin
    int waited = 0;
    $display("cte_slice_tb: cte_slice with NUM_BANKS %0d, %0d cycles of traffic", NUM_BANKS, CYCLES);
    for (int g = 0; g < 512; g++) words[g] = RESET_WORD;
    for (int i = 0; i < HOT_GROUPS; i++) hot[i] = int'($urandom_range(511));

    // Reset, then wait for the memories' initialization
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (!init_done) begin
      @(negedge clk);
      waited++;
      if (waited > INIT_LIMIT) fail($sformatf("init_done still low %0d cycles after reset", INIT_LIMIT));
    end
    repeat (4) @(negedge clk);

    // Traffic
    while (cycle < CYCLES) step();
    traffic = 1'b0;
    while (outstanding || expected_splits.size() > 0) step();
    repeat (4) step();

    $display("cte_slice_tb: %0d requests, %0d group weight accesses, %0d of them arrived with dn_valid 1 and waited up to %0d cycles",
             requests, weight_accesses, held_accesses, longest_hold);
    $display("cte_slice_tb: %0d slice shares, %0d splits on the bundle lanes; latencies %0d edges (weight access), %0d (other), %0d (split)",
             shares_sent, splits_seen, weight_latency, plain_latency, split_latency);
    if (held_accesses < HELD_MIN)
      fail($sformatf("only %0d group weight accesses arrived with dn_valid 1, fewer than %0d", held_accesses, HELD_MIN));
    if (splits_seen != shares_sent) fail($sformatf("%0d slice shares, %0d splits", shares_sent, splits_seen));
    $display("cte_slice_tb: PASS");
    $finish;
  end

endmodule
