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

  logic [3:0][ENTRY-1:0]  queue_data;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             stored;
  logic                   arrive;
  logic                   arrive_second;
  logic [1:0]             write_slot;
  logic [1:0]             next_slot;
  logic [1:0]             read_slot;
  logic [ENTRY-1:0]       older;
  logic [ENTRY-1:0]       newer;
  logic                   older_valid;
  logic                   newer_valid;
  logic                   same_slice;
  logic [1:0]             older_held;
  logic [1:0]             lane_free;
  logic [1:0]             lane_load;
  logic [1:0][ENTRY-1:0]  lane_next;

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
  assign order = {entry_valid & ((8'd1 << pointer) - 8'd1), entry_valid & ~((8'd1 << pointer) - 8'd1)};
  assign first_pick = lowest(order);
  assign second_pick = lowest(order & ~first_pick);
  assign first_grant = first_pick[7:0] | first_pick[15:8];
  assign second_grant = second_pick[7:0] | second_pick[15:8];
  assign first_slice = index_of(first_grant);
  assign second_slice = index_of(second_grant);
  assign first_entry = entry_of(first_grant, entry_data);
  assign second_entry = entry_of(second_grant, entry_data);

  assign pair_valid = entry_valid != 8'd0;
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
  assign stored = write_pointer - read_pointer;
  assign mid_ready = stored <= 3'd2;
  assign arrive = mid_valid && mid_ready;
  assign arrive_second = arrive && mid_data[PAIR-1];
  assign write_slot = write_pointer[1:0];
  assign next_slot = write_slot + 2'd1;
  assign read_slot = read_pointer[1:0];

  // Write arriving entries
  genvar q;
  generate
    for (q = 0; q < 4; q++) begin : g_queue
      logic             queue_load;
      logic             queue_clk;
      logic [ENTRY-1:0] queue_entry;

      assign queue_load = arrive && (write_slot == 2'(q) || (mid_data[PAIR-1] && next_slot == 2'(q)));

      cte_clock_gate u_queue_gate (
        .clk        (clk),
        .enable     (queue_load),
        .test_enable(scan_en),
        .gated_clk  (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        queue_entry <= (write_slot == 2'(q)) ? mid_data[ENTRY-1:0] : mid_data[2*ENTRY-1:ENTRY];
      end

      assign queue_data[q] = queue_entry;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {2'b00, arrive} + {2'b00, arrive_second};
    end
  end

  // Offer the two oldest entries
  // An arriving pair is offered in the cycle it is written, so an empty queue adds no cycle.
  always_comb begin
    if (stored >= 3'd2) begin
      older = queue_data[read_slot];
      newer = queue_data[read_slot + 2'd1];
      older_valid = 1'b1;
      newer_valid = 1'b1;
    end else if (stored == 3'd1) begin
      older = queue_data[read_slot];
      newer = mid_data[ENTRY-1:0];
      older_valid = 1'b1;
      newer_valid = arrive;
    end else begin
      older = mid_data[ENTRY-1:0];
      newer = mid_data[2*ENTRY-1:ENTRY];
      older_valid = arrive;
      newer_valid = arrive_second;
    end
  end

  // Compare slices ahead of upl_ready
  assign same_slice = older[3:1] == newer[3:1];
  assign older_held[0] = upl_valid[0] && older[3:1] == upl_data[6:4];
  assign older_held[1] = upl_valid[1] && older[3:1] == upl_data[46:44];

  // Load the lanes in queue order
  // The older entry goes to lane 0 when it is free, else to lane 1. An entry never joins an entry
  // of its own slice that stays on the other lane, so no entry leaves ahead of an older one.
  assign lane_free = ~upl_valid | upl_ready;
  assign lane_load[0] = lane_free[0] && older_valid && (lane_free[1] || !older_held[1]);
  assign lane_load[1] = lane_free[1] && (lane_free[0] ? newer_valid && !same_slice : older_valid && !older_held[0]);
  assign lane_next[0] = older;
  assign lane_next[1] = lane_free[0] ? newer : older;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + {2'b00, lane_load[0]} + {2'b00, lane_load[1]};
    end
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
