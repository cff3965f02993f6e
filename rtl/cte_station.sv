// Spine pipeline station

module cte_station #(
  parameter int WIDTH = 32,
  parameter bit HANDSHAKE = 1'b0,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  // The test pin feeds only the clock gates, and a valid-only station has no use for out_ready.
  // verilator lint_off UNUSEDSIGNAL
  input  logic             scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             out_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [WIDTH-1:0] out_data
);

  logic             main_load;
  logic [WIDTH-1:0] main_next;

  generate
    if (HANDSHAKE) begin : g_skid
      logic             skid_valid;
      logic [WIDTH-1:0] skid_data;
      logic             take;
      logic             main_free;
      logic             skid_load;

      // Derive the handshake terms
      assign in_ready = !skid_valid;
      assign take = in_valid && !skid_valid;
      assign main_free = out_ready || !out_valid;
      assign main_load = main_free && (skid_valid || take);
      assign skid_load = !main_free && take;
      assign main_next = skid_valid ? skid_data : in_data;

      // Track occupancy
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
          skid_valid <= 1'b0;
        end else begin
          if (main_free) begin
            out_valid <= skid_valid || take;
            skid_valid <= 1'b0;
          end else if (take) begin
            skid_valid <= 1'b1;
          end
        end
      end

      // Hold an entry while the output stalls
      if (GATED) begin : g_gate
        logic skid_clk;

        cte_clock_gate u_skid_gate (
          .clk        (clk),
          .enable     (skid_load),
          .test_enable(scan_en),
          .gated_clk  (skid_clk)
        );

        always_ff @(posedge skid_clk) begin
          skid_data <= in_data;
        end
      end else begin : g_plain
        always_ff @(posedge clk) begin
          if (skid_load) begin
            skid_data <= in_data;
          end
        end
      end
    end else begin : g_pipe
      assign in_ready = 1'b1;
      assign main_load = in_valid;
      assign main_next = in_data;

      // Register valid
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
        end
      end
    end
  endgenerate

  // Load output data
  // Data flops carry no reset. Data is undefined after a reset until the first transfer,
  // and holds its last transfer while valid is low.
  generate
    if (GATED) begin : g_main_gate
      logic main_clk;

      cte_clock_gate u_main_gate (
        .clk        (clk),
        .enable     (main_load),
        .test_enable(scan_en),
        .gated_clk  (main_clk)
      );

      always_ff @(posedge main_clk) begin
        out_data <= main_next;
      end
    end else begin : g_main_plain
      always_ff @(posedge clk) begin
        if (main_load) begin
          out_data <= main_next;
        end
      end
    end
  endgenerate

endmodule
