// Bank and mutant side by side

module bank_write_valid_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [8:0]   head_group,
  input  logic [19:0]  head_count,
  input  logic         head_urgent,
  input  logic [191:0] thresholds,
  input  logic [7:0]   max_age,
  input  logic         sweep_tick,
  input  logic         flush_start,
  input  logic [3:0]   drain_free,
  output logic         outputs_equal
);

  logic        head_pop [2];
  logic        flush_busy [2];
  logic [1:0]  drain_push [2];
  logic [17:0] drain_group [2];
  logic [47:0] drain_count [2];
  logic        drain_aged [2];
  logic        saturated [2];
  logic        init_done [2];

  cte_bank #(
    .NUM_BANKS (4),
    .BANK      (1)
  ) reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_group  (head_group),
    .head_count  (head_count),
    .head_urgent (head_urgent),
    .head_pop    (head_pop[0]),
    .thresholds  (thresholds),
    .max_age     (max_age),
    .sweep_tick  (sweep_tick),
    .flush_start (flush_start),
    .flush_busy  (flush_busy[0]),
    .drain_free  (drain_free),
    .drain_push  (drain_push[0]),
    .drain_group (drain_group[0]),
    .drain_count (drain_count[0]),
    .drain_aged  (drain_aged[0]),
    .saturated   (saturated[0]),
    .init_done   (init_done[0])
  );

  cte_bank_mutant #(
    .NUM_BANKS (4),
    .BANK      (1)
  ) mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_group  (head_group),
    .head_count  (head_count),
    .head_urgent (head_urgent),
    .head_pop    (head_pop[1]),
    .thresholds  (thresholds),
    .max_age     (max_age),
    .sweep_tick  (sweep_tick),
    .flush_start (flush_start),
    .flush_busy  (flush_busy[1]),
    .drain_free  (drain_free),
    .drain_push  (drain_push[1]),
    .drain_group (drain_group[1]),
    .drain_count (drain_count[1]),
    .drain_aged  (drain_aged[1]),
    .saturated   (saturated[1]),
    .init_done   (init_done[1])
  );

  // Compare each drain entry only when it is pushed
  logic [33:0] low_entry [2];
  logic [33:0] high_entry [2];
  logic        low_equal;
  logic        high_equal;

  for (genvar side = 0; side < 2; side++) begin : g_entry
    assign low_entry[side] = {drain_group[side][8:0], drain_count[side][23:0], drain_aged[side]};
    assign high_entry[side] = {drain_group[side][17:9], drain_count[side][47:24], drain_aged[side]};
  end

  assign low_equal = !drain_push[0][0] || (low_entry[0] == low_entry[1]);
  assign high_equal = !drain_push[0][1] || (high_entry[0] == high_entry[1]);

  assign outputs_equal = (head_pop[0] == head_pop[1])
                      && (flush_busy[0] == flush_busy[1])
                      && (drain_push[0] == drain_push[1])
                      && (saturated[0] == saturated[1])
                      && (init_done[0] == init_done[1])
                      && low_equal && high_equal;

endmodule
