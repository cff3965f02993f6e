// Reset synchronizers and distribution

module cte_reset (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       test_mode,
  output logic       north_rst_n,
  output logic       mid_rst_n,
  output logic       centre_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       axi_rst_n
);

  localparam int STRETCH_BITS = 5;
  localparam logic [STRETCH_BITS-1:0] STRETCH_LAST = '1;

  logic                    core_synced;
  logic [STRETCH_BITS-1:0] core_count;
  logic                    core_stretched;
  logic [7:0]              slice_centre;
  logic                    axi_synced;
  logic [STRETCH_BITS-1:0] axi_count;
  logic                    axi_stretched;

  // Synchronize core reset
  cte_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_synced)
  );

  // Stretch core reset
  // Hold the domain in reset for 32 cycles after any pulse, so every slice has dropped
  // init_done and the hub has sampled it low before the hub leaves reset.
  always_ff @(posedge clk) begin
    if (!core_synced) begin
      core_count <= '0;
      core_stretched <= 1'b0;
    end else begin
      if (core_count != STRETCH_LAST) begin
        core_count <= core_count + 1'b1;
      end
      core_stretched <= core_count == STRETCH_LAST;
    end
  end

  // Bypass in test mode
  assign north_rst_n = test_mode ? rst_n : core_stretched;

  // Pass the reset towards the centre
  always_ff @(posedge clk) begin
    mid_rst_n <= north_rst_n;
    centre_rst_n <= mid_rst_n;
  end

  // Drive one reset flop per slice
  always_ff @(posedge clk) begin
    slice_centre <= {8{mid_rst_n}};
  end

  // Add a station for the outer rows
  // Slices 0, 1, 6 and 7 sit about 150 um from the centre.
  genvar s;
  generate
    for (s = 0; s < 8; s++) begin : g_slice_reset
      if (s / 2 == 0 || s / 2 == 3) begin : g_outer
        logic reset_station;

        always_ff @(posedge clk) begin
          reset_station <= slice_centre[s];
        end

        assign slice_rst_n[s] = reset_station;
      end else begin : g_inner
        assign slice_rst_n[s] = slice_centre[s];
      end
    end
  endgenerate

  // Synchronize AXI4-Lite reset
  cte_sync u_axi_sync (
    .clk(axi_clk),
    .d  (axi_aresetn),
    .q  (axi_synced)
  );

  // Stretch AXI4-Lite reset
  always_ff @(posedge axi_clk) begin
    if (!axi_synced) begin
      axi_count <= '0;
      axi_stretched <= 1'b0;
    end else begin
      if (axi_count != STRETCH_LAST) begin
        axi_count <= axi_count + 1'b1;
      end
      axi_stretched <= axi_count == STRETCH_LAST;
    end
  end

  assign axi_rst_n = test_mode ? axi_aresetn : axi_stretched;

endmodule
