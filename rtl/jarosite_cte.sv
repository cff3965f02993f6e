// Jarosite-CTE block

module jarosite_cte (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_aresetn,
  input  logic [15:0]   cr_valid,
  output logic [15:0]   cr_ready,
  input  logic [511:0]  cr_data,
  output logic [63:0]   bnd_valid,
  output logic [1535:0] bnd_data,
  output logic [1:0]    upl_valid,
  input  logic [1:0]    upl_ready,
  output logic [79:0]   upl_data,
  input  logic          grant_valid,
  output logic          grant_ready,
  input  logic [39:0]   grant_data,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  // Chains 32 to 39 belong to the spine and are stitched at scan insertion.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  logic [7:0]   slice_rst_n;
  logic [7:0]   up_valid;
  logic [7:0]   up_ready;
  logic [319:0] up_data;
  logic [7:0]   dn_valid;
  logic [71:0]  dn_group;
  logic [191:0] dn_count;
  logic [7:0]   init_done;
  logic [7:0]   cfg_req_valid;
  logic [7:0]   cfg_req_write;
  logic [87:0]  cfg_req_addr;
  logic [255:0] cfg_req_wdata;
  logic [7:0]   cfg_rsp_valid;
  logic [7:0]   cfg_rsp_error;
  logic [255:0] cfg_rsp_rdata;
  logic [31:0]  slice_scan_in;
  logic [31:0]  slice_scan_out;
  logic [31:0]  scan_out_stage;

  // Spine
  cte_spine u_spine (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_aresetn  (axi_aresetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_data   (grant_data),
    .upl_valid    (upl_valid),
    .upl_ready    (upl_ready),
    .upl_data     (upl_data),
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
    .slice_rst_n  (slice_rst_n),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .up_data      (up_data),
    .dn_valid     (dn_valid),
    .dn_group     (dn_group),
    .dn_count     (dn_count),
    .init_done    (init_done),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr (cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_error(cfg_rsp_error),
    .cfg_rsp_rdata(cfg_rsp_rdata)
  );

  // Eight slices
  genvar s;
  generate
    for (s = 0; s < 8; s++) begin : g_slice
      cte_slice u_slice (
        .clk          (clk),
        .rst_n        (slice_rst_n[s]),
        .cr_valid     (cr_valid[2*s +: 2]),
        .cr_ready     (cr_ready[2*s +: 2]),
        .cr_data      (cr_data[64*s +: 64]),
        .bnd_valid    (bnd_valid[8*s +: 8]),
        .bnd_data     (bnd_data[192*s +: 192]),
        .up_valid     (up_valid[s]),
        .up_ready     (up_ready[s]),
        .up_data      (up_data[40*s +: 40]),
        .dn_valid     (dn_valid[s]),
        .dn_group     (dn_group[9*s +: 9]),
        .dn_count     (dn_count[24*s +: 24]),
        .cfg_req_valid(cfg_req_valid[s]),
        .cfg_req_write(cfg_req_write[s]),
        .cfg_req_addr (cfg_req_addr[11*s +: 11]),
        .cfg_req_wdata(cfg_req_wdata[32*s +: 32]),
        .cfg_rsp_valid(cfg_rsp_valid[s]),
        .cfg_rsp_error(cfg_rsp_error[s]),
        .cfg_rsp_rdata(cfg_rsp_rdata[32*s +: 32]),
        .init_done    (init_done[s]),
        .scan_in      (slice_scan_in[4*s +: 4]),
        .scan_out     (slice_scan_out[4*s +: 4]),
        .scan_en      (scan_en),
        .test_mode    (test_mode)
      );
    end
  endgenerate

  // Register the slice chains at the scan pins
  // The flow places these flops beside the south pins and stitches each
  // into its slice chain with its scan input on its data input. They carry
  // only scan data, so they have no reset.
  always_ff @(posedge clk) begin
    slice_scan_in  <= scan_in[31:0];
    scan_out_stage <= slice_scan_out;
  end

  // Drive the scan outputs
  // The spine chains are tied off until scan insertion.
  assign scan_out = {8'd0, scan_out_stage};

endmodule
