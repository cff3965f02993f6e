// Share calculation stages

module cte_share_calc #(
  parameter bit HOLD_ZERO_SHARES = 1'b0,
  parameter int PRODUCT_STAGES   = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [23:0]  in_count,
  input  logic [55:0]  in_weights,
  input  logic [2:0]   in_target,
  input  logic         in_whole,
  output logic         out_valid,
  output logic [191:0] out_shares
);

  logic         product_valid;
  logic [23:0]  product_count;
  logic [2:0]   product_target;
  logic         product_whole;
  logic [191:0] product_shares;
  logic [191:0] next_products;
  logic [191:0] next_shares;
  logic [23:0]  target_share;
  logic [7:0]   lane_load;
  logic [7:0][31:0] partial_sum;
  logic [7:0][31:0] partial_carry;
  logic [7:0][31:0] added_sum;
  logic [7:0][31:0] added_carry;
  logic         added_valid;
  logic [23:0]  added_count;
  logic [2:0]   added_target;
  logic         added_whole;

  // Add three rows into two
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  // Add two rows with a parallel prefix carry
  // The carry network is written out so that synthesis starts from a
  // logarithmic adder rather than a ripple chain.
  function automatic logic [31:0] fast_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int d = 1; d < 32; d = 2 * d) begin
      for (int i = 31; i >= d; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - d]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - d];
      end
    end
    fast_add = propagate_bits ^ {group_generate[30:0], 1'b0};
  endfunction

  // Reduce each product to two rows
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [31:0] row [7];
      logic [63:0] level1 [2];
      logic [63:0] level2;
      logic [63:0] level3;
      logic [63:0] level4;
      for (int k = 0; k < 7; k++) begin
        row[k] = in_weights[7*i + k] ? (32'(in_count) << k) : 32'd0;
      end
      level1[0] = compress(row[0], row[1], row[2]);
      level1[1] = compress(row[3], row[4], row[5]);
      level2 = compress(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
      level3 = compress(level2[31:0], level2[63:32], level1[1][63:32]);
      level4 = compress(level3[31:0], level3[63:32], row[6]);
      partial_sum[i] = level4[31:0];
      partial_carry[i] = level4[63:32];
    end
  end

  // Register the two rows
  // With two product stages the carry-save rows are registered ahead of the
  // carry-propagate adders, which splits a path of about 23 cells.
  if (PRODUCT_STAGES == 2) begin : g_row_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        added_valid <= 1'b0;
      end else begin
        added_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      added_sum <= partial_sum;
      added_carry <= partial_carry;
      added_count <= in_count;
      added_target <= in_target;
      added_whole <= in_whole;
    end
  end else begin : g_row_pass
    assign added_sum = partial_sum;
    assign added_carry = partial_carry;
    assign added_valid = in_valid;
    assign added_count = in_count;
    assign added_target = in_target;
    assign added_whole = in_whole;
  end

  // Form the eight floored products
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      product = fast_add(added_sum[i], added_carry[i]);
      next_products[24*i +: 24] = product[30:7];
    end
  end

  // Stage 1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= added_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_count <= added_count;
    product_target <= added_target;
    product_whole <= added_whole;
    product_shares <= next_products;
  end

  // Give the target the count less every other share
  // The target share is C minus the shares of the other lanes, summed as
  // C + ~s_j + 1 for each of them in one carry-save tree.
  always_comb begin
    logic [31:0] row [10];
    logic [63:0] level1 [3];
    logic [63:0] level2 [2];
    logic [63:0] level3;
    logic [63:0] level4;
    logic [63:0] level5;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    row[0] = 32'(product_count);
    for (int j = 0; j < 8; j++) begin
      row[j + 1] = (product_target == 3'(j)) ? 32'hFFFFFFFF : ~32'(product_shares[24*j +: 24]);
    end
    row[9] = 32'd8;
    level1[0] = compress(row[0], row[1], row[2]);
    level1[1] = compress(row[3], row[4], row[5]);
    level1[2] = compress(row[6], row[7], row[8]);
    level2[0] = compress(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
    level2[1] = compress(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
    level3 = compress(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
    level4 = compress(level3[31:0], level3[63:32], level2[1][63:32]);
    level5 = compress(level4[31:0], level4[63:32], row[9]);
    total = fast_add(level5[31:0], level5[63:32]);
    target_share = total[23:0];

    for (int i = 0; i < 8; i++) begin
      if (product_whole) begin
        next_shares[24*i +: 24] = (product_target == 3'(i)) ? product_count : 24'd0;
      end else if (product_target == 3'(i)) begin
        next_shares[24*i +: 24] = target_share;
      end else begin
        next_shares[24*i +: 24] = product_shares[24*i +: 24];
      end
    end
  end

  // Choose the lanes to load
  // With HOLD_ZERO_SHARES a lane keeps its last share when its new share is 0.
  // The target lane is never 0 then, because the caller's count is never 0.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (HOLD_ZERO_SHARES) begin
        lane_load[i] = product_valid && ((product_target == 3'(i)) || (!product_whole && (product_shares[24*i +: 24] != 24'd0)));
      end else begin
        lane_load[i] = product_valid;
      end
    end
  end

  // Stage 2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (lane_load[i]) begin
        out_shares[24*i +: 24] <= next_shares[24*i +: 24];
      end
    end
  end

endmodule
