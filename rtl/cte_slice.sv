// Credit tree slice

module cte_slice #(
  parameter int NUM_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cr_valid,
  output logic [1:0]   cr_ready,
  input  logic [63:0]  cr_data,
  output logic [7:0]   bnd_valid,
  output logic [191:0] bnd_data,
  output logic         up_valid,
  input  logic         up_ready,
  output logic [39:0]  up_data,
  input  logic         dn_valid,
  input  logic [8:0]   dn_group,
  input  logic [23:0]  dn_count,
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [10:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_error,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         init_done,
  // Scan chains are stitched in by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign scan_out = 4'd0;

  // Register the reset
  // The reset port is timed like any other input, so it goes through a flop
  // before it fans out to every register of the slice.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Settings
  logic [191:0]         thresholds;
  logic [7:0]           max_age;
  logic                 sweep_tick;
  logic                 flush_start;
  logic [NUM_BANKS-1:0] flush_busy;
  logic [NUM_BANKS-1:0] flush_hold;
  logic [NUM_BANKS-1:0] saturated;
  logic                 over;
  logic                 zero;

  // Weight access
  logic        access_request;
  logic        access_write;
  logic [8:0]  access_group;
  logic        access_half;
  logic [58:0] access_word;
  logic        access_taken;
  logic        access_done;
  logic [31:0] access_rdata;

  // Bank queues and drains
  logic [NUM_BANKS-1:0]    head_valid;
  logic [9*NUM_BANKS-1:0]  head_group;
  logic [20*NUM_BANKS-1:0] head_count;
  logic [NUM_BANKS-1:0]    head_urgent;
  logic [NUM_BANKS-1:0]    head_pop;
  logic [2*NUM_BANKS-1:0]  drain_push;
  logic [18*NUM_BANKS-1:0] drain_group;
  logic [48*NUM_BANKS-1:0] drain_count;
  logic [NUM_BANKS-1:0]    drain_aged;
  logic [4*NUM_BANKS-1:0]  drain_free;

  // Initialization
  logic [NUM_BANKS-1:0] bank_ready;
  logic                 split_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (&bank_ready) && split_ready;
    end
  end

  cte_steer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_steer (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .init_done   (init_done),
    .cr_valid    (cr_valid),
    .cr_ready    (cr_ready),
    .cr_data     (cr_data),
    .head_valid  (head_valid),
    .head_group  (head_group),
    .head_count  (head_count),
    .head_urgent (head_urgent),
    .head_pop    (head_pop),
    .flush_start (flush_start),
    .flush_hold  (flush_hold)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    cte_bank #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (b)
    ) u_bank (
      .clk         (clk),
      .rst_n       (reset_n),
      .head_valid  (head_valid[b]),
      .head_group  (head_group[9*b +: 9]),
      .head_count  (head_count[20*b +: 20]),
      .head_urgent (head_urgent[b]),
      .head_pop    (head_pop[b]),
      .thresholds  (thresholds),
      .max_age     (max_age),
      .sweep_tick  (sweep_tick),
      .flush_start (flush_start),
      .flush_hold  (flush_hold[b]),
      .flush_busy  (flush_busy[b]),
      .drain_free  (drain_free[4*b +: 4]),
      .drain_push  (drain_push[2*b +: 2]),
      .drain_group (drain_group[18*b +: 18]),
      .drain_count (drain_count[48*b +: 48]),
      .drain_aged  (drain_aged[b]),
      .saturated   (saturated[b]),
      .init_done   (bank_ready[b])
    );
  end

  cte_drain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_drain (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (drain_push),
    .push_group (drain_group),
    .push_count (drain_count),
    .push_aged  (drain_aged),
    .free       (drain_free),
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .up_data    (up_data)
  );

  cte_split #(
    .NUM_BANKS (NUM_BANKS)
  ) u_split (
    .clk            (clk),
    .rst_n          (reset_n),
    .dn_valid       (dn_valid),
    .dn_group       (dn_group),
    .dn_count       (dn_count),
    .access_request (access_request),
    .access_write   (access_write),
    .access_group   (access_group),
    .access_half    (access_half),
    .access_word    (access_word),
    .access_taken   (access_taken),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .over           (over),
    .zero           (zero),
    .bnd_valid      (bnd_valid),
    .bnd_data       (bnd_data),
    .init_done      (split_ready)
  );

  cte_slice_cfg #(
    .NUM_BANKS (NUM_BANKS)
  ) u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_error  (cfg_rsp_error),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .thresholds     (thresholds),
    .max_age        (max_age),
    .sweep_tick     (sweep_tick),
    .flush_start    (flush_start),
    .flush_busy     (|flush_busy),
    .saturated      (saturated),
    .over           (over),
    .zero           (zero),
    .init_done      (init_done),
    .access_request (access_request),
    .access_write   (access_write),
    .access_group   (access_group),
    .access_half    (access_half),
    .access_word    (access_word),
    .access_taken   (access_taken),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

endmodule
