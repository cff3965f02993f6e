// Bundle splitter

module cte_split #(
  parameter int NUM_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dn_valid,
  input  logic [8:0]   dn_group,
  input  logic [23:0]  dn_count,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [8:0]   access_group,
  input  logic         access_half,
  input  logic [58:0]  access_word,
  output logic         access_taken,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         over,
  output logic         zero,
  output logic [7:0]   bnd_valid,
  output logic [191:0] bnd_data,
  output logic         init_done
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int MEMORIES = (NUM_BANKS == 2) ? 2 : 1;
  localparam int RAMS = NUM_BANKS * MEMORIES;
  localparam int RAM_BITS = $clog2(RAMS);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_SHARE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  localparam logic [63:0] INIT_WORD = {8'd0, {8{7'd16}}};
  localparam logic [63:0] POINTER_MASK = 64'h0700_0000_0000_0000;

  // Find the memory and word of a group
  // Only some bits of the shifted group are used, depending on the bank count.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [RAM_BITS-1:0] ram_of(input logic [8:0] group);
    logic [23:0]          padded;
    logic [8:0]           entry;
    logic [BANK_BITS-1:0] bank;
    padded = 24'(group);
    entry = group >> BANK_BITS;
    bank = '0;
    for (int k = 0; k * BANK_BITS < 9; k++) begin
      bank = bank ^ padded[k*BANK_BITS +: BANK_BITS];
    end
    ram_of = RAM_BITS'({bank, entry[7]} >> (2 - MEMORIES));
  endfunction

  function automatic logic [6:0] word_of(input logic [8:0] group);
    logic [8:0] entry;
    entry = group >> BANK_BITS;
    word_of = entry[6:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Initialization
  logic       init_busy;
  logic [6:0] init_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_word <= 7'd0;
    end else if (init_busy) begin
      init_word <= init_word + 7'd1;
      if (init_word == 7'd127) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_done = !init_busy;

  // Slice share input registers
  logic        input_valid;
  logic [8:0]  input_group;
  logic [23:0] input_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dn_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_group <= dn_group;
    input_count <= dn_count;
  end

  // Give a configuration access the first empty slot
  logic [1:0]  issue_op;
  logic [8:0]  issue_group;

  assign access_taken = !input_valid && access_request && !init_busy;

  always_comb begin
    issue_op = OP_NONE;
    issue_group = input_group;
    if (input_valid) begin
      issue_op = OP_SHARE;
    end else if (access_taken) begin
      issue_op = access_write ? OP_WRITE : OP_READ;
      issue_group = access_group;
    end
  end

  // Read stage registers
  logic [1:0]          read_op;
  logic [RAM_BITS-1:0] read_ram;
  logic [6:0]          read_word;
  logic [23:0]         read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= OP_NONE;
    end else begin
      read_op <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    read_ram <= ram_of(issue_group);
    read_word <= word_of(issue_group);
    read_count <= input_count;
  end

  // Weight memories
  logic [63:0]         ram_data [RAMS];
  logic                port_write;
  logic [RAM_BITS-1:0] port_ram;
  logic [6:0]          port_word;
  logic [63:0]         port_data;
  logic [63:0]         port_mask;
  logic                weight_write;
  logic                weight_whole;
  logic [58:0]         weight_data;

  logic [1:0]          word_op;
  logic [RAM_BITS-1:0] word_ram;
  logic [6:0]          word_index;
  logic [23:0]         word_count;
  logic [58:0]         word_value;

  // Write the reset word during initialization, else the write-back
  always_comb begin
    if (init_busy) begin
      port_write = 1'b1;
      port_word = init_word;
      port_data = INIT_WORD;
      port_mask = {64{1'b1}};
    end else begin
      port_write = weight_write;
      port_word = word_index;
      port_data = 64'(weight_data);
      port_mask = weight_whole ? {64{1'b1}} : POINTER_MASK;
    end
    port_ram = word_ram;
  end

  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    logic read_here;

    assign read_here = ((issue_op == OP_SHARE) || (issue_op == OP_READ)) && (ram_of(issue_group) == RAM_BITS'(r));

    cte_weight_ram u_ram (
      .clk           (clk),
      .read_enable   (read_here),
      .read_address  (word_of(issue_group)),
      .read_data     (ram_data[r]),
      .write_enable  (port_write && (init_busy || port_ram == RAM_BITS'(r))),
      .write_address (port_word),
      .write_data    (port_data),
      .write_mask    (port_mask)
    );
  end

  // Forward the write-backs that the read missed
  // The read misses the write on its own edge and the one after it, so the
  // last write and the write of this cycle are laid over the read word.
  logic                history_valid;
  logic                history_whole;
  logic [RAM_BITS-1:0] history_ram;
  logic [6:0]          history_word;
  logic [58:0]         history_data;
  logic [58:0]         forwarded;

  always_comb begin
    forwarded = ram_data[read_ram][58:0];
    if (history_valid && history_ram == read_ram && history_word == read_word) begin
      forwarded = history_whole ? history_data : {history_data[58:56], forwarded[55:0]};
    end
    if (weight_write && word_ram == read_ram && word_index == read_word) begin
      forwarded = weight_whole ? weight_data : {weight_data[58:56], forwarded[55:0]};
    end
  end

  // Word stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_op <= OP_NONE;
    end else begin
      word_op <= read_op;
    end
  end

  always_ff @(posedge clk) begin
    word_ram <= read_ram;
    word_index <= read_word;
    word_count <= read_count;
    word_value <= forwarded;
  end

  // Pick the target bundle
  logic [2:0] pointer;
  logic [2:0] target;
  logic       all_zero;
  logic [9:0] weight_sum;
  logic       weight_over;
  logic [6:0] weight [8];

  always_comb begin
    pointer = word_value[58:56];
    weight_sum = 10'd0;
    for (int i = 0; i < 8; i++) begin
      weight[i] = word_value[7*i +: 7];
      weight_sum = weight_sum + 10'(weight[i]);
    end
    all_zero = 1'b1;
    target = pointer;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] index;
      index = pointer + 3'(k);
      if (weight[index] != 7'd0) begin
        target = index;
        all_zero = 1'b0;
      end
    end
    weight_over = weight_sum > 10'd128;
  end

  // Write back the pointer or the configuration word
  always_comb begin
    weight_write = (word_op == OP_SHARE) || (word_op == OP_WRITE);
    weight_whole = word_op == OP_WRITE;
    weight_data = (word_op == OP_WRITE) ? access_word : {target + 3'd1, 56'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= weight_write && !init_busy;
    end
  end

  always_ff @(posedge clk) begin
    history_whole <= weight_whole;
    history_ram <= word_ram;
    history_word <= word_index;
    history_data <= weight_data;
  end

  // Return the configuration access
  assign access_done = (word_op == OP_READ) || (word_op == OP_WRITE);
  assign access_rdata = (word_op != OP_READ) ? 32'd0 : access_half ? {1'b0, word_value[58:56], word_value[55:28]} : {4'd0, word_value[27:0]};

  // Split the share
  logic        split_valid;
  logic        split_whole;

  assign split_valid = word_op == OP_SHARE;
  assign split_whole = weight_over || all_zero;

  // The lane valid flags are kept beside the share calculation, so its own
  // valid output is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  cte_share_calc #(
    .HOLD_ZERO_SHARES (1'b1),
    .PRODUCT_STAGES   (2)
  ) u_share (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (split_valid),
    .in_count   (word_count),
    .in_weights (word_value[55:0]),
    .in_target  (target),
    .in_whole   (split_whole),
    .out_valid  (),
    .out_shares (bnd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Mark the bundles that get a share
  // A share reaches bundle i when C * w_i >= 128, and the target bundle
  // always gets one because the slice share is never 0.
  logic [7:0] lane_reach;
  logic [7:0] lane_flags;
  logic [7:0] lane_flags_late;
  logic       flags_valid;
  logic       flags_valid_late;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [13:0] low_product;
      low_product = 14'(word_count[6:0]) * 14'(weight[i]);
      lane_reach[i] = (weight[i] != 7'd0) && ((word_count[23:7] != 17'd0) || (low_product >= 14'd128));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
      flags_valid_late <= 1'b0;
      bnd_valid <= 8'd0;
      over <= 1'b0;
      zero <= 1'b0;
    end else begin
      flags_valid <= split_valid;
      flags_valid_late <= flags_valid;
      bnd_valid <= flags_valid_late ? lane_flags_late : 8'd0;
      over <= split_valid && weight_over;
      zero <= split_valid && all_zero;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      lane_flags[i] <= (target == 3'(i)) || (!split_whole && lane_reach[i]);
    end
    lane_flags_late <= lane_flags;
  end

endmodule
