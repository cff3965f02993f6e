// Uplink merge

module cte_uplink_merge (
  input  logic         clk,
  input  logic         north_rst_n,
  input  logic         mid_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slice up lanes
  input  logic [7:0]   up_valid,
  output logic [7:0]   up_ready,
  input  logic [319:0] up_data,

  // North pins
  output logic [1:0]   upl_valid,
  input  logic [1:0]   upl_ready,
  output logic [79:0]  upl_data
);

  // An entry from here on is upl_data[39:3]: group, count, slice and aged bit
  localparam int ENTRY = 37;
  localparam int PAIR = 2 * ENTRY + 1;

  // North queue depth and the entries of one slice allowed between the picker and the lanes
  // The limit leaves two places of the queue to the other slices while a lane holds one slice,
  // and lies above the entries that one of two slices keeps in flight at two a cycle.
  localparam int DEPTH = 10;
  localparam int LIMIT = DEPTH - 2;
  localparam int LIST = DEPTH + 2;

  logic [7:0]             entry_valid;
  logic [7:0][39:0]       entry_data;
  logic [7:0]             entry_take;

  logic [2:0]             pointer;
  logic [15:0]            order;
  logic [15:0]            first_pick;
  logic [15:0]            second_pick;
  logic [7:0]             first_grant;
  logic [7:0]             second_grant;
  logic [2:0]             first_slice;
  logic [2:0]             second_slice;
  logic [39:0]            first_entry;
  logic [39:0]            second_entry;
  logic                   pair_valid;
  logic                   pair_second;
  logic                   pair_ready;
  logic [PAIR-1:0]        pair_data;

  logic                   centre_valid;
  logic                   centre_ready;
  logic [PAIR-1:0]        centre_data;
  logic                   mid_valid;
  logic                   mid_ready;
  logic [PAIR-1:0]        mid_data;

  logic [DEPTH-1:0][ENTRY-1:0] queue_data;
  logic [DEPTH-1:0][ENTRY-1:0] queue_next;
  logic                   queue_clk;
  logic [3:0]             stored;
  logic                   arrive;
  logic                   arrive_second;
  logic [LIST-1:0][ENTRY-1:0] list_data;
  logic [LIST-1:0]        list_valid;
  logic [LIST-1:0]        list_head;
  logic [1:0][LIST-1:0]   held_on;
  logic [LIST-1:0]        both_free;
  logic [LIST-1:0]        lane0_alone;
  logic [LIST-1:0]        lane1_alone;
  logic [LIST-1:0]        first_both;
  logic [LIST-1:0]        second_both;
  logic [LIST-1:0]        first_lane0;
  logic [LIST-1:0]        first_lane1;
  logic [ENTRY-1:0]       entry_first_both;
  logic [ENTRY-1:0]       entry_second_both;
  logic [ENTRY-1:0]       entry_lane0;
  logic [ENTRY-1:0]       entry_lane1;
  logic [3:0][LIST-1:0]   case_first;
  logic [3:0][LIST-1:0]   case_second;
  logic [3:0][LIST-1:0]   case_before_first;
  logic [3:0][LIST-1:0]   case_before_second;
  logic [3:0][1:0]        case_taken;
  logic [LIST-1:0]        before_first;
  logic [LIST-1:0]        before_second;
  logic [1:0]             taken;
  logic [1:0]             lane_free;
  logic [1:0]             lane_load;
  logic [1:0][ENTRY-1:0]  lane_next;

  logic [7:0][3:0]        flight;
  logic [7:0]             below_limit;
  logic [1:0]             retire_north;
  logic [1:0][2:0]        retire_north_slice;
  logic [1:0]             retire;
  logic [1:0][2:0]        retire_slice;

  // Lowest set bit
  function automatic logic [15:0] lowest(input logic [15:0] request);
    return request & (~request + 16'd1);
  endfunction

  // Slice index of a one-hot grant
  function automatic logic [2:0] index_of(input logic [7:0] grant);
    logic [2:0] index;

    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (grant[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // Entry of a one-hot grant
  function automatic logic [39:0] entry_of(input logic [7:0] grant, input logic [7:0][39:0] data);
    logic [39:0] entry;

    entry = '0;
    for (int i = 0; i < 8; i++) begin
      if (grant[i]) begin
        entry = entry | data[i];
      end
    end
    return entry;
  endfunction

  // Entry of a one-hot pick
  function automatic logic [ENTRY-1:0] entry_at(input logic [LIST-1:0] pick, input logic [LIST-1:0][ENTRY-1:0] data);
    logic [ENTRY-1:0] entry;

    entry = '0;
    for (int j = 0; j < LIST; j++) begin
      if (pick[j]) begin
        entry = entry | data[j];
      end
    end
    return entry;
  endfunction

  // Register the eight up lanes
  genvar s;
  generate
    for (s = 0; s < 8; s++) begin : g_input
      cte_station #(
        .WIDTH    (40),
        .HANDSHAKE(1'b1),
        .GATED    (1'b1)
      ) u_input (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (up_valid[s]),
        .in_ready (up_ready[s]),
        .in_data  (up_data[40*s +: 40]),
        .out_valid(entry_valid[s]),
        .out_ready(entry_take[s]),
        .out_data (entry_data[s])
      );
    end
  endgenerate

  // Pick two slices in round-robin order
  // The low half of order holds the waiting slices at or after the pointer and the high half those
  // before it, so the two lowest set bits are the next two slices in turn, the older one first.
  assign order = {entry_valid & below_limit & ((8'd1 << pointer) - 8'd1), entry_valid & below_limit & ~((8'd1 << pointer) - 8'd1)};
  assign first_pick = lowest(order);
  assign second_pick = lowest(order & ~first_pick);
  assign first_grant = first_pick[7:0] | first_pick[15:8];
  assign second_grant = second_pick[7:0] | second_pick[15:8];
  assign first_slice = index_of(first_grant);
  assign second_slice = index_of(second_grant);
  assign first_entry = entry_of(first_grant, entry_data);
  assign second_entry = entry_of(second_grant, entry_data);

  assign pair_valid = order != 16'd0;
  assign pair_second = second_grant != 8'd0;
  assign pair_data = {pair_second,
                      second_entry[39:7], second_slice, second_entry[6],
                      first_entry[39:7], first_slice, first_entry[6]};
  assign entry_take = pair_ready ? first_grant | second_grant : 8'd0;

  // Advance past the last slice taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pair_valid && pair_ready) begin
      pointer <= (pair_second ? second_slice : first_slice) + 3'd1;
    end
  end

  // Count each slice's entries from the pick to the lane load
  // A slice at the limit is passed over until its loads come back from the north end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        flight[i] <= flight[i] + {3'b000, entry_take[i]}
                   - {3'b000, retire[0] && retire_slice[0] == 3'(i)}
                   - {3'b000, retire[1] && retire_slice[1] == 3'(i)};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      below_limit[i] = flight[i] < 4'(LIMIT);
    end
  end

  // Carry the pair to the north end
  cte_station #(
    .WIDTH    (PAIR),
    .HANDSHAKE(1'b1),
    .GATED    (1'b1)
  ) u_centre (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (pair_valid),
    .in_ready (pair_ready),
    .in_data  (pair_data),
    .out_valid(centre_valid),
    .out_ready(centre_ready),
    .out_data (centre_data)
  );

  cte_station #(
    .WIDTH    (PAIR),
    .HANDSHAKE(1'b1),
    .GATED    (1'b1)
  ) u_mid (
    .clk      (clk),
    .rst_n    (mid_rst_n),
    .scan_en  (scan_en),
    .in_valid (centre_valid),
    .in_ready (centre_ready),
    .in_data  (centre_data),
    .out_valid(mid_valid),
    .out_ready(mid_ready),
    .out_data (mid_data)
  );

  // Take a pair while the queue has room for it
  // The room is judged before this cycle's loads, so upl_ready never reaches the mid station.
  assign mid_ready = stored <= 4'(DEPTH - 2);
  assign arrive = mid_valid && mid_ready;
  assign arrive_second = arrive && mid_data[PAIR-1];

  // List the queue and the arriving pair in age order
  // An arriving pair is offered in the cycle it is written, so an empty queue adds no cycle.
  always_comb begin
    for (int j = 0; j < LIST; j++) begin
      if (j < DEPTH && 4'(j) < stored) begin
        list_data[j] = queue_data[j < DEPTH ? j : 0];
        list_valid[j] = 1'b1;
      end else if (5'(j) == {1'b0, stored}) begin
        list_data[j] = mid_data[ENTRY-1:0];
        list_valid[j] = arrive;
      end else if (5'(j) == {1'b0, stored} + 5'd1) begin
        list_data[j] = mid_data[2*ENTRY-1:ENTRY];
        list_valid[j] = arrive_second;
      end else begin
        list_data[j] = '0;
        list_valid[j] = 1'b0;
      end
    end
  end

  // Find the oldest entry of each slice and the slices held on the lanes
  always_comb begin
    for (int j = 0; j < LIST; j++) begin
      logic [ENTRY-1:0] entry;
      logic [ENTRY-1:0] older_entry;

      entry = list_data[j];
      list_head[j] = list_valid[j];
      for (int k = 0; k < j; k++) begin
        older_entry = list_data[k];
        if (list_valid[k] && older_entry[3:1] == entry[3:1]) begin
          list_head[j] = 1'b0;
        end
      end
      held_on[0][j] = upl_valid[0] && entry[3:1] == upl_data[6:4];
      held_on[1][j] = upl_valid[1] && entry[3:1] == upl_data[46:44];
    end
  end

  // Pick for each state of the two lanes
  // An entry waits while an entry of its slice stays on a stalled lane, and
  // every other slice's oldest entry may pass it. With both lanes free the
  // two oldest go to lanes 0 and 1, else the oldest that the kept lane does
  // not hold goes to the free lane. The picks are made ahead of upl_ready,
  // which selects among them, because it arrives 640 ps into the cycle.
  assign both_free = list_head;
  assign lane0_alone = list_head & ~held_on[1];
  assign lane1_alone = list_head & ~held_on[0];
  assign first_both = both_free & (~both_free + LIST'(1));
  assign second_both = (both_free & ~first_both) & (~(both_free & ~first_both) + LIST'(1));
  assign first_lane0 = lane0_alone & (~lane0_alone + LIST'(1));
  assign first_lane1 = lane1_alone & (~lane1_alone + LIST'(1));

  assign entry_first_both = entry_at(first_both, list_data);
  assign entry_second_both = entry_at(second_both, list_data);
  assign entry_lane0 = entry_at(first_lane0, list_data);
  assign entry_lane1 = entry_at(first_lane1, list_data);

  // Mark the places that each state of the lanes frees
  assign case_first[0] = '0;
  assign case_second[0] = '0;
  assign case_first[1] = first_lane0;
  assign case_second[1] = '0;
  assign case_first[2] = first_lane1;
  assign case_second[2] = '0;
  assign case_first[3] = first_both;
  assign case_second[3] = second_both;

  genvar c;
  generate
    for (c = 0; c < 4; c++) begin : g_case
      assign case_before_first[c] = case_first[c] != '0 ? case_first[c] - LIST'(1) : '1;
      assign case_before_second[c] = case_second[c] != '0 ? case_second[c] - LIST'(1) : '1;
      assign case_taken[c] = {1'b0, case_first[c] != '0} + {1'b0, case_second[c] != '0};
    end
  endgenerate

  // Select with the lanes' state
  assign lane_free = ~upl_valid | upl_ready;
  assign before_first = case_before_first[lane_free];
  assign before_second = case_before_second[lane_free];
  assign taken = case_taken[lane_free];
  assign lane_load[0] = lane_free[0] && (lane_free[1] ? first_both != '0 : first_lane0 != '0);
  assign lane_load[1] = lane_free[1] && (lane_free[0] ? second_both != '0 : first_lane1 != '0);
  assign lane_next[0] = lane_free[1] ? entry_first_both : entry_lane0;
  assign lane_next[1] = lane_free[0] ? entry_second_both : entry_lane1;

  // Close the gaps that the loads leave
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      if (before_first[j]) begin
        queue_next[j] = list_data[j];
      end else if (before_second[j+1]) begin
        queue_next[j] = list_data[j+1];
      end else begin
        queue_next[j] = list_data[j+2];
      end
    end
  end

  cte_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (arrive || stored != 4'd0),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data <= queue_next;
  end

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + {3'b000, arrive} + {3'b000, arrive_second} - {2'b00, taken};
    end
  end

  // Return the lane loads to the counters
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      retire_north <= '0;
    end else begin
      retire_north <= lane_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      retire <= '0;
    end else begin
      retire <= retire_north;
    end
  end

  always_ff @(posedge clk) begin
    retire_north_slice <= {lane_next[1][3:1], lane_next[0][3:1]};
    retire_slice <= retire_north_slice;
  end

  // Drive the north pins
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      upl_valid <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (lane_free[i]) begin
          upl_valid[i] <= lane_load[i];
        end
      end
    end
  end

  genvar l;
  generate
    for (l = 0; l < 2; l++) begin : g_lane
      logic             lane_clk;
      logic [ENTRY-1:0] lane_entry;

      cte_clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (lane_load[l]),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_entry <= lane_next[l];
      end

      assign upl_data[40*l +: 40] = {lane_entry, 3'b000};
    end
  endgenerate

endmodule
