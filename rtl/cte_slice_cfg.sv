// Slice configuration registers

module cte_slice_cfg #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_req_valid,
  input  logic                 cfg_req_write,
  input  logic [10:0]          cfg_req_addr,
  input  logic [31:0]          cfg_req_wdata,
  output logic                 cfg_rsp_valid,
  output logic                 cfg_rsp_error,
  output logic [31:0]          cfg_rsp_rdata,
  output logic [191:0]         thresholds,
  output logic [7:0]           max_age,
  output logic                 sweep_tick,
  output logic                 flush_start,
  input  logic                 flush_busy,
  input  logic [NUM_BANKS-1:0] saturated,
  input  logic                 over,
  input  logic                 zero,
  input  logic                 init_done,
  output logic                 access_request,
  output logic                 access_write,
  output logic [8:0]           access_group,
  output logic                 access_half,
  output logic [58:0]          access_word,
  input  logic                 access_taken,
  input  logic                 access_done,
  input  logic [31:0]          access_rdata
);

  localparam logic [23:0] THRESHOLD_RESET = 24'h001000;
  localparam logic [23:0] THRESHOLD_LIMIT = 24'hF00000;

  localparam logic [9:0] ADDRESS_AGE_INTERVAL = 10'd8;
  localparam logic [9:0] ADDRESS_MAX_AGE = 10'd9;
  localparam logic [9:0] ADDRESS_CONTROL = 10'd10;
  localparam logic [9:0] ADDRESS_STATUS = 10'd11;
  localparam logic [9:0] ADDRESS_SAT_COUNT = 10'd12;

  // Request registers
  logic        request_valid;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  cte_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data <= cfg_req_wdata;
  end

  // Decode the word address
  logic is_weight;
  logic is_control;
  logic is_threshold;
  logic control_write;
  logic stage_write;
  logic weight_access;

  assign is_weight = request_address[10];
  assign is_control = !request_address[10] && (request_address[9:0] <= ADDRESS_SAT_COUNT);
  assign is_threshold = !request_address[10] && (request_address[9:3] == 7'd0);
  assign control_write = request_valid && request_write && is_control;
  assign stage_write = request_valid && request_write && is_weight && !request_address[0];
  assign weight_access = request_valid && is_weight && !stage_write;

  // Thresholds
  // A threshold is clamped so that a count below it plus the largest
  // coalesced update can never saturate.
  logic [23:0] threshold_value;

  assign threshold_value = (request_data > 32'(THRESHOLD_LIMIT)) ? THRESHOLD_LIMIT : request_data[23:0];

  for (genvar k = 0; k < 8; k++) begin : g_threshold
    logic        threshold_clk;
    logic        threshold_write;
    logic [23:0] threshold;

    assign threshold_write = control_write && is_threshold && (request_address[2:0] == 3'(k));

    cte_clock_gate u_gate (
      .clk         (clk),
      .enable      (threshold_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        threshold <= THRESHOLD_RESET;
      end else begin
        threshold <= threshold_value;
      end
    end

    assign thresholds[24*k +: 24] = threshold;
  end

  // Age settings, flush and status
  logic [15:0] age_interval;
  logic [15:0] sweep_timer;
  logic        status_over;
  logic        status_zero;
  logic [15:0] saturation_count;
  logic [3:0]  saturation_events;

  always_comb begin
    saturation_events = 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      saturation_events = saturation_events + 4'(saturated[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_interval <= 16'd16;
      max_age <= 8'd255;
      flush_start <= 1'b0;
      status_over <= 1'b0;
      status_zero <= 1'b0;
      saturation_count <= 16'd0;
    end else begin
      flush_start <= control_write && (request_address[9:0] == ADDRESS_CONTROL) && request_data[0];
      if (control_write && request_address[9:0] == ADDRESS_AGE_INTERVAL) begin
        age_interval <= request_data[15:0];
      end
      if (control_write && request_address[9:0] == ADDRESS_MAX_AGE) begin
        max_age <= request_data[7:0];
      end
      if (control_write && request_address[9:0] == ADDRESS_STATUS) begin
        status_over <= status_over && !request_data[0];
        status_zero <= status_zero && !request_data[1];
      end
      if (over) begin
        status_over <= 1'b1;
      end
      if (zero) begin
        status_zero <= 1'b1;
      end
      if (control_write && request_address[9:0] == ADDRESS_SAT_COUNT) begin
        saturation_count <= 16'd0;
      end else if (17'(saturation_count) + 17'(saturation_events) > 17'hFFFF) begin
        saturation_count <= 16'hFFFF;
      end else begin
        saturation_count <= saturation_count + 16'(saturation_events);
      end
    end
  end

  // Time the age sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_timer <= 16'd0;
      sweep_tick <= 1'b0;
    end else if (age_interval == 16'd0) begin
      sweep_timer <= 16'd0;
      sweep_tick <= 1'b0;
    end else if (sweep_timer >= age_interval - 16'd1) begin
      sweep_timer <= 16'd0;
      sweep_tick <= 1'b1;
    end else begin
      sweep_timer <= sweep_timer + 16'd1;
      sweep_tick <= 1'b0;
    end
  end

  // Staging register for the low half of a weight word
  logic [27:0] staging;
  logic        staging_clk;

  cte_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= 28'd0;
    end else begin
      staging <= request_data[27:0];
    end
  end

  // Hold a weight access until the splitter takes it
  logic access_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= access_request && !access_taken;
    end
  end

  assign access_request = weight_access || access_pending;
  assign access_write = request_write;
  assign access_group = request_address[9:1];
  assign access_half = request_address[0];
  assign access_word = {request_data[30:28], request_data[27:0], staging[27:0]};

  // Read a control register
  logic [31:0] control_rdata;

  always_comb begin
    control_rdata = 32'd0;
    if (is_threshold) begin
      control_rdata = {8'd0, thresholds[24*request_address[2:0] +: 24]};
    end else begin
      case (request_address[9:0])
        ADDRESS_AGE_INTERVAL: control_rdata = {16'd0, age_interval};
        ADDRESS_MAX_AGE: control_rdata = {24'd0, max_age};
        ADDRESS_CONTROL: control_rdata = {31'd0, flush_busy || flush_start};
        ADDRESS_STATUS: control_rdata = {29'd0, init_done, status_zero, status_over};
        ADDRESS_SAT_COUNT: control_rdata = {16'd0, saturation_count};
        default: control_rdata = 32'd0;
      endcase
    end
  end

  // Respond
  // Error and read data hold their values between responses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= 32'd0;
    end else begin
      cfg_rsp_valid <= access_done || (request_valid && !weight_access);
      if (access_done) begin
        cfg_rsp_error <= 1'b0;
        cfg_rsp_rdata <= access_rdata;
      end else if (request_valid && !weight_access) begin
        cfg_rsp_error <= !is_control && !is_weight;
        cfg_rsp_rdata <= (is_control && !request_write) ? control_rdata : 32'd0;
      end
    end
  end

endmodule
