// Configuration hub

module cte_cfg_hub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request from the AXI4-Lite slave
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         core_ready,
  output logic         cfg_busy,
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,

  // Grant splitter
  output logic         hold,
  input  logic         slot_commit,
  input  logic         slot_launch,
  output logic         cw_write,
  output logic [7:0]   cw_select,
  output logic [2:0]   cw_class,
  output logic [55:0]  cw_weights,
  output logic [2:0]   cw_pointer,
  input  logic [55:0]  cw_read_weights,
  input  logic [2:0]   cw_read_pointer,
  input  logic         over_event,
  input  logic         zero_event,

  // Slices
  input  logic [7:0]   init_done,
  output logic [7:0]   cfg_req_valid,
  output logic         cfg_req_write,
  output logic [10:0]  cfg_req_addr,
  output logic [31:0]  cfg_req_wdata,
  input  logic [7:0]   cfg_rsp_valid,
  input  logic [7:0]   cfg_rsp_error,
  input  logic [255:0] cfg_rsp_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] WAIT_COMMIT = 3'd2;
  localparam logic [2:0] WAIT_LAUNCH = 3'd3;
  localparam logic [2:0] WAIT_SLICE = 3'd4;
  localparam logic [2:0] RESPOND = 3'd5;
  localparam logic [2:0] LOCAL = 3'd6;

  localparam logic [31:0] ID_VALUE = 32'h4354_0100;

  logic [2:0]  state;
  logic        take;
  logic        request_clk;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [7:0]  init_seen;
  logic        status_over;
  logic        status_zero;
  logic        staging_clk;
  logic [27:0] staging;
  logic        slice_clk;
  logic        slice_load;
  logic [2:0]  slice;

  logic        aligned;
  logic        is_id;
  logic        is_status;
  logic        is_class_word;
  logic        is_slice_control;
  logic        is_group_word;
  logic        needs_slot;
  logic        high_half;
  logic [10:0] slice_addr;
  logic [31:0] class_rdata;
  logic [31:0] local_rdata;
  logic        status_clear;
  logic        staging_load;
  logic        slice_answer;
  logic        local_error;
  logic [31:0] local_value;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        answer_clk;
  logic        slice_error;
  logic [31:0] slice_rdata;

  // Take one request at a time
  assign take = state == IDLE && req_valid && core_ready;

  // Capture the request
  // The slave's registers may reset under an open request, which must still be performed.
  cte_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= req_write;
    request_addr <= req_addr;
    request_wdata <= req_wdata;
  end

  // Decode the register map
  assign aligned = request_addr[1:0] == 2'b00;
  assign is_id = request_addr == 16'h0000;
  assign is_status = request_addr == 16'h0004;
  assign is_class_word = request_addr[15:6] == 10'h004 && aligned;
  assign is_slice_control = request_addr[15:11] == 5'b01000 && request_addr[7:0] <= 8'h30 && aligned;
  assign is_group_word = request_addr[15] && aligned;
  assign high_half = request_addr[2];
  assign needs_slot = is_group_word && (high_half || !request_write);

  // Form the slice word address
  always_comb begin
    if (is_group_word) begin
      slice = request_addr[14:12];
      slice_addr = {1'b1, request_addr[11:3], high_half};
    end else begin
      slice = request_addr[10:8];
      slice_addr = {5'b00000, request_addr[7:2]};
    end
  end

  // Read local registers
  assign cw_class = request_addr[5:3];
  assign class_rdata = high_half ? {1'b0, cw_read_pointer, cw_read_weights[55:28]} : {4'b0000, cw_read_weights[27:0]};

  always_comb begin
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_status) begin
      local_rdata = {22'd0, status_zero, status_over, init_seen};
    end else if (is_class_word) begin
      local_rdata = class_rdata;
    end else begin
      local_rdata = '0;
    end
  end

  // Register the slice response
  // Only the addressed slice can answer, so the eight responses are merged without a select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_answer <= 1'b0;
    end else begin
      slice_answer <= cfg_rsp_valid != 8'd0;
    end
  end

  always_comb begin
    answer_error = 1'b0;
    answer_rdata = '0;
    for (int i = 0; i < 8; i++) begin
      answer_error = answer_error | (cfg_rsp_valid[i] && cfg_rsp_error[i]);
      answer_rdata = answer_rdata | (cfg_rsp_valid[i] ? cfg_rsp_rdata[32*i +: 32] : 32'd0);
    end
  end

  cte_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (cfg_rsp_valid != 8'd0),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    slice_error <= answer_error;
    slice_rdata <= answer_rdata;
  end

  // Register local read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_error <= 1'b0;
      local_value <= '0;
      cw_select <= '0;
    end else if (state == DECODE) begin
      local_error <= !(is_id || is_status || is_class_word);
      local_value <= local_rdata;
      cw_select <= 8'd1 << cw_class;
    end
  end

  // Sequence the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_busy <= 1'b0;
      rsp_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      hold <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            cfg_busy <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_group_word || is_slice_control) begin
            hold <= needs_slot;
            state <= needs_slot ? WAIT_LAUNCH : WAIT_SLICE;
          end else if (is_class_word && high_half && request_write) begin
            hold <= 1'b1;
            state <= WAIT_COMMIT;
          end else begin
            state <= LOCAL;
          end
        end
        LOCAL: begin
          rsp_valid <= 1'b1;
          state <= RESPOND;
        end
        WAIT_COMMIT: begin
          if (slot_commit) begin
            rsp_valid <= 1'b1;
            state <= RESPOND;
          end
        end
        WAIT_LAUNCH: begin
          if (slot_launch) begin
            state <= WAIT_SLICE;
          end
        end
        WAIT_SLICE: begin
          if (slice_answer) begin
            rsp_valid <= 1'b1;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!req_valid) begin
            cfg_busy <= 1'b0;
            rsp_valid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Build the response
  // Data holds its last transfer while valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (state == LOCAL) begin
      rsp_error <= local_error;
      rsp_rdata <= request_write || local_error ? 32'd0 : local_value;
    end else if (state == WAIT_COMMIT) begin
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (state == WAIT_SLICE && slice_answer) begin
      rsp_error <= slice_error;
      rsp_rdata <= slice_error || request_write ? 32'd0 : slice_rdata;
    end
  end

  // Commit a class weight word in its slot
  assign cw_write = state == WAIT_COMMIT && slot_commit;
  assign cw_weights = {request_wdata[27:0], staging};
  assign cw_pointer = request_wdata[30:28];

  // Stage the low half of a class word
  assign staging_load = state == DECODE && is_class_word && !high_half && request_write;

  cte_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (staging_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= request_wdata[27:0];
    end
  end

  // Keep the sticky status bits
  // An event in the clearing cycle wins, so it is never lost.
  assign status_clear = state == DECODE && is_status && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_over <= 1'b0;
      status_zero <= 1'b0;
    end else begin
      status_over <= over_event || (status_over && !(status_clear && request_wdata[8]));
      status_zero <= zero_event || (status_zero && !(status_clear && request_wdata[9]));
    end
  end

  // Track slice readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= '0;
      core_ready <= 1'b0;
    end else begin
      init_seen <= init_done;
      core_ready <= &init_seen;
    end
  end

  // Send slice requests
  // A group weight access leaves with the empty slot that its held grant_ready made,
  // so both reach the slice in the same cycle.
  assign slice_load = (state == DECODE && is_slice_control) ||
                      (state == DECODE && is_group_word && !needs_slot) ||
                      (state == WAIT_LAUNCH && slot_launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= '0;
    end else begin
      cfg_req_valid <= slice_load ? 8'd1 << slice : 8'd0;
    end
  end

  cte_clock_gate u_slice_gate (
    .clk        (clk),
    .enable     (slice_load),
    .test_enable(scan_en),
    .gated_clk  (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    cfg_req_write <= request_write;
    cfg_req_addr <= slice_addr;
    cfg_req_wdata <= request_wdata;
  end

endmodule
