// Drain queues and up lane

module cte_drain #(
  parameter int NUM_BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [2*NUM_BANKS-1:0]  push,
  input  logic [18*NUM_BANKS-1:0] push_group,
  input  logic [48*NUM_BANKS-1:0] push_count,
  input  logic [NUM_BANKS-1:0]    push_aged,
  output logic [4*NUM_BANKS-1:0]  free,
  output logic                    up_valid,
  input  logic                    up_ready,
  output logic [39:0]             up_data
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int DEPTH = 6;

  // Step a queue pointer
  function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [1:0] steps);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(steps);
    advance = (sum >= 4'(DEPTH)) ? 3'(sum - 4'(DEPTH)) : 3'(sum);
  endfunction

  logic [33:0]          head [NUM_BANKS];
  logic [NUM_BANKS-1:0] not_empty;
  logic [NUM_BANKS-1:0] pop;

  // Drain queue of each bank
  // Six entries cover the reserve of the three operations in flight and an
  // update at full rate, with two drains still waiting for the up lane. A
  // visit can push two entries in one cycle, the low entry first.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    logic [33:0] entry [DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic [1:0]  bank_push;
    logic [33:0] first;
    logic [33:0] second;
    logic [33:0] low_entry;
    logic [33:0] high_entry;

    assign bank_push = push[2*b +: 2];
    assign low_entry = {push_group[18*b +: 9], push_count[48*b +: 24], push_aged[b]};
    assign high_entry = {push_group[18*b + 9 +: 9], push_count[48*b + 24 +: 24], push_aged[b]};
    assign first = bank_push[0] ? low_entry : high_entry;
    assign second = high_entry;

    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
      logic write_first;
      logic write_second;
      logic entry_clk;
      logic [33:0] value;

      assign write_first = (bank_push != 2'b00) && (write_pointer == 3'(j));
      assign write_second = (bank_push == 2'b11) && (advance(write_pointer, 2'd1) == 3'(j));

      cte_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_first || write_second),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= write_first ? first : second;
      end

      assign entry[j] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 4'd0;
      end else begin
        write_pointer <= advance(write_pointer, 2'(bank_push[0]) + 2'(bank_push[1]));
        read_pointer <= advance(read_pointer, 2'(pop[b]));
        count <= count + 4'(bank_push[0]) + 4'(bank_push[1]) - 4'(pop[b]);
      end
    end

    assign free[4*b +: 4] = 4'(DEPTH) - count;
    assign not_empty[b] = count != 4'd0;
    assign head[b] = entry[read_pointer];
  end

  // Choose the next bank after the last one served
  logic [BANK_BITS-1:0] last_bank;
  logic [BANK_BITS-1:0] next_bank;
  logic                 any_ready;
  logic                 load;

  always_comb begin
    next_bank = last_bank;
    any_ready = 1'b0;
    for (int k = NUM_BANKS; k >= 1; k--) begin
      logic [BANK_BITS-1:0] candidate;
      candidate = last_bank + BANK_BITS'(k);
      if (not_empty[candidate]) begin
        next_bank = candidate;
        any_ready = 1'b1;
      end
    end
  end

  // Load the up lane register
  assign load = !up_valid || up_ready;

  always_comb begin
    pop = '0;
    if (load && any_ready) begin
      pop[next_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      last_bank <= '0;
    end else if (load) begin
      up_valid <= any_ready;
      if (any_ready) begin
        last_bank <= next_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && any_ready) begin
      up_data <= {head[next_bank][33:1], head[next_bank][0], 6'd0};
    end
  end

endmodule
