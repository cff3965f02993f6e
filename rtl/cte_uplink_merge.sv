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

  logic [7:0]       entry_valid;
  logic [7:0][39:0] entry_data;
  logic [7:0]       entry_take;

  logic [7:0][3:0]  flight;
  logic [7:0][3:0]  remaining;
  logic [7:0]       free;
  logic [7:0]       bound_lane;
  logic [7:0]       migrate;
  logic             prefer_lane;
  logic             free_lane;
  logic [3:0]       load_low;
  logic [3:0]       load_high;
  logic [1:0]       avail;

  logic [1:0][7:0]  candidate;
  logic [1:0][7:0]  grant;
  logic [1:0][2:0]  pointer;
  logic [1:0]       lane_valid;
  logic [1:0][2:0]  lane_slice;
  logic [1:0][39:0] lane_entry;
  logic [1:0][39:0] lane_data;
  logic [1:0]       merged_valid;
  logic [1:0]       merged_ready;
  logic [1:0][39:0] merged_data;
  logic [1:0]       mid_valid;
  logic [1:0]       mid_ready;
  logic [1:0][39:0] mid_data;

  logic [1:0]       retire_north;
  logic [1:0][2:0]  retire_north_slice;
  logic [1:0]       retire;
  logic [1:0][2:0]  retire_slice;

  // Grant the first request at or after start
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] start);
    logic [7:0] upper;

    upper = request & ~((8'd1 << start) - 8'd1);
    if (upper != 8'd0) begin
      return upper & (~upper + 8'd1);
    end
    return request & (~request + 8'd1);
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

  // Keep each slice on one lane
  // A slice changes lane only when none of its entries is left between the merge and the pins,
  // so a later entry never overtakes an earlier one that waits on the other lane.
  // Free slices are offered to one lane only, so the two lane arbiters work in parallel.
  assign free_lane = avail[prefer_lane] ? prefer_lane : !prefer_lane;

  genvar l;
  generate
    for (l = 0; l < 2; l++) begin : g_arbiter
      // Offer the lane its bound slices and possibly the free ones
      always_comb begin
        for (int i = 0; i < 8; i++) begin
          candidate[l][i] = entry_valid[i] && avail[l] &&
                            (free[i] ? free_lane == 1'(l) : !migrate[i] && bound_lane[i] == 1'(l));
        end
      end

      // Pick one slice
      assign grant[l] = round_robin(candidate[l], pointer[l]);
      assign lane_valid[l] = candidate[l] != 8'd0;

      always_comb begin
        lane_slice[l] = '0;
        lane_entry[l] = '0;
        for (int i = 0; i < 8; i++) begin
          if (grant[l][i]) begin
            lane_slice[l] = lane_slice[l] | 3'(i);
            lane_entry[l] = lane_entry[l] | entry_data[i];
          end
        end
      end

      // Add slice index and aged bit
      assign lane_data[l] = {lane_entry[l][39:7], lane_slice[l], lane_entry[l][6], 3'b000};

      // Advance the round-robin pointer
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pointer[l] <= '0;
        end else if (lane_valid[l]) begin
          pointer[l] <= lane_slice[l] + 3'd1;
        end
      end
    end
  endgenerate

  assign entry_take = grant[0] | grant[1];

  // Count entries in flight per slice
  // Four bits hold the six entries between the merge and the pins plus two retirements in transit.
  // Retirements are subtracted ahead of the late take, which then only selects the result.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      remaining[i] = flight[i]
                   - {3'b000, retire[0] && retire_slice[0] == 3'(i)}
                   - {3'b000, retire[1] && retire_slice[1] == 3'(i)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
      free <= '1;
      bound_lane <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (entry_take[i]) begin
          flight[i] <= remaining[i] + 4'd1;
          free[i] <= remaining[i] == 4'hf;
        end else begin
          flight[i] <= remaining[i];
          free[i] <= remaining[i] == 4'd0;
        end
        if (free[i] && entry_take[i]) begin
          bound_lane[i] <= grant[1][i];
        end
      end
    end
  end

  // Move a slice off a shared lane
  // Two busy slices bound to one lane would never drain to zero, so a slice that waits while
  // the other lane idles stops issuing until its entries have left, and then takes either lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      migrate <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (free[i]) begin
          migrate[i] <= 1'b0;
        end else if (entry_valid[i] && !entry_take[i] && avail[!bound_lane[i]] && !lane_valid[!bound_lane[i]]) begin
          migrate[i] <= 1'b1;
        end
      end
    end
  end

  // Balance free slices over the lanes
  always_comb begin
    load_low = '0;
    load_high = '0;
    for (int i = 0; i < 8; i++) begin
      load_low = load_low + {3'b000, !free[i] && !bound_lane[i]};
      load_high = load_high + {3'b000, !free[i] && bound_lane[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_lane <= 1'b0;
    end else begin
      prefer_lane <= load_high < load_low;
    end
  end

  // Carry each lane to the north pins
  generate
    for (l = 0; l < 2; l++) begin : g_lane
      cte_station #(
        .WIDTH    (40),
        .HANDSHAKE(1'b1),
        .GATED    (1'b1)
      ) u_merged (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (lane_valid[l]),
        .in_ready (avail[l]),
        .in_data  (lane_data[l]),
        .out_valid(merged_valid[l]),
        .out_ready(merged_ready[l]),
        .out_data (merged_data[l])
      );

      cte_station #(
        .WIDTH    (40),
        .HANDSHAKE(1'b1),
        .GATED    (1'b1)
      ) u_mid (
        .clk      (clk),
        .rst_n    (mid_rst_n),
        .scan_en  (scan_en),
        .in_valid (merged_valid[l]),
        .in_ready (merged_ready[l]),
        .in_data  (merged_data[l]),
        .out_valid(mid_valid[l]),
        .out_ready(mid_ready[l]),
        .out_data (mid_data[l])
      );

      cte_station #(
        .WIDTH    (40),
        .HANDSHAKE(1'b1),
        .GATED    (1'b1)
      ) u_north (
        .clk      (clk),
        .rst_n    (north_rst_n),
        .scan_en  (scan_en),
        .in_valid (mid_valid[l]),
        .in_ready (mid_ready[l]),
        .in_data  (mid_data[l]),
        .out_valid(upl_valid[l]),
        .out_ready(upl_ready[l]),
        .out_data (upl_data[40*l +: 40])
      );

      // Return each transfer at the pins to the counters
      always_ff @(posedge clk) begin
        if (!north_rst_n) begin
          retire_north[l] <= 1'b0;
        end else begin
          retire_north[l] <= upl_valid[l] && upl_ready[l];
        end
      end

      always_ff @(posedge clk) begin
        if (!mid_rst_n) begin
          retire[l] <= 1'b0;
        end else begin
          retire[l] <= retire_north[l];
        end
      end

      always_ff @(posedge clk) begin
        retire_north_slice[l] <= upl_data[40*l+4 +: 3];
        retire_slice[l] <= retire_north_slice[l];
      end
    end
  endgenerate

endmodule
