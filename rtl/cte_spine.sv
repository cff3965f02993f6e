// Spine of the credit tree engine

module cte_spine (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,

  // Downward grant
  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [39:0]  grant_data,

  // Uplink
  output logic [1:0]   upl_valid,
  input  logic [1:0]   upl_ready,
  output logic [79:0]  upl_data,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Slice spine edges
  output logic [7:0]   slice_rst_n,
  input  logic [7:0]   up_valid,
  output logic [7:0]   up_ready,
  input  logic [319:0] up_data,
  output logic [7:0]   dn_valid,
  output logic [71:0]  dn_group,
  output logic [191:0] dn_count,
  input  logic [7:0]   init_done,
  output logic [7:0]   cfg_req_valid,
  output logic [7:0]   cfg_req_write,
  output logic [87:0]  cfg_req_addr,
  output logic [255:0] cfg_req_wdata,
  input  logic [7:0]   cfg_rsp_valid,
  input  logic [7:0]   cfg_rsp_error,
  input  logic [255:0] cfg_rsp_rdata
);

  logic         north_rst_n;
  logic         mid_rst_n;
  logic         centre_rst_n;
  logic         axi_rst_n;

  logic         req_valid;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         core_ready;
  logic         cfg_busy;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;

  logic         hold;
  logic         slot_commit;
  logic         slot_launch;
  logic         cw_write;
  logic [7:0]   cw_select;
  logic [2:0]   cw_class;
  logic [55:0]  cw_weights;
  logic [2:0]   cw_pointer;
  logic [55:0]  cw_read_weights;
  logic [2:0]   cw_read_pointer;
  logic         over_event;
  logic         zero_event;

  logic [7:0]   share_valid;
  logic [8:0]   share_group;
  logic [191:0] share_count;

  logic [7:0]   hub_req_valid;
  logic         hub_req_write;
  logic [10:0]  hub_req_addr;
  logic [31:0]  hub_req_wdata;
  logic [7:0]   hub_rsp_valid;
  logic [7:0]   hub_rsp_error;
  logic [255:0] hub_rsp_rdata;
  logic [7:0]   hub_init_done;

  logic [7:0]   merge_valid;
  logic [7:0]   merge_ready;
  logic [319:0] merge_data;

  // Synchronize and distribute resets
  cte_reset u_reset (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .north_rst_n (north_rst_n),
    .mid_rst_n   (mid_rst_n),
    .centre_rst_n(centre_rst_n),
    .slice_rst_n (slice_rst_n),
    .axi_rst_n   (axi_rst_n)
  );

  // AXI4-Lite slave
  // It is placed at the centre beside the hub, because the slow axi_clk covers the wire to the pins.
  cte_axil u_axil (
    .axi_clk      (axi_clk),
    .rst_n        (axi_rst_n),
    .axi_aresetn  (axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .core_ready   (core_ready),
    .cfg_busy     (cfg_busy),
    .rsp_valid    (rsp_valid),
    .rsp_error    (rsp_error),
    .rsp_rdata    (rsp_rdata)
  );

  // Configuration hub
  cte_cfg_hub u_hub (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .core_ready     (core_ready),
    .cfg_busy       (cfg_busy),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata),
    .hold           (hold),
    .slot_commit    (slot_commit),
    .slot_launch    (slot_launch),
    .cw_write       (cw_write),
    .cw_select      (cw_select),
    .cw_class       (cw_class),
    .cw_weights     (cw_weights),
    .cw_pointer     (cw_pointer),
    .cw_read_weights(cw_read_weights),
    .cw_read_pointer(cw_read_pointer),
    .over_event     (over_event),
    .zero_event     (zero_event),
    .init_done      (hub_init_done),
    .cfg_req_valid  (hub_req_valid),
    .cfg_req_write  (hub_req_write),
    .cfg_req_addr   (hub_req_addr),
    .cfg_req_wdata  (hub_req_wdata),
    .cfg_rsp_valid  (hub_rsp_valid),
    .cfg_rsp_error  (hub_rsp_error),
    .cfg_rsp_rdata  (hub_rsp_rdata)
  );

  // Grant splitter
  cte_grant_split u_grant_split (
    .clk            (clk),
    .north_rst_n    (north_rst_n),
    .mid_rst_n      (mid_rst_n),
    .rst_n          (centre_rst_n),
    .scan_en        (scan_en),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_data     (grant_data),
    .core_ready     (core_ready),
    .hold           (hold),
    .slot_commit    (slot_commit),
    .slot_launch    (slot_launch),
    .cw_write       (cw_write),
    .cw_select      (cw_select),
    .cw_class       (cw_class),
    .cw_weights     (cw_weights),
    .cw_pointer     (cw_pointer),
    .cw_read_weights(cw_read_weights),
    .cw_read_pointer(cw_read_pointer),
    .over_event     (over_event),
    .zero_event     (zero_event),
    .dn_valid       (share_valid),
    .dn_group       (share_group),
    .dn_count       (share_count)
  );

  // Uplink merge
  cte_uplink_merge u_uplink_merge (
    .clk        (clk),
    .north_rst_n(north_rst_n),
    .mid_rst_n  (mid_rst_n),
    .rst_n      (centre_rst_n),
    .scan_en    (scan_en),
    .up_valid   (merge_valid),
    .up_ready   (merge_ready),
    .up_data    (merge_data),
    .upl_valid  (upl_valid),
    .upl_ready  (upl_ready),
    .upl_data   (upl_data)
  );

  // Slice lanes
  // Rows 0 and 3 are about 150 um from the centre, so their lanes take one station each way.
  // Requests and shares pass matching stations and keep their cycle alignment.
  // Valid-only stations leave in_ready open.
  // verilator lint_off PINCONNECTEMPTY
  genvar s;
  generate
    for (s = 0; s < 8; s++) begin : g_port
      if (s / 2 == 0 || s / 2 == 3) begin : g_outer
        cte_station #(
          .WIDTH    (33),
          .HANDSHAKE(1'b0),
          .GATED    (1'b1)
        ) u_dn (
          .clk      (clk),
          .rst_n    (centre_rst_n),
          .scan_en  (scan_en),
          .in_valid (share_valid[s]),
          .in_ready (),
          .in_data  ({share_group, share_count[24*s +: 24]}),
          .out_valid(dn_valid[s]),
          .out_ready(1'b1),
          .out_data ({dn_group[9*s +: 9], dn_count[24*s +: 24]})
        );

        cte_station #(
          .WIDTH    (44),
          .HANDSHAKE(1'b0),
          .GATED    (1'b1)
        ) u_cfg_req (
          .clk      (clk),
          .rst_n    (centre_rst_n),
          .scan_en  (scan_en),
          .in_valid (hub_req_valid[s]),
          .in_ready (),
          .in_data  ({hub_req_write, hub_req_addr, hub_req_wdata}),
          .out_valid(cfg_req_valid[s]),
          .out_ready(1'b1),
          .out_data ({cfg_req_write[s], cfg_req_addr[11*s +: 11], cfg_req_wdata[32*s +: 32]})
        );

        cte_station #(
          .WIDTH    (33),
          .HANDSHAKE(1'b0),
          .GATED    (1'b1)
        ) u_cfg_rsp (
          .clk      (clk),
          .rst_n    (centre_rst_n),
          .scan_en  (scan_en),
          .in_valid (cfg_rsp_valid[s]),
          .in_ready (),
          .in_data  ({cfg_rsp_error[s], cfg_rsp_rdata[32*s +: 32]}),
          .out_valid(hub_rsp_valid[s]),
          .out_ready(1'b1),
          .out_data ({hub_rsp_error[s], hub_rsp_rdata[32*s +: 32]})
        );

        cte_station #(
          .WIDTH    (40),
          .HANDSHAKE(1'b1),
          .GATED    (1'b1)
        ) u_up (
          .clk      (clk),
          .rst_n    (centre_rst_n),
          .scan_en  (scan_en),
          .in_valid (up_valid[s]),
          .in_ready (up_ready[s]),
          .in_data  (up_data[40*s +: 40]),
          .out_valid(merge_valid[s]),
          .out_ready(merge_ready[s]),
          .out_data (merge_data[40*s +: 40])
        );

        logic init_station;

        always_ff @(posedge clk) begin
          if (!centre_rst_n) begin
            init_station <= 1'b0;
          end else begin
            init_station <= init_done[s];
          end
        end

        assign hub_init_done[s] = init_station;
      end else begin : g_inner
        assign dn_valid[s] = share_valid[s];
        assign dn_group[9*s +: 9] = share_group;
        assign dn_count[24*s +: 24] = share_count[24*s +: 24];
        assign cfg_req_valid[s] = hub_req_valid[s];
        assign cfg_req_write[s] = hub_req_write;
        assign cfg_req_addr[11*s +: 11] = hub_req_addr;
        assign cfg_req_wdata[32*s +: 32] = hub_req_wdata;
        assign hub_rsp_valid[s] = cfg_rsp_valid[s];
        assign hub_rsp_error[s] = cfg_rsp_error[s];
        assign hub_rsp_rdata[32*s +: 32] = cfg_rsp_rdata[32*s +: 32];
        assign merge_valid[s] = up_valid[s];
        assign up_ready[s] = merge_ready[s];
        assign merge_data[40*s +: 40] = up_data[40*s +: 40];
        assign hub_init_done[s] = init_done[s];
      end
    end
  endgenerate
  // verilator lint_on PINCONNECTEMPTY

endmodule
