// ============================================================================
// tmu_axi_slave.sv  AXI4-Lite slave with request handshake to the core
// ============================================================================

module tmu_axi_slave (
  input  logic        aclk,
  input  logic        reset,
  input  logic        valid_clear_n,

  // Core reset state, sampled on aclk edges
  input  logic        core_reset_pending,
  input  logic        core_reset,

  // AXI4-Lite
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Request to the register file
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    COLLECT,
    RESPOND
  } state_t;

  state_t state;
  logic   bvalid_next;
  logic   rvalid_next;
  logic   core_blocked;
  logic   accept_write;
  logic   accept_read;
  logic   response_done;

  assign core_blocked  = core_reset_pending || core_reset;
  assign accept_write  = state == IDLE && !core_blocked && !acknowledge && s_axi_awvalid && s_axi_wvalid;
  assign accept_read   = state == IDLE && !core_blocked && !acknowledge && !accept_write && s_axi_arvalid;
  assign response_done = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // ==========================================================================
  // Access state
  // ==========================================================================

  // The core raises acknowledge when it takes the request and loads its
  // response one or two clk cycles later, so the response is collected one
  // aclk edge after the acknowledge is seen. bvalid and rvalid take their
  // next values here and are registered below.
  always_ff @(posedge aclk) begin
    if (reset) begin
      state         <= IDLE;
      request       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bresp   <= OKAY;
      s_axi_rresp   <= OKAY;
      s_axi_rdata   <= '0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_wready  <= accept_write;
      s_axi_arready <= accept_read;

      case (state)
        IDLE: begin
          if (accept_write || accept_read) begin
            request <= 1'b1;
            state   <= WAIT_CORE;
          end
        end

        WAIT_CORE: begin
          if (acknowledge) begin
            request <= 1'b0;
            state   <= COLLECT;
          end else if (core_blocked) begin
            // Not taken before the core reset: answered without effect
            request      <= 1'b0;
            s_axi_bresp  <= SLVERR;
            s_axi_rresp  <= SLVERR;
            s_axi_rdata  <= '0;
            state        <= RESPOND;
          end
        end

        COLLECT: begin
          s_axi_bresp  <= response_error ? SLVERR : OKAY;
          s_axi_rresp  <= response_error ? SLVERR : OKAY;
          s_axi_rdata  <= response_data;
          state        <= RESPOND;
        end

        RESPOND: begin
          if (response_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Response valid
  // ==========================================================================

  // A response is presented when the state enters RESPOND and withdrawn
  // when it is taken. AXI4 requires bvalid and rvalid low during reset, so
  // these two registers are cleared asynchronously by valid_clear_n, which
  // falls with aresetn and rises only with the synchronized release
  // (tmu_reset_control). The synchronous reset above reaches them through
  // the same input, which is low whenever reset is high.
  always_comb begin
    bvalid_next = s_axi_bvalid;
    rvalid_next = s_axi_rvalid;
    if (state == WAIT_CORE && !acknowledge && core_blocked) begin
      bvalid_next = request_write;
      rvalid_next = !request_write;
    end else if (state == COLLECT) begin
      bvalid_next = request_write;
      rvalid_next = !request_write;
    end else if (state == RESPOND && response_done) begin
      bvalid_next = 1'b0;
      rvalid_next = 1'b0;
    end
  end

  always_ff @(posedge aclk or negedge valid_clear_n) begin
    if (!valid_clear_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // ==========================================================================
  // Request fields
  // ==========================================================================

  always_ff @(posedge aclk) begin
    if (accept_write || accept_read) begin
      request_write   <= accept_write;
      request_address <= accept_write ? s_axi_awaddr : s_axi_araddr;
    end
  end

  always_ff @(posedge aclk) begin
    if (accept_write) begin
      request_data   <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end
  end

endmodule
