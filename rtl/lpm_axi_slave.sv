// AXI4-Lite slave with one write and one read in flight.
module lpm_axi_slave (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        rst_n,
  output logic        core_reset_n,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        wr_request,
  output logic [9:0]  wr_word,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_done,
  input  logic        wr_error,
  output logic [9:0]  rd_word,
  input  logic [31:0] rd_data,
  input  logic        rd_error
);

  logic        areset_q;
  logic        core_q;
  logic        core_up;
  logic        accept;
  logic        aw_full;
  logic        w_full;
  logic        issued;
  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        w_clk;
  logic        r_clk;

  // RESETS
  // The core takes rst_n from this sample, one clk edge later, so the readies are low before the
  // core reset acts, and they rise again one aclk cycle after it ends.
  always_ff @(posedge aclk) begin
    areset_q <= aresetn;
    core_q <= rst_n;
    core_up <= core_q;
  end

  assign core_reset_n = core_q;
  assign accept = areset_q & core_q & core_up;

  // HANDSHAKES
  assign s_axi_awready = accept & !aw_full;
  assign s_axi_wready = accept & !w_full;
  assign s_axi_arready = accept & !r_valid;
  assign s_axi_bvalid = areset_q & b_valid;
  assign s_axi_rvalid = areset_q & r_valid;

  // Responses are OKAY or SLVERR only.
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // WRITE
  // The write acts at the edge that accepts the later of AW and W, straight from the ports.
  assign wr_request = (aw_full | aw_take) & (w_full | w_take) & !issued;
  assign wr_word = aw_full ? aw_word : s_axi_awaddr[11:2];
  assign wr_data = w_full ? w_data : s_axi_wdata;
  assign wr_strb = w_full ? w_strb : s_axi_wstrb;

  always_ff @(posedge aclk) begin
    if (!areset_q) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      issued <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else if (b_valid && s_axi_bready) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      issued <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end
      if (wr_request) begin
        issued <= 1'b1;
      end
      if (wr_done) begin
        b_valid <= 1'b1;
        b_error <= wr_error;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
  end

  lpm_clock_gate u_w_gate (
    .clk         (aclk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  // READ
  // The register is sampled at the AR handshake.
  assign rd_word = s_axi_araddr[11:2];

  always_ff @(posedge aclk) begin
    if (!areset_q) begin
      r_valid <= 1'b0;
      r_error <= 1'b0;
    end else if (ar_take) begin
      r_valid <= 1'b1;
      r_error <= rd_error;
    end else if (s_axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  lpm_clock_gate u_r_gate (
    .clk         (aclk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    s_axi_rdata <= rd_data;
  end

endmodule
