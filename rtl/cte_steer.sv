// Credit steering

module cte_steer #(
  parameter int NUM_BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    init_done,
  input  logic [1:0]              cr_valid,
  output logic [1:0]              cr_ready,
  // Reserved bits of the credit messages are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             cr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_BANKS-1:0]    head_valid,
  output logic [9*NUM_BANKS-1:0]  head_group,
  output logic [20*NUM_BANKS-1:0] head_count,
  output logic [NUM_BANKS-1:0]    head_urgent,
  input  logic [NUM_BANKS-1:0]    head_pop,
  input  logic                    flush_start,
  output logic [NUM_BANKS-1:0]    flush_hold
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 30;

  // Fold a group onto its bank
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [8:0] group);
    logic [23:0] padded;
    padded = 24'(group);
    bank_of = '0;
    for (int k = 0; k * BANK_BITS < 9; k++) begin
      bank_of = bank_of ^ padded[k*BANK_BITS +: BANK_BITS];
    end
  endfunction

  // Lane input slots
  // Slot 0 feeds the bank queues and slot 1 catches the credits accepted
  // while slot 0 waits for queue room, so cr_ready can come from a flop.
  logic [1:0]  slot0_valid;
  logic [51:0] slot0_data;
  logic [1:0]  slot1_valid;
  logic [51:0] slot1_data;
  logic [1:0]  accepted;
  logic [51:0] port_data;
  logic        slot0_busy;
  logic        slot1_busy;
  logic        slot0_moves;
  logic        slot0_load;
  logic        slot1_load;
  logic        slot0_from_port;

  // Keep group, count and urgent of each lane
  assign port_data = {cr_data[63:38], cr_data[31:6]};
  assign accepted = cr_valid & cr_ready;
  assign slot0_busy = |slot0_valid;
  assign slot1_busy = |slot1_valid;

  // Updates of slot 0
  logic [8:0]  lane_group [2];
  logic [16:0] lane_count [2];
  logic        lane_urgent [2];
  logic [1:0]  lane_update;
  logic        lanes_merge;

  // Merge one group arriving on both lanes
  always_comb begin
    lanes_merge = (slot0_valid == 2'b11) && (slot0_data[25:17] == slot0_data[51:43]);
    lane_group[0] = slot0_valid[0] ? slot0_data[25:17] : slot0_data[51:43];
    lane_count[0] = slot0_valid[0] ? 17'(slot0_data[16:1]) : 17'(slot0_data[42:27]);
    lane_urgent[0] = slot0_valid[0] ? slot0_data[0] : slot0_data[26];
    lane_update[0] = slot0_busy;
    lane_group[1] = slot0_data[51:43];
    lane_count[1] = 17'(slot0_data[42:27]);
    lane_urgent[1] = slot0_data[26];
    lane_update[1] = (slot0_valid == 2'b11) && !lanes_merge;
    if (lanes_merge) begin
      lane_count[0] = 17'(slot0_data[16:1]) + 17'(slot0_data[42:27]);
      lane_urgent[0] = slot0_data[0] | slot0_data[26];
    end
  end

  // Bank queues
  logic [ENTRY_WIDTH-1:0] queue_entry [NUM_BANKS][DEPTH];
  logic [2:0]             write_pointer [NUM_BANKS];
  logic [2:0]             read_pointer [NUM_BANKS];
  logic [3:0]             queue_count [NUM_BANKS];
  logic [NUM_BANKS-1:0]   bank_fits;
  logic [1:0]             lane_coalesce [NUM_BANKS];
  logic [ENTRY_WIDTH-1:0] coalesced [NUM_BANKS];
  logic [1:0]             lane_append [NUM_BANKS];

  // Match each lane against its queue tail
  // Only a tail behind the head is used, so the bank's issue decision stays
  // out of this path. A tail below 2^19 always has room for one more update,
  // which keeps the adder out of it too.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [8:0]             tail_group;
      logic [19:0]            tail_count;
      logic                   tail_urgent;
      logic [19:0]            tail_sum [2];
      logic                   tail_free;
      logic [2:0]             needed;
      tail_group = queue_entry[b][write_pointer[b] - 3'd1][29:21];
      tail_count = queue_entry[b][write_pointer[b] - 3'd1][20:1];
      tail_urgent = queue_entry[b][write_pointer[b] - 3'd1][0];
      tail_free = queue_count[b] > 4'd1;
      needed = 3'd0;
      for (int l = 0; l < 2; l++) begin
        logic to_bank;
        to_bank = lane_update[l] && (bank_of(lane_group[l]) == BANK_BITS'(b));
        tail_sum[l] = 20'(tail_count + 20'(lane_count[l]));
        lane_coalesce[b][l] = to_bank && tail_free && (tail_group == lane_group[l]) && !tail_count[19];
        lane_append[b][l] = to_bank && !lane_coalesce[b][l];
        needed = needed + 3'(lane_append[b][l]);
      end
      bank_fits[b] = (5'(queue_count[b]) + 5'(needed)) <= 5'(DEPTH);

      // Only one lane can match the tail, because a group on both lanes merges
      if (lane_coalesce[b][1]) begin
        coalesced[b] = {tail_group, tail_sum[1], tail_urgent | lane_urgent[1]};
      end else begin
        coalesced[b] = {tail_group, tail_sum[0], tail_urgent | lane_urgent[0]};
      end
    end
  end

  assign slot0_moves = slot0_busy && (&bank_fits);

  // Place accepted credits in the slots
  always_comb begin
    slot0_from_port = !slot1_busy;
    slot0_load = !slot0_busy || slot0_moves;
    slot1_load = 1'b0;
    if (slot0_busy && !slot0_moves && !slot1_busy) begin
      slot1_load = |accepted;
    end
    if (slot1_busy && slot0_moves) begin
      slot1_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_valid <= 2'b00;
      slot1_valid <= 2'b00;
      cr_ready <= 2'b00;
    end else begin
      if (slot0_load) begin
        slot0_valid <= slot0_from_port ? accepted : slot1_valid;
      end
      if (slot1_load) begin
        slot1_valid <= accepted;
      end
      cr_ready <= {2{init_done && !(slot1_load ? (|accepted) : slot1_busy)}};
    end
  end

  always_ff @(posedge clk) begin
    if (slot0_load) begin
      slot0_data <= slot0_from_port ? port_data : slot1_data;
    end
    if (slot1_load) begin
      slot1_data <= port_data;
    end
  end

  // Mark the slot contents at a flush start
  // A flush must drain every credit accepted before its write, so the banks
  // hold their flush visits until these credits have issued. The mark moves
  // with slot 1 into slot 0, and a mark left on an empty slot is ignored.
  logic slot0_marked;
  logic slot1_marked;
  logic slots_marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_marked <= 1'b0;
      slot1_marked <= 1'b0;
    end else begin
      if (slot0_load) begin
        slot0_marked <= flush_start || (!slot0_from_port && slot1_marked);
      end else begin
        slot0_marked <= flush_start || slot0_marked;
      end
      if (slot1_load) begin
        slot1_marked <= flush_start;
      end else begin
        slot1_marked <= flush_start || slot1_marked;
      end
    end
  end

  assign slots_marked = (slot0_marked && slot0_busy) || (slot1_marked && slot1_busy);

  // Queue pointers and storage
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    logic [1:0] appends;
    logic [3:0] count_next;
    logic [3:0] marked_count;
    logic       hold;
    logic [DEPTH-1:0] entry_write;
    logic [ENTRY_WIDTH-1:0] entry_next [DEPTH];

    assign appends = lane_append[b] & {2{slot0_moves}};
    assign count_next = queue_count[b] + 4'(appends[0]) + 4'(appends[1]) - 4'(head_pop[b]);

    // Select what each entry takes
    // Entries are clock gated, so an entry that is not written needs no
    // hold path.
    always_comb begin
      for (int j = 0; j < DEPTH; j++) begin
        logic coalesce_here;
        logic first_here;
        logic second_here;
        coalesce_here = slot0_moves && (lane_coalesce[b] != 2'b00) && (write_pointer[b] - 3'd1 == 3'(j));
        first_here = write_pointer[b] == 3'(j);
        second_here = write_pointer[b] + 3'd1 == 3'(j);
        entry_write[j] = coalesce_here || (appends[0] && first_here) || (appends[1] && (appends[0] ? second_here : first_here));
        if (coalesce_here) begin
          entry_next[j] = coalesced[b];
        end else if (appends[1] && !(appends[0] && first_here)) begin
          entry_next[j] = {lane_group[1], 20'(lane_count[1]), lane_urgent[1]};
        end else begin
          entry_next[j] = {lane_group[0], 20'(lane_count[0]), lane_urgent[0]};
        end
      end
    end

    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
      logic entry_clk;
      logic [ENTRY_WIDTH-1:0] entry;

      cte_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[j]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= entry_next[j];
      end

      assign queue_entry[b][j] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= 3'd0;
        read_pointer[b] <= 3'd0;
        queue_count[b] <= 4'd0;
      end else begin
        write_pointer[b] <= write_pointer[b] + 3'(appends[0]) + 3'(appends[1]);
        read_pointer[b] <= read_pointer[b] + 3'(head_pop[b]);
        queue_count[b] <= count_next;
      end
    end

    // Count the queue entries that hold marked credits
    // Every entry is older than a marked slot 0, so the count is taken again
    // whenever one moves in. Pops leave from the head, where the marked
    // entries are. The hold follows marks and count a cycle late, so
    // flush_start sets it directly.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        marked_count <= 4'd0;
        hold <= 1'b0;
      end else begin
        if (flush_start || (slot0_marked && slot0_moves)) begin
          marked_count <= count_next;
        end else if (head_pop[b] && marked_count != 4'd0) begin
          marked_count <= marked_count - 4'd1;
        end
        hold <= flush_start || slots_marked || (marked_count != 4'd0);
      end
    end

    assign flush_hold[b] = hold;

    // Present the queue head
    assign head_valid[b] = queue_count[b] != 4'd0;
    assign head_group[9*b +: 9] = queue_entry[b][read_pointer[b]][29:21];
    assign head_count[20*b +: 20] = queue_entry[b][read_pointer[b]][20:1];
    assign head_urgent[b] = queue_entry[b][read_pointer[b]][0];
  end

endmodule
