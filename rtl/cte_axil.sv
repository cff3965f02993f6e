// AXI4-Lite configuration slave

module cte_axil (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_aresetn,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core-clock request and response
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_ready,
  input  logic        cfg_busy,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WRITE_ACCEPT = 3'd1;
  localparam logic [2:0] READ_ACCEPT = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] WRITE_RESPONSE = 3'd4;
  localparam logic [2:0] READ_RESPONSE = 3'd5;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [2:0] state;
  logic       can_accept;
  logic       full_strobe;
  logic       write_transfer;
  logic       read_transfer;
  logic       core_lost;
  logic       finish_error;
  logic       write_response_valid;
  logic       read_response_valid;

  // Accept only with the core idle and ready
  // The core signals are levels from clk flops, held for at least one axi_clk cycle.
  // Because axi_clk is clk divided by two with aligned edges, they are sampled here without a synchronizer.
  assign can_accept = core_ready && !cfg_busy && !rsp_valid;
  assign full_strobe = s_axi_wstrb == 4'b1111;

  // Transfer only while the valids are still high
  // A master drops its valids at its own reset, which can fall after the
  // ready edge and before the transfer edge. The request is then dropped.
  assign write_transfer = state == WRITE_ACCEPT && s_axi_awvalid && s_axi_wvalid;
  assign read_transfer = state == READ_ACCEPT && s_axi_arvalid;

  // End an open request on a core reset
  assign core_lost = !rsp_valid && !core_ready;
  assign finish_error = rsp_valid ? rsp_error : 1'b1;

  // Step through the transaction
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_accept && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (can_accept && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (!write_transfer) begin
            state <= IDLE;
          end else if (full_strobe) begin
            req_valid <= 1'b1;
            state <= WAIT;
          end else begin
            write_response_valid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end
        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (!read_transfer) begin
            state <= IDLE;
          end else begin
            req_valid <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rsp_valid || core_lost) begin
            req_valid <= 1'b0;
            if (req_write) begin
              write_response_valid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              read_response_valid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            write_response_valid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            read_response_valid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the request
  always_ff @(posedge axi_clk) begin
    if (write_transfer) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
    end else if (read_transfer) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  // Return the write response
  // Data holds its last transfer while valid is low.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_transfer && !full_strobe) begin
      s_axi_bresp <= SLVERR;
    end else if (state == WAIT && req_write && (rsp_valid || core_lost)) begin
      s_axi_bresp <= finish_error ? SLVERR : OKAY;
    end
  end

  // Return the read response
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else if (state == WAIT && !req_write && (rsp_valid || core_lost)) begin
      s_axi_rresp <= finish_error ? SLVERR : OKAY;
      s_axi_rdata <= finish_error ? 32'd0 : rsp_rdata;
    end
  end

  // Gate the response valids with the reset pin
  // The synchronized reset clears the valid flops only on the third axi_clk
  // edge after the pin falls, and the valids must be low for the whole reset.
  // The pin drives only this gate and the synchronizer, never a flop.
  assign s_axi_bvalid = write_response_valid && axi_aresetn;
  assign s_axi_rvalid = read_response_valid && axi_aresetn;

endmodule
