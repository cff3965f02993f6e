// Accumulator bank

module cte_bank #(
  parameter int NUM_BANKS = 4,
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [8:0]   head_group,
  input  logic [19:0]  head_count,
  input  logic         head_urgent,
  output logic         head_pop,
  input  logic [191:0] thresholds,
  input  logic [7:0]   max_age,
  input  logic         sweep_tick,
  input  logic         flush_start,
  input  logic         flush_hold,
  output logic         flush_busy,
  input  logic [3:0]   drain_free,
  output logic [1:0]   drain_push,
  output logic [17:0]  drain_group,
  output logic [47:0]  drain_count,
  output logic         drain_aged,
  output logic         saturated,
  output logic         init_done
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int MEMORIES = (NUM_BANKS == 2) ? 2 : 1;
  localparam int WORD_BITS = (NUM_BANKS == 2) ? 7 : 6;
  localparam bit HAS_HIGH = NUM_BANKS < 8;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  // Locate the word of a group
  // Which bits of the shifted group are used depends on the bank count.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WORD_BITS-1:0] word_of(input logic [8:0] group);
    logic [8:0] entry;
    entry = group >> BANK_BITS;
    word_of = WORD_BITS'({entry[7], entry[5:0]});
  endfunction

  function automatic logic half_of(input logic [8:0] group);
    logic [8:0] entry;
    entry = group >> BANK_BITS;
    half_of = entry[6];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Pick the memory of a word
  function automatic logic memory_of(input logic [WORD_BITS-1:0] word);
    memory_of = (MEMORIES == 2) && word[WORD_BITS-1];
  endfunction

  // Rebuild the group of an entry
  function automatic logic [8:0] group_of(input logic [WORD_BITS-1:0] word, input logic half);
    logic [8:0]  entry;
    logic [23:0] padded;
    logic [BANK_BITS-1:0] fold;
    entry = 9'({memory_of(word), half & HAS_HIGH, word[5:0]});
    padded = 24'(entry) << BANK_BITS;
    fold = BANK_BITS'(BANK);
    for (int k = 1; k * BANK_BITS < 9; k++) begin
      fold = fold ^ padded[k*BANK_BITS +: BANK_BITS];
    end
    group_of = padded[8:0] | 9'(fold);
  endfunction

  // Initialization
  logic       init_busy;
  logic [5:0] init_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_word <= 6'd0;
    end else if (init_busy) begin
      init_word <= init_word + 6'd1;
      if (init_word == 6'd63) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_done = !init_busy;

  // Pipeline registers
  logic [1:0]           read_op;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_half;
  logic [8:0]           read_group;
  logic [19:0]          read_count;
  logic                 read_urgent;

  logic [1:0]           add_op;
  logic [WORD_BITS-1:0] add_word;
  logic                 add_half;
  logic [8:0]           add_group;
  logic [19:0]          add_count;
  logic                 add_urgent;
  logic [23:0]          add_threshold;
  logic [63:0]          add_data;
  logic [3:0]           add_select_low;
  logic [3:0]           add_select_high;
  logic [7:0]           add_select_entry;

  logic                 write_valid;
  logic                 write_flush;
  logic [WORD_BITS-1:0] write_word;
  logic [1:0]           write_mask;
  logic [63:0]          write_data;

  logic                 history_valid [2];
  logic [WORD_BITS-1:0] history_word [2];
  logic [1:0]           history_mask [2];
  logic [63:0]          history_data [2];

  // Sweep and flush state
  logic                 sweep_due;
  logic [WORD_BITS-1:0] sweep_word;
  logic                 flush_active;
  logic [WORD_BITS-1:0] flush_word;

  // Issue control
  logic [2:0] in_flight;
  logic       room_update;
  logic       room_visit;
  logic       visit_due;
  logic       issue_visit;
  logic       issue_update;
  logic [1:0] issue_op;
  logic [WORD_BITS-1:0] issue_word;

  function automatic logic [1:0] drain_reserve(input logic [1:0] op);
    case (op)
      OP_NONE: drain_reserve = 2'd0;
      OP_UPDATE: drain_reserve = 2'd1;
      default: drain_reserve = 2'd2;
    endcase
  endfunction

  // Count the drains that issued operations may still produce
  assign in_flight = 3'(drain_reserve(read_op)) + 3'(drain_reserve(add_op)) + 3'(drain_push[0]) + 3'(drain_push[1]);
  assign room_update = 5'(drain_free) >= (5'(in_flight) + 5'd1);
  assign room_visit = 5'(drain_free) >= (5'(in_flight) + 5'd2);

  // Issue one operation
  // A due visit holds back the updates of its bank until it has issued, so
  // a stalled up lane cannot starve the sweep. Flush visits wait until the
  // credits that the steering unit held at the flush start have issued, so
  // the flush drains them. They fill at most a queue and the two slots.
  assign visit_due = sweep_due || (flush_active && !flush_hold);
  assign issue_visit = !init_busy && visit_due && room_visit;
  assign issue_update = !init_busy && !visit_due && head_valid && room_update;
  assign head_pop = issue_update;

  always_comb begin
    issue_op = OP_NONE;
    issue_word = word_of(head_group);
    if (issue_visit) begin
      issue_op = sweep_due ? OP_SWEEP : OP_FLUSH;
      issue_word = sweep_due ? sweep_word : flush_word;
    end else if (issue_update) begin
      issue_op = OP_UPDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_due <= 1'b0;
      sweep_word <= '0;
      flush_active <= 1'b0;
      flush_word <= '0;
    end else begin
      if (issue_op == OP_SWEEP) begin
        sweep_due <= 1'b0;
        sweep_word <= sweep_word + 1'b1;
      end
      if (sweep_tick) begin
        sweep_due <= 1'b1;
      end
      if (issue_op == OP_FLUSH) begin
        flush_word <= flush_word + 1'b1;
        if (&flush_word) begin
          flush_active <= 1'b0;
        end
      end
      if (flush_start) begin
        flush_active <= 1'b1;
        flush_word <= '0;
      end
    end
  end

  // Memories
  logic [63:0]          memory_data [MEMORIES];
  logic [63:0]          read_data;
  logic                 port_write;
  logic [5:0]           port_write_address;
  logic [63:0]          port_write_data;
  logic [63:0]          port_write_mask;
  logic [MEMORIES-1:0]  port_write_select;

  // Write zeros during initialization, else the write stage
  always_comb begin
    if (init_busy) begin
      port_write = 1'b1;
      port_write_address = init_word;
      port_write_data = 64'd0;
      port_write_mask = {64{1'b1}};
      port_write_select = '1;
    end else begin
      port_write = write_valid;
      port_write_address = write_word[5:0];
      port_write_data = write_data;
      port_write_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};
      port_write_select = MEMORIES'(1) << memory_of(write_word);
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    cte_acc_ram u_ram (
      .clk           (clk),
      .read_enable   ((issue_op != OP_NONE) && (memory_of(issue_word) == 1'(m))),
      .read_address  (issue_word[5:0]),
      .read_data     (memory_data[m]),
      .write_enable  (port_write && port_write_select[m]),
      .write_address (port_write_address),
      .write_data    (port_write_data),
      .write_mask    (port_write_mask)
    );
  end

  // Pick the memory that holds the word
  if (MEMORIES == 2) begin : g_pick
    assign read_data = memory_of(read_word) ? memory_data[1] : memory_data[0];
  end else begin : g_single
    assign read_data = memory_data[0];
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= OP_NONE;
    end else begin
      read_op <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= issue_word;
    read_half <= half_of(head_group);
    read_group <= head_group;
    read_count <= head_count;
    read_urgent <= head_urgent;
  end

  // Find the writes that the read missed
  // The read misses the three writes ahead of it, including the one on its
  // own edge, which the memory returns as the old word.
  logic [1:0] add_mask;
  logic [3:0] select_low;
  logic [3:0] select_high;
  logic [1:0] match_add;
  logic [1:0] match_write;
  logic [1:0] match_history;

  always_comb begin
    case (add_op)
      OP_NONE: add_mask = 2'b00;
      OP_UPDATE: add_mask = add_half ? 2'b10 : 2'b01;
      default: add_mask = 2'b11;
    endcase
    match_add = (add_word == read_word) ? add_mask : 2'b00;
    match_write = (write_valid && write_word == read_word) ? write_mask : 2'b00;
    match_history = (history_valid[0] && history_word[0] == read_word) ? history_mask[0] : 2'b00;
    select_low = 4'b0001;
    select_high = 4'b0001;
    if (match_add[0]) begin
      select_low = 4'b0010;
    end else if (match_write[0]) begin
      select_low = 4'b0100;
    end else if (match_history[0]) begin
      select_low = 4'b1000;
    end
    if (match_add[1]) begin
      select_high = 4'b0010;
    end else if (match_write[1]) begin
      select_high = 4'b0100;
    end else if (match_history[1]) begin
      select_high = 4'b1000;
    end
  end

  // Accumulate stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_op <= OP_NONE;
    end else begin
      add_op <= read_op;
    end
  end

  always_ff @(posedge clk) begin
    add_word <= read_word;
    add_half <= read_half;
    add_group <= read_group;
    add_count <= read_count;
    add_urgent <= read_urgent;
    add_threshold <= thresholds[24*read_group[8:6] +: 24];
    add_data <= read_data;
    add_select_low <= select_low;
    add_select_high <= select_high;
    add_select_entry <= read_half ? {select_high, 4'b0000} : {4'b0000, select_low};
  end

  // Forward the newest value of each entry
  logic [31:0] forward_low;
  logic [31:0] forward_high;
  logic [31:0] forward_entry;

  always_comb begin
    forward_low = ({32{add_select_low[0]}} & add_data[31:0])
                | ({32{add_select_low[1]}} & write_data[31:0])
                | ({32{add_select_low[2]}} & history_data[0][31:0])
                | ({32{add_select_low[3]}} & history_data[1][31:0]);
    forward_high = ({32{add_select_high[0]}} & add_data[63:32])
                 | ({32{add_select_high[1]}} & write_data[63:32])
                 | ({32{add_select_high[2]}} & history_data[0][63:32])
                 | ({32{add_select_high[3]}} & history_data[1][63:32]);
    forward_entry = ({32{add_select_entry[0]}} & add_data[31:0])
                  | ({32{add_select_entry[1]}} & write_data[31:0])
                  | ({32{add_select_entry[2]}} & history_data[0][31:0])
                  | ({32{add_select_entry[3]}} & history_data[1][31:0])
                  | ({32{add_select_entry[4]}} & add_data[63:32])
                  | ({32{add_select_entry[5]}} & write_data[63:32])
                  | ({32{add_select_entry[6]}} & history_data[0][63:32])
                  | ({32{add_select_entry[7]}} & history_data[1][63:32]);
  end

  // Add the credit count
  logic [24:0] sum;
  logic [23:0] sum_saturated;
  logic [25:0] carry_save_sum;
  logic [25:0] carry_save_carry;
  // Only the sign of the margin is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] threshold_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        update_nonzero;
  logic        update_drain;
  logic [31:0] update_entry;

  assign sum = {1'b0, forward_entry[23:0]} + 25'(add_count);
  assign sum_saturated = sum[24] ? 24'hFFFFFF : sum[23:0];

  // Compare against the threshold beside the adder
  // The three-input sum base + increment - threshold goes through a
  // carry-save row, so the compare costs one carry chain like the add.
  always_comb begin
    logic [25:0] base;
    logic [25:0] increment;
    logic [25:0] negated;
    base = 26'(forward_entry[23:0]);
    increment = 26'(add_count);
    negated = ~26'(add_threshold);
    carry_save_sum = base ^ increment ^ negated;
    carry_save_carry = {(base[24:0] & increment[24:0]) | (base[24:0] & negated[24:0]) | (increment[24:0] & negated[24:0]), 1'b1};
  end

  assign threshold_margin = carry_save_sum + carry_save_carry;
  assign update_nonzero = (forward_entry[23:0] != 24'd0) || (add_count != 20'd0);
  assign update_drain = update_nonzero && (!threshold_margin[25] || add_urgent);
  assign update_entry = update_drain ? 32'd0 : {forward_entry[31:24], sum_saturated};

  // Age both entries of a visited word
  logic [31:0] visit_entry [2];
  logic [1:0]  visit_drain;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [31:0] entry;
      logic [7:0]  age;
      logic        nonzero;
      entry = (h == 0) ? forward_low : forward_high;
      nonzero = entry[23:0] != 24'd0;
      age = (entry[31:24] == 8'hFF) ? 8'hFF : entry[31:24] + 8'd1;
      if (add_op == OP_FLUSH) begin
        visit_drain[h] = nonzero;
      end else begin
        visit_drain[h] = nonzero && (age >= max_age);
      end
      if (visit_drain[h]) begin
        visit_entry[h] = 32'd0;
      end else if (nonzero && add_op == OP_SWEEP) begin
        visit_entry[h] = {age, entry[23:0]};
      end else begin
        visit_entry[h] = entry;
      end
    end
  end

  // Write stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_flush <= 1'b0;
      drain_push <= 2'b00;
      saturated <= 1'b0;
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      write_valid <= add_op != OP_NONE;
      write_flush <= add_op == OP_FLUSH;
      if (add_op == OP_UPDATE) begin
        drain_push <= {1'b0, update_drain};
      end else if (add_op != OP_NONE) begin
        drain_push <= visit_drain;
      end else begin
        drain_push <= 2'b00;
      end
      saturated <= (add_op == OP_UPDATE) && sum[24];
      history_valid[0] <= write_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    write_word <= add_word;
    write_mask <= add_mask;
    if (add_op == OP_UPDATE) begin
      write_data <= {update_entry, update_entry};
      drain_group[8:0] <= add_group;
      drain_count[23:0] <= sum_saturated;
    end else begin
      write_data <= {visit_entry[1], visit_entry[0]};
      drain_group[8:0] <= group_of(add_word, 1'b0);
      drain_count[23:0] <= forward_low[23:0];
    end
    drain_group[17:9] <= group_of(add_word, 1'b1);
    drain_count[47:24] <= forward_high[23:0];
    drain_aged <= add_op != OP_UPDATE;
    history_word[0] <= write_word;
    history_mask[0] <= write_mask;
    history_data[0] <= write_data;
    history_word[1] <= history_word[0];
    history_mask[1] <= history_mask[0];
    history_data[1] <= history_data[0];
  end

  assign flush_busy = flush_active || (read_op == OP_FLUSH) || (add_op == OP_FLUSH) || write_flush;

endmodule
