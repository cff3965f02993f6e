// Downward grant splitter

module cte_grant_split (
  input  logic         clk,
  input  logic         north_rst_n,
  input  logic         mid_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  // North pins
  input  logic         grant_valid,
  output logic         grant_ready,
  // Reserved grant bits [3:0] are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  grant_data,
  // verilator lint_on UNUSEDSIGNAL

  // Configuration hub
  input  logic         core_ready,
  input  logic         hold,
  output logic         slot_commit,
  output logic         slot_launch,
  input  logic         cw_write,
  input  logic [7:0]   cw_select,
  input  logic [2:0]   cw_class,
  input  logic [55:0]  cw_weights,
  input  logic [2:0]   cw_pointer,
  output logic [55:0]  cw_read_weights,
  output logic [2:0]   cw_read_pointer,
  output logic         over_event,
  output logic         zero_event,

  // Slice shares
  output logic [7:0]   dn_valid,
  output logic [8:0]   dn_group,
  output logic [191:0] dn_count
);

  localparam int LANE = 37;
  localparam logic [55:0] WEIGHT_RESET = {8{7'd16}};

  logic              ready_mid;
  logic              hold_mid;
  logic              held;
  logic              accept;
  logic              north_valid;
  logic [LANE-1:0]   north_data;
  logic              mid_valid;
  logic [LANE-1:0]   mid_data;
  logic              mid_grant;
  logic [8:0]        mid_group;
  logic [23:0]       mid_count;
  logic [2:0]        mid_class;

  logic [7:0][55:0]  class_weights;
  logic [7:0][2:0]   class_pointer;

  logic              s1_valid;
  logic              s1_slot;
  logic              s1_clk;
  logic [8:0]        s1_group;
  logic [23:0]       s1_count;
  logic [2:0]        s1_class;
  logic [55:0]       s1_weights;
  logic [2:0]        s1_pointer;
  logic              forward;

  logic [7:0]        nonzero;
  logic [2:0]        target;
  logic              found;
  logic [2:0]        index;
  logic [2:0]        next_pointer;
  logic [9:0]        weight_sum;
  logic              over;
  logic              zero;

  logic              s2_slot;
  logic [8:0]        s2_group;
  logic              share_valid;
  logic [191:0]      shares;

  // Carry ready and hold to the north pins
  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      ready_mid <= 1'b0;
      hold_mid <= 1'b0;
    end else begin
      ready_mid <= core_ready;
      hold_mid <= hold;
    end
  end

  // Drive grant_ready
  // A hold lowers grant_ready for exactly one cycle and marks the empty slot that follows.
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      grant_ready <= 1'b0;
      held <= 1'b0;
    end else begin
      grant_ready <= ready_mid && !hold_mid;
      held <= hold_mid;
    end
  end

  // Register the grant at the north pins
  assign accept = grant_valid && grant_ready;

  // Valid-only stations leave in_ready open.
  // verilator lint_off PINCONNECTEMPTY

  cte_station #(
    .WIDTH    (LANE),
    .HANDSHAKE(1'b0),
    .GATED    (1'b1)
  ) u_north (
    .clk      (clk),
    .rst_n    (north_rst_n),
    .scan_en  (scan_en),
    .in_valid (accept || held),
    .in_ready (),
    .in_data  ({held, grant_data[39:31], grant_data[30:7], grant_data[6:4]}),
    .out_valid(north_valid),
    .out_ready(1'b1),
    .out_data (north_data)
  );

  // Stage the grant halfway to the centre
  cte_station #(
    .WIDTH    (LANE),
    .HANDSHAKE(1'b0),
    .GATED    (1'b1)
  ) u_mid (
    .clk      (clk),
    .rst_n    (mid_rst_n),
    .scan_en  (scan_en),
    .in_valid (north_valid),
    .in_ready (),
    .in_data  (north_data),
    .out_valid(mid_valid),
    .out_ready(1'b1),
    .out_data (mid_data)
  );

  // verilator lint_on PINCONNECTEMPTY

  assign mid_grant = mid_valid && !mid_data[36];
  assign slot_commit = mid_valid && mid_data[36];
  assign mid_group = mid_data[35:27];
  assign mid_count = mid_data[26:3];
  assign mid_class = mid_data[2:0];

  // Hold the class weights
  // A commit is written as its empty slot passes the select, so the grant behind it reads the new word.
  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : g_class
      logic        class_clk;
      logic        commit;
      logic [55:0] weights;

      assign commit = cw_write && cw_select[k];

      cte_clock_gate u_weight_gate (
        .clk        (clk),
        .enable     (commit || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (class_clk)
      );

      always_ff @(posedge class_clk) begin
        if (!rst_n) begin
          weights <= WEIGHT_RESET;
        end else begin
          weights <= cw_weights;
        end
      end

      assign class_weights[k] = weights;

      // Write back the pointer
      // A commit in the same cycle wins because its slot follows the grant.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          class_pointer[k] <= 3'd0;
        end else if (commit) begin
          class_pointer[k] <= cw_pointer;
        end else if (s1_valid && s1_class == k) begin
          class_pointer[k] <= next_pointer;
        end
      end
    end
  endgenerate

  assign cw_read_weights = class_weights[cw_class];
  assign cw_read_pointer = class_pointer[cw_class];

  // Select class weights
  assign forward = s1_valid && s1_class == mid_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_slot <= 1'b0;
    end else begin
      s1_valid <= mid_grant;
      s1_slot <= slot_commit;
    end
  end

  cte_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (mid_grant),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_group <= mid_group;
    s1_count <= mid_count;
    s1_class <= mid_class;
    s1_weights <= class_weights[mid_class];
    s1_pointer <= forward ? next_pointer : class_pointer[mid_class];
  end

  // Find the remainder target
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nonzero[i] = s1_weights[7*i +: 7] != 7'd0;
    end
  end

  always_comb begin
    target = s1_pointer;
    found = 1'b0;
    for (int j = 0; j < 8; j++) begin
      index = s1_pointer + j[2:0];
      if (!found && nonzero[index]) begin
        target = index;
        found = 1'b1;
      end
    end
  end

  assign next_pointer = target + 3'd1;

  // Check the weight sum
  always_comb begin
    weight_sum = '0;
    for (int i = 0; i < 8; i++) begin
      weight_sum = weight_sum + {3'b000, s1_weights[7*i +: 7]};
    end
  end

  assign over = weight_sum > 10'd128;
  assign zero = nonzero == 8'd0;

  // Form products, sum and remainder
  cte_share_calc u_share (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s1_valid),
    .in_count  (s1_count),
    .in_weights(s1_weights),
    .in_target (target),
    .in_whole  (over || zero),
    .out_valid (share_valid),
    .out_shares(shares)
  );

  // Report sticky conditions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over_event <= 1'b0;
      zero_event <= 1'b0;
    end else begin
      over_event <= s1_valid && over;
      zero_event <= s1_valid && zero;
    end
  end

  // Carry group and slot beside the products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_slot <= 1'b0;
    end else begin
      s2_slot <= s1_slot;
    end
  end

  always_ff @(posedge clk) begin
    s2_group <= s1_group;
    dn_group <= s2_group;
  end

  assign slot_launch = s2_slot;

  // Drop shares of 0
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      dn_valid[i] = share_valid && shares[24*i +: 24] != 24'd0;
    end
  end

  assign dn_count = shares;

endmodule
